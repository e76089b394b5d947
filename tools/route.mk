# Clock tree and routing with laypnr, GDS merge with KLayout, clock checks and pictures with OpenROAD

ROUTE_DIR       := $(BUILD)/route
ROUTE_SDC       ?= $(LAYOUT_SDC)
SHIFT_SDC       ?= constraints/shift.sdc
ROUTE_AIM       := tools/pnr_aim.tcl
ROUTE_REPAIR    := tools/route_repair.tcl
FINISH_ECO      := tools/slew_eco.tcl
CTS_ARGS        ?= -max_slew 40 -max_sink_slew 50 -max_skew 30
ROUTE_TRIAL     ?= 0
PYTHON_EXE      ?= python3
ROUTE_ENV        = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(ROUTE_DIR) SDC_FILE=$(ROUTE_SDC) LAYOUT_SHIFT_TIMING=1

CTS_INPUTS   := $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/scan_chains.tsv $(ROUTE_SDC) flow/settings.tcl flow/corners.tcl \
                flow/cts.tcl flow/scan_reorder.tcl $(ROUTE_AIM) flow/edit_targets.tcl
ROUTE_INPUTS := $(ROUTE_DIR)/4_cts.odb $(ROUTE_SDC) flow/settings.tcl flow/corners.tcl flow/route.tcl \
                $(ROUTE_AIM) $(ROUTE_REPAIR)
FINISH_INPUTS := $(ROUTE_DIR)/5_route.odb $(ROUTE_SDC) flow/settings.tcl flow/corners.tcl flow/finish.tcl \
                 flow/notch_strips.tcl $(ROUTE_AIM) \
                 $(FINISH_ECO) flow/edit_targets.tcl $(ROUTE_DIR)/reports/5_route_resets.func.txt \
                 $(ROUTE_DIR)/reports/5_route_resets.shift.txt
GDS_INPUTS   := $(ROUTE_DIR)/6_final.def scripts/merge_gds.py

# Cell views of the merge: technology LEF first, SRAMs without a layout last
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route finish gds route-picture clock-check

