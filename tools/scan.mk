# Scan chains on the stitched netlist: the project check, and a shift test in Poppy
SCAN_BUILD   := $(BUILD)/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/3_place.v
SCAN_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.tsv
SCAN_DEPENDS ?= $(LAYOUT_DIR)/3_place.odb
SCAN_THREADS ?= 2
SCAN_KIT     := $(PLATFORM_DIR)/verilog/stdcell
SCAN_OWN     := $(wildcard sim/*.sv)
SCAN_TOP     := scan_shift_tb
SCAN_SIM      = poppy sim --threads $(SCAN_THREADS) --timescale 1ns/1ps -nospecify --top $(SCAN_TOP) \
                $(SCAN_OWN) $(SCAN_BUILD)/cells.v tests/scan/$(SCAN_TOP).sv +chains=$(SCAN_CHAINS)

.PHONY: scan scan-check scan-cells scan-shift scan-fault scan-try

scan: scan-check scan-shift scan-fault

scan-check: $(SCAN_DEPENDS)
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --platform $(PLATFORM_DIR)

# The kit's RVT models under the names of every threshold voltage in the
# netlist, written for each run since the netlist can be given on the command line
scan-cells: $(SCAN_DEPENDS)
	@mkdir -p $(SCAN_BUILD)
	python3 tests/scan/cell_library.py --kit $(SCAN_KIT) --netlist $(SCAN_NETLIST) --own $(SCAN_OWN) \
	  --out $(SCAN_BUILD)/cells.v

scan-shift: scan-cells
	$(SCAN_SIM) $(SCAN_NETLIST) > $(SCAN_BUILD)/shift.log 2>&1 || { tail -n 25 $(SCAN_BUILD)/shift.log; exit 1; }
	@grep -E '^chain|passed,' $(SCAN_BUILD)/shift.log
	@grep -qE 'scan shift: [0-9]+ passed, 0 failed' $(SCAN_BUILD)/shift.log

# One flop of chain 3 takes its own output as scan input: the check must find
# the open chain and the shift test must fail on chain 3 alone
scan-fault: scan-cells scan-shift
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --fault scan-input --chain 3 --out $(SCAN_BUILD)/fault.v
	! python3 scripts/check_scan.py --netlist $(SCAN_BUILD)/fault.v --chains $(SCAN_CHAINS) \
	  --platform $(PLATFORM_DIR) > $(SCAN_BUILD)/fault_check.log 2>&1
	grep -E '^ +chain 3:|FAIL  chain count' $(SCAN_BUILD)/fault_check.log
	! $(SCAN_SIM) $(SCAN_BUILD)/fault.v > $(SCAN_BUILD)/fault_shift.log 2>&1
	grep -E 'chain +3:.*wrong' $(SCAN_BUILD)/fault_shift.log
	grep -E 'scan shift: 15 passed, 1 failed' $(SCAN_BUILD)/fault_shift.log

# Stitching on a copy of a placed database, outside the placement stage, with
# legalization after it: make scan-try SCAN_PLACED=FILE.odb
SCAN_PLACED ?= $(SCAN_BUILD)/3_place.odb

scan-try:
	@mkdir -p $(SCAN_BUILD)/try
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(SCAN_BUILD)/try PLACED_ODB=$(SCAN_PLACED) \
	  laypnr -exit tests/scan/stitch_placed.tcl > $(SCAN_BUILD)/try/stitch.log 2>&1 \
	  || { tail -n 25 $(SCAN_BUILD)/try/stitch.log; exit 1; }
	grep -E '^scan (stitch|legalize):' $(SCAN_BUILD)/try/stitch.log
