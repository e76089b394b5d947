# Hand-off views of the routed layout: abstract, constraints and timing models
# with laypnr, the outline, scan chains and checks with Python

HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_CORNERS  := ss ff
HANDOFF_MODES    := func shift
HANDOFF_THREADS  ?= 2
HANDOFF_TIMEOUT  ?= 1800
HANDOFF_SDC_func  = $(ROUTE_SDC)
HANDOFF_SDC_shift = $(SHIFT_SDC)
HANDOFF_DB       := $(ROUTE_DIR)/6_final.odb
HANDOFF_DEF      := $(ROUTE_DIR)/6_final.def
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_LAYPNR    = timeout $(HANDOFF_TIMEOUT) laypnr -exit
HANDOFF_ENV       = PLATFORM_DIR=$(PLATFORM_DIR) ROUTED_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
                    HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=$(HANDOFF_THREADS)

# The routed files are only read here. The views follow their content and that
# of the scripts, as the stages' stamps do, so that make handoff never starts
# the flow.
HANDOFF_ROUTED  := $(HANDOFF_DB) $(HANDOFF_DEF) $(ROUTE_DIR)/6_final.v $(ROUTE_DIR)/6_final.gds \
                   $(LAYOUT_DIR)/pin_order.txt $(LAYOUT_DIR)/slice_sites.txt
HANDOFF_SCRIPTS := flow/handoff.tcl flow/slice_top.tcl flow/corners.tcl flow/settings.tcl \
                   $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift) scripts/abstract_lef.py scripts/scan_chains.py \
                   scripts/pin_tracks.py \
                   scripts/check_scan.py tools/handoff.mk

HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner)))
HANDOFF_VIEWS  := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v scan_chains.txt scan_chains.tsv \
                  $(addsuffix .lib,$(HANDOFF_TIMING)) $(addsuffix .sdc,$(HANDOFF_TIMING)) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef) slice_top.tcl slice_sites.txt \
                  pin_order.txt pin_tracks.txt)

# The functional constraints time the raw resets under a path exception, which
# a timing model leaves out
HANDOFF_EXCEPTIONS_func  := core_rst_n fabric_rst_n
HANDOFF_EXCEPTIONS_shift :=

# In shift mode the model puts more hold on the AHB write data and write
# inputs than the block's own timing has (route-07: up to 12.5 ps at SS and
# 6.3 ps at FF; route-08: 11.9 and 6.2 ps; none less), which errs on the safe
# side at the top. The case analysis of scan_en at 1 alone brings it about, by
# about the scan flop's own hold time at D (Cassino-ARE integration notes, Hand-off views)
HANDOFF_HOLD_PESSIMISM_func  := 0
HANDOFF_HOLD_PESSIMISM_shift := 15

# In the functional mode scan_out[15] is launched by fabric_clk and bounded by
# the crossing's maximum delay, which ignores clock latency. The committed
# output delay then counts from the clock source, while the standalone number
# holds the reference register's arrival (route-08: 286 ps more slack at SS)
HANDOFF_OPTIMISTIC_func  := scan_out[15]
HANDOFF_OPTIMISTIC_shift :=

.PHONY: handoff handoff-fault

