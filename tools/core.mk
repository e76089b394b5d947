# Core smoke tests, run by Poppy and by Verilator
CORE_BUILD   := $(BUILD)/core
CORE_THREADS ?= 4
CORE_TOP     := core_smoke_tb
CORE_FILES   := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(RTL_FILES)) \
                $(wildcard sim/*.sv) tests/core/core_smoke_tb.sv

# Each case is P_LOG2:N_LOG2:RANK:SEED
CORE_CASES   ?= 1:3:0:1 1:3:1:2 2:4:2:3 2:4:1:4 3:6:5:5 1:1:0:6
CORE_LANES   ?= 16 8

.PHONY: core core-poppy core-verilator

core: core-poppy core-verilator

core-poppy:
	@mkdir -p $(CORE_BUILD)
	@for lanes in $(CORE_LANES); do for c in $(CORE_CASES); do \
	  set -- $$(echo $$c | tr ':' ' '); \
	  poppy sim --threads $(CORE_THREADS) --timescale 1ns/1ps --top $(CORE_TOP) -G LANES=$$lanes \
	    --seed $$4 $(CORE_FILES) +p_log2=$$1 +n_log2=$$2 +rank=$$3 +seed=$$4 \
	    > $(CORE_BUILD)/poppy_$${lanes}_$$1_$$2_$$3.log 2>&1 || { tail -20 $(CORE_BUILD)/poppy_$${lanes}_$$1_$$2_$$3.log; exit 1; }; \
	  grep -h "passed," $(CORE_BUILD)/poppy_$${lanes}_$$1_$$2_$$3.log; \
	done; done

core-verilator:
	@mkdir -p $(CORE_BUILD)
	@for lanes in $(CORE_LANES); do \
	  rm -rf $(CORE_BUILD)/verilator_$$lanes; \
	  verilator --binary --timing -j $(CORE_THREADS) --timescale 1ns/1ps -Wno-fatal -GLANES=$$lanes \
	    --top-module $(CORE_TOP) -Mdir $(CORE_BUILD)/verilator_$$lanes $(CORE_FILES) \
	    > $(CORE_BUILD)/verilator_$$lanes.log 2>&1 || { tail -20 $(CORE_BUILD)/verilator_$$lanes.log; exit 1; }; \
	  for c in $(CORE_CASES); do \
	    set -- $$(echo $$c | tr ':' ' '); \
	    $(CORE_BUILD)/verilator_$$lanes/V$(CORE_TOP) +p_log2=$$1 +n_log2=$$2 +rank=$$3 +seed=$$4 \
	      > $(CORE_BUILD)/verilator_$${lanes}_$$1_$$2_$$3.log 2>&1 || { tail -20 $(CORE_BUILD)/verilator_$${lanes}_$$1_$$2_$$3.log; exit 1; }; \
	    grep -h "passed," $(CORE_BUILD)/verilator_$${lanes}_$$1_$$2_$$3.log; \
	  done; \
	done