# A stage runs again only when the content of one of its inputs or its
# options change, so each stamp is rewritten only when they differ.
$(ROUTE_DIR)/4_cts.inputs: $(CTS_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(CTS_INPUTS); echo "CTS_ARGS $(CTS_ARGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ROUTE_DIR)/5_route.inputs: $(ROUTE_INPUTS) FORCE
	@{ md5sum $(ROUTE_INPUTS); echo "ROUTE_TRIAL $(ROUTE_TRIAL)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ROUTE_DIR)/6_finish.inputs: $(FINISH_INPUTS) FORCE
	@md5sum $(FINISH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ROUTE_DIR)/6_final.inputs: $(GDS_INPUTS) FORCE
	@md5sum $(GDS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ROUTE_DIR)/4_cts.odb: $(ROUTE_DIR)/4_cts.inputs
	$(ROUTE_ENV) PLACED_DB=$(LAYOUT_DIR)/3_place.odb SCAN_CHAINS_IN=$(LAYOUT_DIR)/scan_chains.tsv PRE_CTS_TCL=$(ROUTE_AIM) \
	  CTS_ARGS="$(CTS_ARGS)" \
	  laypnr -exit flow/cts.tcl > $(ROUTE_DIR)/4_cts.log 2>&1 \
	  || { tail -n 30 $(ROUTE_DIR)/4_cts.log; exit 1; }
	grep -E '^(trunk|tree|scan reorder):|CTS-0901|RSZ-00(32|62|64|66)' $(ROUTE_DIR)/4_cts.log || true
	cat $(ROUTE_DIR)/reports/4_cts_summary.txt

# Global route must end without overflow (GRT-0116 stops the stage), unless
# ROUTE_TRIAL=1 lets a trial run go on to see the later steps
$(ROUTE_DIR)/5_route.odb: $(ROUTE_DIR)/5_route.inputs
	$(ROUTE_ENV) CTS_DB=$(ROUTE_DIR)/4_cts.odb PRE_ROUTE_TCL=$(ROUTE_AIM) POST_DETAIL_ROUTE_TCL=$(ROUTE_REPAIR) \
	  ROUTE_TRIAL=$(ROUTE_TRIAL) \
	  laypnr -exit flow/route.tcl > $(ROUTE_DIR)/5_route.log 2>&1 \
	  || { tail -n 30 $(ROUTE_DIR)/5_route.log; exit 1; }
	grep -E '^(global_route|global_repair|route):|GRT-(0018|9038)|DRT-0199|RSZ-00(32|62|64|66)' \
	  $(ROUTE_DIR)/5_route.log | tail -n 30

# core_rst_n at the finishing edits' reset pins: the functional bound, and
# recovery and removal in shift, at SS and FF. The routed database's removal
# slack decides the finishing stage's delay cells; the finished one's shows
# what they left. Both modes run side by side.
RESET_MODES := func shift
define reset_slack
	@mkdir -p $(ROUTE_DIR)/reports
	@status=0; pids=""; for mode in $(RESET_MODES); do \
	  sdc=$(ROUTE_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESET_AIM_TCL=$(ROUTE_AIM) RESET_DB=$(1) RESET_SPEF=$(2) RESET_SDC=$$sdc RESET_MODE=$$mode RESET_THREADS=2 \
	    RESET_REPORT=$(3).$$mode.txt laypnr -exit flow/reset_slack.tcl > $(3).$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(RESET_MODES); do cat $(3).$$mode.txt || tail -n 20 $(3).$$mode.log; done; exit $$status
endef

RESET_INPUTS := flow/reset_slack.tcl flow/edit_targets.tcl flow/corners.tcl $(ROUTE_AIM) $(ROUTE_SDC) $(SHIFT_SDC)

$(ROUTE_DIR)/reports/5_route_resets.func.txt: $(ROUTE_DIR)/5_route.odb $(RESET_INPUTS)
	$(call reset_slack,$(ROUTE_DIR)/5_route.odb,,$(ROUTE_DIR)/reports/5_route_resets)

$(ROUTE_DIR)/reports/5_route_resets.shift.txt: $(ROUTE_DIR)/reports/5_route_resets.func.txt ;

$(ROUTE_DIR)/reports/6_final_resets.func.txt: $(ROUTE_DIR)/6_final.odb $(RESET_INPUTS)
	$(call reset_slack,$(ROUTE_DIR)/6_final.odb,$(ROUTE_DIR)/6_final.spef,$(ROUTE_DIR)/reports/6_final_resets)

# The router once more on the routed database, then extraction and reports
$(ROUTE_DIR)/6_final.odb: $(ROUTE_DIR)/6_finish.inputs
	$(ROUTE_ENV) ROUTED_DB=$(ROUTE_DIR)/5_route.odb PRE_FINISH_TCL=$(ROUTE_AIM) FINISH_ECO_TCL=$(FINISH_ECO) \
	  RESET_SLACK_func=$(ROUTE_DIR)/reports/5_route_resets.func.txt \
	  RESET_SLACK_shift=$(ROUTE_DIR)/reports/5_route_resets.shift.txt \
	  laypnr -exit flow/finish.tcl > $(ROUTE_DIR)/6_final.log 2>&1 \
	  || { tail -n 30 $(ROUTE_DIR)/6_final.log; exit 1; }
	grep -E '^(slew eco|final):|DRT-(0199|9910|9950)' $(ROUTE_DIR)/6_final.log | tail -n 16

$(ROUTE_DIR)/6_final.gds: $(ROUTE_DIR)/6_final.inputs
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ROUTE_DIR)/6_final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef-only "^fakeram" $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --out $@

# The routed DEF and netlist are written by the route stage
$(ROUTE_DIR)/5_route.def $(ROUTE_DIR)/5_route.v $(ROUTE_DIR)/reports/5_route_check.rpt: $(ROUTE_DIR)/5_route.odb ;
$(ROUTE_DIR)/6_final.def $(ROUTE_DIR)/6_final.v $(ROUTE_DIR)/6_final.spef $(ROUTE_DIR)/reports/6_final_check.rpt \
  $(ROUTE_DIR)/reports/6_final_summary.txt: $(ROUTE_DIR)/6_final.odb ;

cts: $(ROUTE_DIR)/4_cts.odb

route: $(ROUTE_DIR)/5_route.odb

finish: $(ROUTE_DIR)/6_final.odb

gds: $(ROUTE_DIR)/6_final.gds

# Routed layout picture, stored with a 32-colour palette
$(ROUTE_DIR)/route.png: $(ROUTE_DIR)/6_final.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ROUTE_DIR)/6_final.def PICTURE_FILE=$(ROUTE_DIR)/route_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(ROUTE_DIR)/picture.log; exit 1; }
	magick $(ROUTE_DIR)/route_full.png -strip -colors 32 PNG8:$@
	@ls -l $@

