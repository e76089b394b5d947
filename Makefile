# Cassino-ARE build
TOP      := cassino_are
BUILD    := build
THREADS  ?= 8
LANES    ?= 16

RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: all help model bench coverage mutants synth floorplan place early checks test signoff clean \
        route-checks route-gate-fault route-ci bumps handoff handoff-fault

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
	@echo "make stream-rate  lowest stream rate over 2,048 random round-0 orders against the 98% floor"
	@echo "make signoff    routed layout, the whole sign-off run and the project checks (outside CI)"
	@echo "make handoff    views for the endpoint top from the routed layout, and their checks"
	@echo "make handoff-fault  the hand-off checks on a bad abstract, Liberty, slice placement and standalone SDC"
	@echo "make test       everything that CI runs"

# Tool commands and stage rules
-include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/scan.mk
-include tools/eq.mk
-include tools/xreset.mk
-include tools/route.mk
-include tools/handoff.mk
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

# Release 1.1's goal for the routed cells, beside the locked limit; sign-off
# holds the same goal on its placed_cells figure
CELL_GOAL := 105000

route-checks: $(BUILD)/route/6_final.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	  --def $(ROUTED_DEF) --pin-order $(LAYOUT_DIR)/pin_order.txt
	python3 scripts/count_cells.py --platform $(PLATFORM_DIR) --def $(ROUTED_DEF) \
	  --limits signoff/$(TOP).limits.toml --goal $(CELL_GOAL) --pending signoff/pending \
	  --goal-row $(TOP):goals:placed_cells
	python3 scripts/check_slice.py --sites $(LAYOUT_DIR)/slice_sites.txt --def $(ROUTED_DEF)
	python3 scripts/check_vt.py --top $(TOP) $(ROUTED_NETLIST)
	python3 scripts/check_route.py --markers $(BUILD)/route/reports/6_final_check.rpt \
	  --summary $(BUILD)/route/reports/6_final_summary.txt --pending signoff/pending --top $(TOP)

# The gate on planted reports: each case must fail on its own planted fault
# and print its own line, then the figures within the rows must pass
ROUTE_FAULT := $(BUILD)/route-fault
ROUTE_GATE  := python3 scripts/check_route.py --markers $(ROUTE_FAULT)/markers.rpt \
               --summary $(ROUTE_FAULT)/summary.txt --pending $(ROUTE_FAULT)/pending --top $(TOP)

