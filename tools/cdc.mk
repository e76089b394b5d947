# Host register and crossing unit test, run by Poppy and by Verilator from random start states
BUILD       ?= build
CDC_BUILD   := $(BUILD)/cdc
CDC_THREADS ?= 2
CDC_TOP     := are_cdc_tb
CDC_FILES   := sim/INVx1_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv rtl/are_sync.sv rtl/are_reset_sync.sv rtl/are_regs.sv rtl/are_cdc.sv tests/unit/are_cdc_tb.sv
CDC_SEEDS   ?= 1 2 3

.PHONY: cdc-unit cdc-unit-poppy cdc-unit-verilator

cdc-unit: cdc-unit-poppy cdc-unit-verilator

cdc-unit-poppy:
	@mkdir -p $(CDC_BUILD)
	@for seed in $(CDC_SEEDS); do \
	  poppy sim --threads $(CDC_THREADS) --timescale 1ps/1ps --top $(CDC_TOP) --seed $$seed \
	    --two-state=random:$$seed --two-state-module are_cdc --two-state-module are_regs $(CDC_FILES) \
	    > $(CDC_BUILD)/poppy_$$seed.log 2>&1 || { tail -20 $(CDC_BUILD)/poppy_$$seed.log; exit 1; }; \
	  grep -h "passed," $(CDC_BUILD)/poppy_$$seed.log; \
	done

cdc-unit-verilator:
	@mkdir -p $(CDC_BUILD)
	rm -rf $(CDC_BUILD)/verilator
	verilator --binary --timing -j $(CDC_THREADS) --timescale 1ps/1ps -Wno-fatal \
	  --x-initial unique --x-assign unique --top-module $(CDC_TOP) -Mdir $(CDC_BUILD)/verilator $(CDC_FILES) \
	  > $(CDC_BUILD)/verilator.log 2>&1 || { tail -20 $(CDC_BUILD)/verilator.log; exit 1; }
	@for seed in $(CDC_SEEDS); do \
	  $(CDC_BUILD)/verilator/V$(CDC_TOP) +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $(CDC_BUILD)/verilator_$$seed.log 2>&1 || { tail -20 $(CDC_BUILD)/verilator_$$seed.log; exit 1; }; \
	  grep -h "passed," $(CDC_BUILD)/verilator_$$seed.log; \
	done