route-picture: $(ROUTE_DIR)/route.png

# Port-register skew and clock-pin slew on the tree and on the routed layout,
# in both modes at SS, TT and FF; the three corners of a mode run side by side
CLOCK_CORNERS := ss tt ff

define clock_check
	@rm -f $(2).*.log
	@for mode in func shift; do \
	  sdc=$(ROUTE_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  for corner in $(CLOCK_CORNERS); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(1) CHECK_SDC=$$sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      CHECK_SPEF=$(3) CHECK_REPORT=$(2).$$mode.$$corner.txt QT_QPA_PLATFORM=offscreen \
	      openroad -no_init -threads 2 -exit scripts/check_clock_skew.tcl > $(2).$$mode.$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@status=0; for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  if [ -s $(2).$$mode.$$corner.txt ]; then cat $(2).$$mode.$$corner.txt; else tail -n 5 $(2).$$mode.$$corner.log; fi; \
	  grep -q '^clock skew check: pass' $(2).$$mode.$$corner.log || status=1; \
	done; done; \
	if [ $$status = 0 ]; then cat $(2).*.txt > $(2); else rm -f $(2); fi; exit $$status
endef

$(ROUTE_DIR)/4_cts_clocks.txt: $(ROUTE_DIR)/4_cts.odb scripts/check_clock_skew.tcl $(ROUTE_SDC) $(SHIFT_SDC)
	$(call clock_check,$(ROUTE_DIR)/4_cts.def,$@,)

$(ROUTE_DIR)/6_final_clocks.txt: $(ROUTE_DIR)/6_final.odb scripts/check_clock_skew.tcl $(ROUTE_SDC) $(SHIFT_SDC)
	$(call clock_check,$(ROUTE_DIR)/6_final.def,$@,$(ROUTE_DIR)/6_final.spef)

clock-check: $(ROUTE_DIR)/4_cts_clocks.txt $(if $(wildcard $(ROUTE_DIR)/6_final.odb),$(ROUTE_DIR)/6_final_clocks.txt)

# Reset pins of the finishing edits, looked up by laypnr in a small netlist.
# The full set must pass, and a set with the port reset copies renamed or one
# short must stop with the lookup's own message.
EDIT_DIR  := $(BUILD)/edit-targets
EDIT_CASE := tests/cases/edit_targets
edit_run   = PLATFORM_DIR=$(PLATFORM_DIR) EDIT_NETLIST=$(EDIT_CASE).v EDIT_TOP=$(1) \
             timeout 120 $(LAYPNR) -no_init -threads 1 -exit $(EDIT_CASE).tcl > $(EDIT_DIR)/$(1).log 2>&1

.PHONY: edit-targets-fault

edit-targets-fault:
	@mkdir -p $(EDIT_DIR)
	$(call edit_run,edit_targets_all) || { tail -n 5 $(EDIT_DIR)/edit_targets_all.log; exit 1; }
	grep '^edit targets: 6 reset pins' $(EDIT_DIR)/edit_targets_all.log
	! $(call edit_run,edit_targets_renamed)
	grep 'g_port_reset\*copy_q\*/RESETN matches 0 pins, 4 expected' $(EDIT_DIR)/edit_targets_renamed.log
	! $(call edit_run,edit_targets_short)
	grep 'g_port_reset\*copy_q\*/RESETN matches 3 pins, 4 expected' $(EDIT_DIR)/edit_targets_short.log

# The finishing stage's check of router markers at the notch strips, on
# reports planted beside the routed database: a marker at a pin's end alone
# passes, and one more at a wire in the strip must stop it
STRIP_DIR := $(BUILD)/strips-fault

.PHONY: strips-fault

strips-fault: $(ROUTE_DIR)/6_final.odb
	@mkdir -p $(STRIP_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) STRIP_DB=$(ROUTE_DIR)/6_final.odb STRIP_WORK=$(STRIP_DIR) \
	  timeout 300 $(LAYPNR) -no_init -threads 1 -exit tests/cases/notch_strips.tcl > $(STRIP_DIR)/check.log 2>&1 \
	  || { tail -n 5 $(STRIP_DIR)/check.log; exit 1; }
	grep "^strip markers fault: a wire's marker in the strip stops the check" $(STRIP_DIR)/check.log

# Floorplan picture for the README: macros, units by instance name and pin
# edges, without wires or grid. The GUI leaves out cells smaller than a pixel,
# so the layout is drawn at 0.22 um per pixel and scaled down afterwards.
FLOORPLAN_DEF ?= $(ROUTE_DIR)/6_final.def
FLOORPLAN_DIR := $(BUILD)/floorplan-picture

.PHONY: floorplan-picture

runs/floorplan.png: $(FLOORPLAN_DEF) flow/floorplan_picture.tcl
	@mkdir -p $(FLOORPLAN_DIR)
	rm -f $(FLOORPLAN_DIR)/floorplan_full.png
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOORPLAN_DEF) PICTURE_FILE=$(FLOORPLAN_DIR)/floorplan_full.png \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -exit flow/floorplan_picture.tcl \
	  > $(FLOORPLAN_DIR)/picture.log 2>&1 || { tail -n 20 $(FLOORPLAN_DIR)/picture.log; exit 1; }
	test -s $(FLOORPLAN_DIR)/floorplan_full.png
	magick $(FLOORPLAN_DIR)/floorplan_full.png -strip -resize 1000x1000 -colors 32 PNG8:$@
	@ls -l $@