route-gate-fault:
	@mkdir -p $(ROUTE_FAULT)
	@printf 'violation type: Short\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' > $(ROUTE_FAULT)/markers.rpt
	@printf 'violation type: Short\n\tbbox = (2.0, 1.0) - (2.1, 1.1) on Layer M2\n' >> $(ROUTE_FAULT)/markers.rpt
	@printf 'setup -10.0\nhold 1.0\n' > $(ROUTE_FAULT)/summary.txt
	@echo "markers and a setup miss, nothing listed"
	@printf '' > $(ROUTE_FAULT)/pending
	@$(ROUTE_GATE) > $(ROUTE_FAULT)/gate.txt; status=$$?; cat $(ROUTE_FAULT)/gate.txt; test $$status = 1 \
	  && grep -q '^FAIL  router markers: 2, not in' $(ROUTE_FAULT)/gate.txt \
	  && grep -q '^FAIL  setup slack: -10.0 ps, not in' $(ROUTE_FAULT)/gate.txt
	@echo "a setup miss under a removal row"
	@printf 'router_markers   2 markers planted\n$(TOP):slack:removal/shift/SS   a removal miss\n' > $(ROUTE_FAULT)/pending
	@$(ROUTE_GATE) > $(ROUTE_FAULT)/gate.txt; status=$$?; cat $(ROUTE_FAULT)/gate.txt; test $$status = 1 \
	  && grep -q '^FAIL  setup slack: -10.0 ps, not in' $(ROUTE_FAULT)/gate.txt
	@echo "more markers than router_markers states"
	@printf 'router_markers   1 marker planted\nrouter_setup   -10.0 ps planted\n' > $(ROUTE_FAULT)/pending
	@$(ROUTE_GATE) > $(ROUTE_FAULT)/gate.txt; status=$$?; cat $(ROUTE_FAULT)/gate.txt; test $$status = 1 \
	  && grep -q '^FAIL  router markers: 2, more than the 1 of router_markers' $(ROUTE_FAULT)/gate.txt
	@echo "setup worse than router_setup states"
	@printf 'router_markers   2 markers planted\nrouter_setup   -9.5 ps planted\n' > $(ROUTE_FAULT)/pending
	@$(ROUTE_GATE) > $(ROUTE_FAULT)/gate.txt; status=$$?; cat $(ROUTE_FAULT)/gate.txt; test $$status = 1 \
	  && grep -q '^FAIL  setup slack: -10.0 ps, worse than the -9.5 ps of router_setup' $(ROUTE_FAULT)/gate.txt
	@echo "a router_markers row without a figure"
	@printf 'router_markers   some markers planted on route-07\nrouter_setup   -10.0 ps planted\n' > $(ROUTE_FAULT)/pending
	@$(ROUTE_GATE) > $(ROUTE_FAULT)/gate.txt; status=$$?; cat $(ROUTE_FAULT)/gate.txt; test $$status = 1 \
	  && grep -q '^FAIL  router markers: the router_markers row states no marker count' $(ROUTE_FAULT)/gate.txt
	@echo "markers and setup within the rows"
	@printf 'router_markers   2,239 markers planted\nrouter_setup   -10.0 ps planted\n' > $(ROUTE_FAULT)/pending
	@$(ROUTE_GATE) > $(ROUTE_FAULT)/gate.txt; status=$$?; cat $(ROUTE_FAULT)/gate.txt; test $$status = 0 \
	  && grep -q '^OPEN  router markers: 2, within the 2239' $(ROUTE_FAULT)/gate.txt \
	  && grep -q '^OPEN  setup slack: -10.0 ps, within' $(ROUTE_FAULT)/gate.txt
	@echo "no markers under router_markers"
	@printf '' > $(ROUTE_FAULT)/markers.rpt
	@$(ROUTE_GATE) > $(ROUTE_FAULT)/gate.txt; status=$$?; cat $(ROUTE_FAULT)/gate.txt; test $$status = 0 \
	  && grep -q '^NOTE  router_markers (2239) has nothing left to cover' $(ROUTE_FAULT)/gate.txt

# Cells that the layout added to the synthesized netlist, by class, after
# placement, the tree and routing
CELL_STAGES := placement=$(LAYOUT_DIR)/3_place.def tree=$(ROUTE_DIR)/4_cts.def routed=$(ROUTED_DEF)

.PHONY: cell-classes cells-fault

cell-classes: $(BUILD)/route/6_final.odb
	python3 scripts/count_inserted.py --synth $(SYNTH_NETLIST) $(CELL_STAGES) \
	  > $(ROUTE_DIR)/cell_classes.txt; status=$$?; cat $(ROUTE_DIR)/cell_classes.txt; exit $$status

# Sign-off's power on the workload by class of cell, from the per-instance
# table of its power check, and the shape of the routed clock trees
POWER_TABLE ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv

.PHONY: power-classes power-classes-fault clock-tree

power-classes:
	python3 scripts/power_classes.py --synth $(SYNTH_NETLIST) --instances $(POWER_TABLE) \
	  --limits signoff/$(TOP).limits.toml > $(ROUTE_DIR)/power_classes.txt; status=$$?; \
	  cat $(ROUTE_DIR)/power_classes.txt; exit $$status

clock-tree: $(BUILD)/route/6_final.odb
	python3 scripts/clock_tree.py --netlist $(ROUTED_NETLIST) $(if $(wildcard $(POWER_TABLE)),--power $(POWER_TABLE)) \
	  > $(ROUTE_DIR)/clock_tree.txt; status=$$?; cat $(ROUTE_DIR)/clock_tree.txt; exit $$status