$(HANDOFF_WORK)/views.inputs: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_ROUTED); do \
	  [ -f $$file ] || { echo "handoff: no $$file, the routed layout and its GDS come first"; exit 1; }; \
	done
	@md5sum $(HANDOFF_ROUTED) $(HANDOFF_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One step of flow/handoff.tcl at both corners side by side: step, mode, and
# whether the session extracts the parasitics or reads them
define handoff_corners
	@status=0; pids=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_STEP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$$corner HANDOFF_EXTRACT=$(3) \
	    HANDOFF_SDC=$(HANDOFF_SDC_$(2)) HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(2)_model.sdc \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef \
	    $(HANDOFF_LAYPNR) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do \
	  grep '^handoff:' $(HANDOFF_WORK)/$(1)_$(2)_$$corner.log || tail -n 20 $(HANDOFF_WORK)/$(1)_$(2)_$$corner.log; \
	done; \
	exit $$status
endef

# The timing models read the constraints without set_driving_cell, since
# write_timing_model would count the driver into every arc
$(HANDOFF_WORK)/views.done: $(HANDOFF_WORK)/views.inputs
	rm -f $(HANDOFF_VIEWS) $@
	cp $(ROUTE_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(ROUTE_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(LAYOUT_DIR)/pin_order.txt flow/slice_top.tcl $(HANDOFF_DIR)/
	$(foreach mode,$(HANDOFF_MODES),grep -v '^[[:space:]]*set_driving_cell' $(HANDOFF_SDC_$(mode)) \
	  > $(HANDOFF_WORK)/$(mode)_model.sdc && ! grep -q set_driving_cell $(HANDOFF_WORK)/$(mode)_model.sdc &&) true
	$(HANDOFF_ENV) HANDOFF_STEP=abstract SLICE_SITES=$(LAYOUT_DIR)/slice_sites.txt \
	  $(HANDOFF_LAYPNR) flow/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep -E '^(handoff|slice):' $(HANDOFF_WORK)/abstract.log
	python3 scripts/abstract_lef.py --raw $(HANDOFF_WORK)/abstract_raw.lef --def $(HANDOFF_DEF) --free Pad \
	  --out $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/pin_tracks.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(HANDOFF_DEF) --tech $(HANDOFF_TECH_LEF) \
	  --out $(HANDOFF_DIR)/pin_tracks.txt
	python3 scripts/scan_chains.py --netlist $(HANDOFF_DIR)/$(TOP).v --platform $(PLATFORM_DIR) \
	  --table $(HANDOFF_DIR)/scan_chains.txt --elements $(HANDOFF_DIR)/scan_chains.tsv
	$(call handoff_corners,constraints,func,1)
	$(call handoff_corners,constraints,shift,0)
	$(call handoff_corners,model,func,0)
	$(call handoff_corners,model,shift,0)
	cd $(HANDOFF_DIR) && md5sum $(notdir $(HANDOFF_VIEWS)) > MANIFEST.md5
	touch $@

# The block's own timing at every port, mode and corner, for the Liberty check
$(HANDOFF_WORK)/ports.done: $(HANDOFF_WORK)/views.done scripts/port_timing.tcl
	@status=0; for mode in $(HANDOFF_MODES); do \
	  pids=""; \
	  for corner in $(HANDOFF_CORNERS); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(HANDOFF_DB) CHECK_CORNER=$$corner CHECK_THREADS=$(HANDOFF_THREADS) \
	      CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef CHECK_SDC=$(HANDOFF_WORK)/$${mode}_model.sdc \
	      CHECK_REPORT=$(HANDOFF_WORK)/ports_$${mode}_$$corner.tsv \
	      $(HANDOFF_LAYPNR) scripts/port_timing.tcl > $(HANDOFF_WORK)/ports_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    grep '^port timing:' $(HANDOFF_WORK)/ports_$${mode}_$$corner.log \
	      || tail -n 20 $(HANDOFF_WORK)/ports_$${mode}_$$corner.log; \
	  done; \
	done; \
	[ $$status = 0 ] && touch $@

# The endpoint slack of every port path at each mode and corner, with the
# committed constraints and with the standalone ones, four sessions at a time
$(HANDOFF_WORK)/sdc.done: $(HANDOFF_WORK)/views.done scripts/endpoint_slack.tcl
	@status=0; $(foreach mode,$(HANDOFF_MODES),committed_$(mode)=$(HANDOFF_SDC_$(mode));) \
	for mode in $(HANDOFF_MODES); do \
	  pids=""; \
	  for corner in $(HANDOFF_CORNERS); do \
	    for side in committed standalone; do \
	      if [ $$side = committed ]; then eval sdc=\$$committed_$$mode; \
	      else sdc=$(HANDOFF_DIR)/$(TOP)_$${mode}_$$corner.sdc; fi; \
	      PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(HANDOFF_DB) CHECK_CORNER=$$corner CHECK_THREADS=$(HANDOFF_THREADS) \
	        CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef CHECK_SDC=$$sdc \
	        CHECK_REPORT=$(HANDOFF_WORK)/sdc_$${side}_$${mode}_$$corner.tsv \
	        $(HANDOFF_LAYPNR) scripts/endpoint_slack.tcl > $(HANDOFF_WORK)/sdc_$${side}_$${mode}_$$corner.log 2>&1 & \
	      pids="$$pids $$!"; \
	    done; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    for side in committed standalone; do \
	      grep '^endpoint slack:' $(HANDOFF_WORK)/sdc_$${side}_$${mode}_$$corner.log \
	        || tail -n 20 $(HANDOFF_WORK)/sdc_$${side}_$${mode}_$$corner.log; \
	    done; \
	  done; \
	done; \
	[ $$status = 0 ] && touch $@

# A small top with the engine in N and a top pin on the nearest track facing
# each of its pins: the router must reach every pin and leave no marker
HANDOFF_PROBE = PLATFORM_DIR=$(PLATFORM_DIR) ORIENT=R0 CORNER_X=0 CORNER_Y=0 $(HANDOFF_LAYPNR) scripts/top_route_probe.tcl

$(HANDOFF_WORK)/probe.done: $(HANDOFF_WORK)/views.done scripts/top_route_probe.tcl
	ABSTRACT=$(HANDOFF_DIR)/$(TOP).lef PROBE_REPORT=$(HANDOFF_WORK)/probe_R0.rpt $(HANDOFF_PROBE) \
	  > $(HANDOFF_WORK)/probe_R0.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/probe_R0.log; exit 1; }
	grep '^top routing probe:' $(HANDOFF_WORK)/probe_R0.log
	pins=$$(grep -c 'USE SIGNAL' $(HANDOFF_DIR)/$(TOP).lef); \
	  grep -q "^top routing probe: R0, $$pins nets routed" $(HANDOFF_WORK)/probe_R0.log \
	  || { echo "top routing probe: not $$pins nets routed"; exit 1; }; \
	markers=$$(grep -c 'violation type' $(HANDOFF_WORK)/probe_R0.rpt || true); \
	echo "top routing probe: $$pins pins of the engine in N routed, $$markers markers"; test "$$markers" = 0
	touch $@

define handoff_sdc_check
	python3 scripts/check_standalone_sdc.py --committed $(HANDOFF_WORK)/sdc_committed_$(1)_$(2).tsv \
	  --standalone $(HANDOFF_WORK)/sdc_standalone_$(1)_$(2).tsv --sdc $(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc \
	  $(addprefix --optimistic-endpoint ,$(HANDOFF_OPTIMISTIC_$(1)))

endef

define handoff_liberty_check
	python3 scripts/check_liberty.py --liberty $(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib \
	  --ports $(HANDOFF_WORK)/ports_$(1)_$(2).tsv $(addprefix --exception-port ,$(HANDOFF_EXCEPTIONS_$(1))) \
	  --hold-pessimism $(HANDOFF_HOLD_PESSIMISM_$(1))

endef

# Views, then the abstract against the routed DEF and each Liberty against the
# block's own timing
handoff: $(HANDOFF_WORK)/views.done $(HANDOFF_WORK)/ports.done $(HANDOFF_WORK)/sdc.done $(HANDOFF_WORK)/probe.done \
         scripts/check_abstract.py \
         scripts/check_liberty.py scripts/check_standalone_sdc.py
	python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(HANDOFF_DEF) --free Pad \
	  --tech $(HANDOFF_TECH_LEF)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty_check,$(mode),$(corner))))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_check,$(mode),$(corner))))
	@ls -l $(HANDOFF_VIEWS)