floorplan-picture: runs/floorplan.png

# Hold cells of the routed layout by path class and stage, with their hold
# slack on the extracted wires at SS and FF in both modes (laypnr), summed up
# by Python
HOLD_DIR := $(ROUTE_DIR)/hold
HOLD_TABLES := $(foreach mode,func shift,$(foreach corner,ss ff,$(HOLD_DIR)/$(mode)_$(corner).tsv))

.PHONY: hold-classes resets

hold-classes: $(ROUTE_DIR)/6_final.odb
	@mkdir -p $(HOLD_DIR)
	@status=0; pids=""; for mode in func shift; do \
	  sdc=$(ROUTE_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  for corner in ss ff; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) CHECK_AIM_TCL=$(ROUTE_AIM) CHECK_DB=$(ROUTE_DIR)/6_final.odb \
	      CHECK_SPEF=$(ROUTE_DIR)/6_final.spef CHECK_SDC=$$sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_THREADS=1 \
	      CHECK_REPORT=$(HOLD_DIR)/$${mode}_$$corner.tsv laypnr -exit scripts/hold_cells.tcl \
	      > $(HOLD_DIR)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -n 5 $(HOLD_DIR)/*.log; exit 1; fi
	python3 scripts/hold_summary.py --tree-def $(ROUTE_DIR)/4_cts.def $(HOLD_TABLES) > $(HOLD_DIR)/summary.txt; \
	  status=$$?; cat $(HOLD_DIR)/summary.txt; exit $$status

# core_rst_n at the finishing edits' pins on the finished layout
resets: $(ROUTE_DIR)/reports/6_final_resets.func.txt