# The power table of the two cells below: it must pass, then fail on a cell
# of no known class and on a line that is not a number
power-classes-fault: cells-fault
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(CELLS_FAULT)/power.tsv
	@printf 'u_first\tINVx1_ASAP7_75t_R\t1e-6\t2e-6\t1e-9\t3.001e-6\n' >> $(CELLS_FAULT)/power.tsv
	@printf 'rebuffer7\tBUFx2_ASAP7_75t_R\t1e-6\t2e-6\t1e-9\t3.001e-6\n' >> $(CELLS_FAULT)/power.tsv
	$(POWER_COUNT) --instances $(CELLS_FAULT)/power.tsv > $(CELLS_FAULT)/power.txt
	grep -q '^added: placement and repair buffers  *1 ' $(CELLS_FAULT)/power.txt
	@echo "a cell of no known class"
	@sed 's/^rebuffer7/mystery7/' $(CELLS_FAULT)/power.tsv > $(CELLS_FAULT)/power_unknown.tsv
	@! $(POWER_COUNT) --instances $(CELLS_FAULT)/power_unknown.tsv > $(CELLS_FAULT)/power.txt
	grep -q '^FAIL  mystery7 (BUFx2_ASAP7_75t_R): neither synthesized' $(CELLS_FAULT)/power.txt
	@echo "a power value that is not a number"
	@sed 's/^u_first\t\(.*\)\t1e-6\t/u_first\t\1\tnone\t/' $(CELLS_FAULT)/power.tsv > $(CELLS_FAULT)/power_text.tsv
	@! $(POWER_COUNT) --instances $(CELLS_FAULT)/power_text.tsv > $(CELLS_FAULT)/power.txt
	grep -q 'power_text.tsv:2: a power value is not a number' $(CELLS_FAULT)/power.txt

# The count on two cells: it must pass as written, then fail on an added
# cell of an unknown prefix, a missing DEF and a netlist line it cannot read
CELLS_FAULT := $(BUILD)/cells-fault
CELLS_COUNT := python3 scripts/count_inserted.py --synth $(CELLS_FAULT)/synth.v
CELLS_GOAL  := python3 scripts/count_cells.py --platform $(PLATFORM_DIR) --def $(CELLS_FAULT)/goal.def \
               --limits signoff/$(TOP).limits.toml --goal-row top:goals:placed_cells
POWER_COUNT := python3 scripts/power_classes.py --synth $(CELLS_FAULT)/synth.v --limits signoff/$(TOP).limits.toml

cells-fault:
	@mkdir -p $(CELLS_FAULT)
	@printf 'module top(a, y);\n  input a;\n  output y;\n  wire n1;\n  INVx1_ASAP7_75t_R u_first (\n    .A(a),\n    .Y(n1)\n  );\n  INVx1_ASAP7_75t_R u_second (\n    .A(n1),\n    .Y(y)\n  );\nendmodule\n' \
	  > $(CELLS_FAULT)/synth.v
	@printf 'COMPONENTS 4 ;\n    - u_first INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n    - u_second INVx2_ASAP7_75t_R + PLACED ( 270 0 ) N ;\n    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;\n    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;\nEND COMPONENTS\n' \
	  > $(CELLS_FAULT)/good.def
	@echo "two cells and a repair buffer"
	$(CELLS_COUNT) placement=$(CELLS_FAULT)/good.def > $(CELLS_FAULT)/count.txt
	@echo "a cell of an unknown prefix"
	@sed 's/COMPONENTS 4 ;/COMPONENTS 5 ;\n    - mystery_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 810 0 ) N ;/' $(CELLS_FAULT)/good.def > $(CELLS_FAULT)/unknown.def
	@$(CELLS_COUNT) placement=$(CELLS_FAULT)/unknown.def > $(CELLS_FAULT)/count.txt; status=$$?; test $$status = 1 \
	  && grep "^FAIL  placement: 1 added cells of unknown prefix 'mystery_buffer'" $(CELLS_FAULT)/count.txt
	@echo "a missing DEF"
	@$(CELLS_COUNT) placement=$(CELLS_FAULT)/missing.def > $(CELLS_FAULT)/count.txt; status=$$?; test $$status = 1 \
	  && grep "^FAIL  .*missing.def: No such file" $(CELLS_FAULT)/count.txt
	@echo "the goal: over it and not listed, listed and covered, met with a row left"
	@printf 'UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 2000 2000 ) ;\n' | cat - $(CELLS_FAULT)/good.def > $(CELLS_FAULT)/goal.def
	@printf '' > $(CELLS_FAULT)/pending
	@! $(CELLS_GOAL) --goal 1 --pending $(CELLS_FAULT)/pending > $(CELLS_FAULT)/goal.txt
	grep -q '^FAIL  3 placed cells over the goal of 1, not in the pending list' $(CELLS_FAULT)/goal.txt
	@printf 'top:goals:placed_cells 3 cells, planted\n' > $(CELLS_FAULT)/pending
	$(CELLS_GOAL) --goal 1 --pending $(CELLS_FAULT)/pending > $(CELLS_FAULT)/goal.txt
	grep -q '^OPEN  3 placed cells over the goal of 1, within the 3 of top:goals:placed_cells' $(CELLS_FAULT)/goal.txt
	@! $(CELLS_GOAL) --goal 5 --pending $(CELLS_FAULT)/pending > $(CELLS_FAULT)/goal.txt
	grep -q '^FAIL  top:goals:placed_cells has nothing left to cover' $(CELLS_FAULT)/goal.txt
	@echo "a netlist line that cannot be read"
	@sed 's/^  wire n1;/  wire n1;\n  garbage here/' $(CELLS_FAULT)/synth.v > $(CELLS_FAULT)/broken.v
	@python3 scripts/count_inserted.py --synth $(CELLS_FAULT)/broken.v placement=$(CELLS_FAULT)/good.def \
	  > $(CELLS_FAULT)/count.txt; status=$$?; test $$status = 1 && grep "^FAIL  .*broken.v:5: cannot read" $(CELLS_FAULT)/count.txt

