# Cassino-ARE build
TOP      := cassino_are
BUILD    := build
THREADS  ?= 8
LANES    ?= 16

RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: all help model bench coverage mutants synth floorplan place early checks test signoff clean

all: place

help:
	@echo "make model      protocol models (outside CI)"
	@echo "make bench      sign-off checks lock, design and bench"
	@echo "make coverage   sign-off coverage check over all testbench runs"
	@echo "make mutants    sign-off mutation check"
	@echo "make synth      synthesis at SS"
	@echo "make floorplan  floorplan, pins and power grid"
	@echo "make place      global and detailed placement with the slice script"
	@echo "make early      sign-off early checks on the placed design"
	@echo "make checks     project checks on the placed design"
	@echo "make scan       scan check and shift test on the placed netlist"
	@echo "make cts        clock tree, with setup and two-corner hold repair"
	@echo "make route      global and detailed routing, fill and extraction"
	@echo "make gds        GDS merge of the routed layout"
	@echo "make clock-check  port-register skew and clock-pin slew on the tree"
	@echo "make test       everything that CI runs"

# Tool commands and stage rules
-include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/scan.mk
-include tools/route.mk
-include tools/unit.mk
-include tools/cdc.mk
-include tools/core.mk
-include model/murphi/model.mk

# Sign-off groups that need only the sources
SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8

bench:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

coverage:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/coverage

mutants:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/mutants

# Everything that CI runs, in order of cost
test: bench coverage mutants unit cdc-unit synth place early checks scan

clean:
	rm -rf $(BUILD)/*
