# Control outputs after reset, on the placed netlist in four states in Poppy

XRESET_DIR      := $(BUILD)/xreset
XRESET_NETLIST  ?= $(BUILD)/layout/3_place.v
XRESET_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
XRESET_THREADS  ?= 4
XRESET_SEED     ?= 1
XRESET_OWN      := $(wildcard sim/*.sv)
XRESET_TOP      := xreset_tb
XRESET_FAULT_NET ?= dma_st_tlast
XRESET_SIM       = poppy sim --threads $(XRESET_THREADS) --seed $(XRESET_SEED) --timescale 1ns/1ps -nospecify \
                   --top $(XRESET_TOP) rtl/are_pkg.sv $(XRESET_OWN) $(XRESET_DIR)/cells.v tests/xreset/$(XRESET_TOP).sv

.PHONY: xreset xreset-cells xreset-fault

# The scan test's cell library, written for the netlist under test
xreset-cells:
	test -f $(XRESET_NETLIST)
	@mkdir -p $(XRESET_DIR)
	python3 tests/scan/cell_library.py --kit $(XRESET_PLATFORM)/verilog/stdcell --netlist $(XRESET_NETLIST) \
	  --own $(XRESET_OWN) --out $(XRESET_DIR)/cells.v

xreset: xreset-cells
	start=$$(date +%s); $(XRESET_SIM) $(XRESET_NETLIST) > $(XRESET_DIR)/run.log 2>&1; status=$$?; \
	  echo "$(XRESET_NETLIST): simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -E '^(ERROR|[a-z_]+ defined|xreset:)' $(XRESET_DIR)/run.log; \
	  test $$status = 0 || { tail -n 20 $(XRESET_DIR)/run.log; exit 1; }
	grep -qE '^xreset: 10 passed, 0 failed' $(XRESET_DIR)/run.log

# The input of one control output's buffer is left open, so that output is x from the start:
# the run must fail on that output alone
xreset-fault: xreset-cells
	python3 tests/eq/netlist_copy.py --netlist $(XRESET_NETLIST) --out $(XRESET_DIR)/fault.v \
	  --open-driver $(XRESET_FAULT_NET)
	! $(XRESET_SIM) $(XRESET_DIR)/fault.v > $(XRESET_DIR)/fault.log 2>&1
	grep -E '$(XRESET_FAULT_NET) unknown at' $(XRESET_DIR)/fault.log
	grep -E '^xreset: 9 passed, 1 failed' $(XRESET_DIR)/fault.log
