# Adder unit test, run by Poppy and by Verilator
UNIT_BUILD   := $(BUILD)/unit
UNIT_THREADS ?= 4
UNIT_PYTHON  ?= python3
UNIT_TOP     := are_fp32_add_tb
UNIT_FILES   := rtl/are_fp32_add.sv tests/unit/are_fp32_add_tb.sv
UNIT_VECTORS := tests/cases/fp32_add_vectors.hex

.PHONY: unit unit-vectors unit-poppy unit-verilator

unit: unit-vectors unit-poppy unit-verilator

# Stale vectors fail: the committed file must be what the generator writes from the current model
unit-vectors:
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_PYTHON) tests/cases/make_fp32_vectors.py --output $(UNIT_BUILD)/fp32_add_vectors.hex
	cmp $(UNIT_BUILD)/fp32_add_vectors.hex $(UNIT_VECTORS)

unit-poppy:
	poppy sim --threads $(UNIT_THREADS) --timescale 1ns/1ps --top $(UNIT_TOP) $(UNIT_FILES) +vectors=$(UNIT_VECTORS)

unit-verilator:
	@mkdir -p $(UNIT_BUILD)
	rm -rf $(UNIT_BUILD)/verilator
	verilator --binary --timing -j $(UNIT_THREADS) --timescale 1ns/1ps -Wall -Wno-DECLFILENAME \
	  --top-module $(UNIT_TOP) -Mdir $(UNIT_BUILD)/verilator $(UNIT_FILES) > $(UNIT_BUILD)/verilator.log
	$(UNIT_BUILD)/verilator/V$(UNIT_TOP) +vectors=$(UNIT_VECTORS)