# Each check must fail on a bad view: a pin of the abstract moved by 1 um, the
# M4 obstruction closed over the notch pins (for the abstract check and the
# routing probe), a pin 4 nm off its track, one timing group of a port taken
# out of a Liberty, the slice script run with the engine mirrored, and
# standalone constraints that leave the clocks ideal
handoff-fault: $(HANDOFF_WORK)/views.done $(HANDOFF_WORK)/ports.done $(HANDOFF_WORK)/sdc.done $(HANDOFF_WORK)/probe.done
	awk '/^  PIN rx_tvalid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; pin = 0 } { print }' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_WORK)/fault.lef
	! python3 scripts/check_abstract.py --lef $(HANDOFF_WORK)/fault.lef --def $(HANDOFF_DEF) --free Pad \
	  --tech $(HANDOFF_TECH_LEF) > $(HANDOFF_WORK)/fault_lef.log 2>&1
	grep -E '^FAIL  pin shapes: .*, 1 pins differ' $(HANDOFF_WORK)/fault_lef.log
	awk '/^    LAYER M4 ;$$/ { m4 = 1 } m4 && /^     RECT  0 174 188.4 290 ;$$/ { $$0 = "     RECT  0 174 188.5 290 ;"; m4 = 0 } \
	  { print }' $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_WORK)/fault_shut.lef
	! cmp -s $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_WORK)/fault_shut.lef
	! python3 scripts/check_abstract.py --lef $(HANDOFF_WORK)/fault_shut.lef --def $(HANDOFF_DEF) --free Pad \
	  --tech $(HANDOFF_TECH_LEF) > $(HANDOFF_WORK)/fault_shut.log 2>&1
	grep -E '^FAIL  openings: .* [1-9][0-9]* shut in' $(HANDOFF_WORK)/fault_shut.log
	ABSTRACT=$(HANDOFF_WORK)/fault_shut.lef PROBE_REPORT=$(HANDOFF_WORK)/fault_probe.rpt $(HANDOFF_PROBE) \
	  > $(HANDOFF_WORK)/fault_probe.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/fault_probe.log; exit 1; }
	markers=$$(grep -c 'violation type' $(HANDOFF_WORK)/fault_probe.rpt || true); \
	echo "top routing probe on the closed strip: $$markers markers"; test "$$markers" -gt 0
	awk '/^  PIN ahb_haddr\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.004; $$5 += 0.004; pin = 0 } { print }' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_WORK)/fault_track.lef
	! python3 scripts/pin_tracks.py --lef $(HANDOFF_WORK)/fault_track.lef --def $(HANDOFF_DEF) --tech $(HANDOFF_TECH_LEF) \
	  > $(HANDOFF_WORK)/fault_track.log 2>&1
	grep -E '^FAIL  in the N orientation some pins miss the tracks' $(HANDOFF_WORK)/fault_track.log
	awk 'index($$0, "pin(\"rx_tvalid\")") { pin = 1 } \
	  pin && /timing\(\) \{/ { skip = 1; depth = 0; pin = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(HANDOFF_DIR)/$(TOP)_func_ss.lib > $(HANDOFF_WORK)/fault.lib
	! python3 scripts/check_liberty.py --liberty $(HANDOFF_WORK)/fault.lib --ports $(HANDOFF_WORK)/ports_func_ss.tsv \
	  $(addprefix --exception-port ,$(HANDOFF_EXCEPTIONS_func)) > $(HANDOFF_WORK)/fault_lib.log 2>&1
	grep -E '^FAIL  arcs: [1-9][0-9]* arcs of the block missing from the Liberty \[.rx_tvalid' $(HANDOFF_WORK)/fault_lib.log
	! $(HANDOFF_ENV) HANDOFF_STEP=slice SLICE_INSTANCE= SLICE_ORIGIN="0 0" SLICE_ORIENT=FN \
	  SLICE_SITES=$(HANDOFF_DIR)/slice_sites.txt $(HANDOFF_LAYPNR) flow/handoff.tcl > $(HANDOFF_WORK)/fault_slice.log 2>&1
	grep -E 'registers of the engine off their sites' $(HANDOFF_WORK)/fault_slice.log
	grep -v '^[[:space:]]*set_propagated_clock' $(HANDOFF_DIR)/$(TOP)_func_ss.sdc > $(HANDOFF_WORK)/fault.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(HANDOFF_DB) CHECK_CORNER=ss CHECK_THREADS=$(HANDOFF_THREADS) \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_ss.spef CHECK_SDC=$(HANDOFF_WORK)/fault.sdc \
	  CHECK_REPORT=$(HANDOFF_WORK)/fault_sdc.tsv $(HANDOFF_LAYPNR) scripts/endpoint_slack.tcl \
	  > $(HANDOFF_WORK)/fault_sdc_timing.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/fault_sdc_timing.log; exit 1; }
	! python3 scripts/check_standalone_sdc.py --committed $(HANDOFF_WORK)/sdc_committed_func_ss.tsv \
	  --standalone $(HANDOFF_WORK)/fault_sdc.tsv --sdc $(HANDOFF_WORK)/fault.sdc \
	  $(addprefix --optimistic-endpoint ,$(HANDOFF_OPTIMISTIC_func)) > $(HANDOFF_WORK)/fault_sdc.log 2>&1
	grep -E '^FAIL  propagated clocks, standalone: 0 of 2' $(HANDOFF_WORK)/fault_sdc.log
	grep -E '^FAIL  input setup: .* [1-9][0-9]* outside the rule' $(HANDOFF_WORK)/fault_sdc.log
