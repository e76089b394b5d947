# Cassino-ARE build
TOP      := cassino_are
BUILD    := build
THREADS  ?= 8
LANES    ?= 16

RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: all help model bench coverage mutants synth floorplan place early checks test signoff clean \
        route-checks route-gate-fault route-ci bumps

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
	@echo "make finish    the router once more, extraction and reports"
	@echo "make gds        GDS merge of the routed layout"
	@echo "make clock-check  port-register skew and clock-pin slew on the tree"
	@echo "make eq         equivalence of the routed (else placed) netlist with the RTL"
	@echo "make route-ci   the flow through detailed routing, its gate and equivalence (in CI)"
	@echo "make xreset     four-state check that no control output is unknown after reset"
	@echo "make signoff    routed layout, the whole sign-off run and the project checks (outside CI)"
	@echo "make test       everything that CI runs"

# Tool commands and stage rules
-include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/scan.mk
-include tools/eq.mk
-include tools/xreset.mk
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

# Project checks on the routed layout: outline, utilization, pins and scan
# in the DEF, placed cell count, slice sites, SLVT share, and the CI gate on
# router markers and slack
ROUTED_DEF := $(BUILD)/route/6_final.def
ROUTED_NETLIST := $(BUILD)/route/6_final.v

route-checks: $(BUILD)/route/6_final.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	  --def $(ROUTED_DEF) --pin-order $(LAYOUT_DIR)/pin_order.txt
	python3 scripts/count_cells.py --platform $(PLATFORM_DIR) --def $(ROUTED_DEF) \
	  --limits signoff/$(TOP).limits.toml
	python3 scripts/check_slice.py --sites $(LAYOUT_DIR)/slice_sites.txt --def $(ROUTED_DEF)
	python3 scripts/check_vt.py --top $(TOP) $(ROUTED_NETLIST)
	python3 scripts/check_route.py --markers $(BUILD)/route/reports/6_final_check.rpt \
	  --summary $(BUILD)/route/reports/6_final_summary.txt --pending signoff/pending --top $(TOP)

# The gate must fail on router markers and a setup miss that the pending list leaves out, and on a
# setup miss that only a removal row covers
route-gate-fault:
	@mkdir -p $(BUILD)/route-fault
	@printf 'violation type: Short\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' > $(BUILD)/route-fault/markers.rpt
	@printf 'setup -10.0\nhold 1.0\n' > $(BUILD)/route-fault/summary.txt
	@printf '' > $(BUILD)/route-fault/pending
	! python3 scripts/check_route.py --markers $(BUILD)/route-fault/markers.rpt \
	  --summary $(BUILD)/route-fault/summary.txt --pending $(BUILD)/route-fault/pending --top $(TOP)
	@printf 'router:markers   known\n$(TOP):slack:removal/shift/SS   a removal miss\n' > $(BUILD)/route-fault/pending
	! python3 scripts/check_route.py --markers $(BUILD)/route-fault/markers.rpt \
	  --summary $(BUILD)/route-fault/summary.txt --pending $(BUILD)/route-fault/pending --top $(TOP)

# CI through detailed routing: router markers and extracted slack against the
# pending list, then the routed netlist against the RTL
route-ci: $(BUILD)/route/6_final.odb route-gate-fault
	python3 scripts/check_route.py --markers $(BUILD)/route/reports/6_final_check.rpt \
	  --summary $(BUILD)/route/reports/6_final_summary.txt --pending signoff/pending --top $(TOP)
	$(MAKE) eq EQ_NETLIST=$(ROUTED_NETLIST)

# Supply feed points for sign-off, from the grid's M9 straps
bumps: $(LAYOUT_DIR)/2_floorplan.odb
	python3 scripts/bump_sources.py --def $(LAYOUT_DIR)/2_floorplan.def --settings flow/settings.tcl \
	  --out signoff/$(TOP).bumps.toml
	git diff --exit-code signoff/$(TOP).bumps.toml

# Sign-off of the routed layout, outside CI: the flow from a clean build to
# GDS, the sign-off command in full, and the project's own checks
signoff: gds bumps route-checks clock-check route-gate-fault
	$(MAKE) scan SCAN_NETLIST=$(ROUTED_NETLIST) SCAN_DEPENDS=$(BUILD)/route/6_final.odb
	$(MAKE) eq eq-fault xreset xreset-fault EQ_NETLIST=$(ROUTED_NETLIST) XRESET_NETLIST=$(ROUTED_NETLIST)
	$(SIGNOFF) run signoff/$(TOP).toml -j 4 --out $(BUILD)/signoff/$(TOP)

# Everything that CI runs: the flow through detailed routing first, since it
# takes most of the time, then the testbench checks
test: synth place early checks scan eq eq-fault xreset xreset-fault route-ci \
      bench coverage mutants unit cdc-unit

clean:
	rm -rf $(BUILD)/*