# CI through detailed routing: router markers and extracted slack against the
# pending list, then the routed netlist against the RTL
route-ci: $(BUILD)/route/6_final.odb route-gate-fault strips-fault
	python3 scripts/check_route.py --markers $(BUILD)/route/reports/6_final_check.rpt \
	  --summary $(BUILD)/route/reports/6_final_summary.txt --pending signoff/pending --top $(TOP)
	$(MAKE) eq EQ_NETLIST=$(ROUTED_NETLIST)

# Supply feed points for sign-off, from the grid's M9 straps
bumps: $(LAYOUT_DIR)/2_floorplan.odb
	python3 scripts/bump_sources.py --def $(LAYOUT_DIR)/2_floorplan.def --settings flow/settings.tcl \
	  --out signoff/$(TOP).bumps.toml
	git diff --exit-code signoff/$(TOP).bumps.toml

# Sign-off of the routed layout, outside CI: the flow from a clean build to
# GDS, the project's own checks, the sign-off command in full, which records
# its figures in runs/signoff.csv, and the hand-off views with their checks
# The routed clock check is named here, since clock-check looks for the routed
# layout when make starts, and a clean build has none then
signoff: gds bumps route-checks clock-check $(ROUTE_DIR)/6_final_clocks.txt route-gate-fault edit-targets-fault strips-fault \
         cell-classes cells-fault power-classes-fault hold-classes resets
	$(MAKE) scan SCAN_NETLIST=$(ROUTED_NETLIST) SCAN_CHAINS=$(ROUTE_DIR)/scan_chains.tsv \
	  SCAN_DEPENDS=$(BUILD)/route/6_final.odb
	$(MAKE) eq eq-fault xreset xreset-fault EQ_NETLIST=$(ROUTED_NETLIST) XRESET_NETLIST=$(ROUTED_NETLIST)
	$(SIGNOFF) run signoff/$(TOP).toml -j 4 --record --out $(BUILD)/signoff/$(TOP)
	$(MAKE) power-classes clock-tree
	$(MAKE) handoff handoff-fault

# Everything that CI runs. The flow through detailed routing takes most of
# the time, so the testbench checks run beside it on four cores, and their
# output follows the flow's.
TEST_FLOW  := synth place early checks scan eq eq-fault xreset xreset-fault edit-targets-fault route-ci
TEST_BENCH := bench coverage mutants unit cdc-unit stream-rate

.PHONY: test-flow test-bench
test-flow: $(TEST_FLOW)
test-bench: $(TEST_BENCH)

test:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory test-bench SIGNOFF_JOBS=4 > $(BUILD)/test-bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory test-flow; flow=$$?; \
	wait $$bench; bench=$$?; \
	echo "testbench checks, run beside the flow:"; cat $(BUILD)/test-bench.log; \
	echo "flow exit $$flow, testbench checks exit $$bench"; \
	test $$flow = 0 && test $$bench = 0

clean:
	rm -rf $(BUILD)/*
