# Equivalence of a layout netlist with the RTL, by eqcheck against a reference from gatesyn

EQ_DIR      := $(BUILD)/eq
EQ_ROUTED   := $(BUILD)/route/6_final.v
EQ_PLACED   := $(BUILD)/layout/3_place.v

# Looked up as the recipe starts, so a route earlier in the same make run counts
EQ_NETLIST  ?= $(shell if test -f $(EQ_ROUTED); then echo $(EQ_ROUTED); else echo $(EQ_PLACED); fi)
EQ_STAGES   ?= $(BUILD)/synth/out/stages
EQ_THREADS  ?= 4
EQ_WALL     ?= 3600
EQ_JOB      := tools/eq_job.yaml
EQ_COPY     := tests/eq/netlist_copy.py
EQ_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
EQ_SCAN_OUT := scan_out
EQ_FAULT_NET ?= irq

# Every threshold voltage at SS, as synthesis reads them, and the two SRAMs
EQ_LIBS := $(foreach vt,LVT RVT SLVT, \
             $(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(EQ_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
           $(EQ_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
EQ_LIBERTY := $(subst $(eq_space),$(eq_comma)$(eq_space),$(foreach lib,$(EQ_LIBS),'$(lib)'))

.PHONY: eq eq-ref eq-fault

# Reference from the committed RTL, without the scan outputs that only the layout drives.
# The source list is read by the shell, after the export, since make expands the
# whole recipe before its first line runs.
eq-ref:
	rm -rf $(EQ_DIR)/source
	mkdir -p $(EQ_DIR)/source
	git archive HEAD rtl | tar -x -C $(EQ_DIR)/source
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) --remove-port $(EQ_SCAN_OUT) \
	  --threads $(EQ_THREADS) --findings $(EQ_DIR)/ref.findings -o $(EQ_DIR)/ref.v \
	  $$(ls $(EQ_DIR)/source/rtl/*_pkg.sv) $$(ls $(EQ_DIR)/source/rtl/*.sv | grep -v '_pkg\.sv$$') \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }

# One run in its own folder: $(1) folder, $(2) netlist, $(3) further copy options.
# eqcheck refuses paths through the build link and inputs beside the job, so the job runs in
# the resolved folder with its inputs in in/. The stages are hard links, not a link.
define eq_run
	test -f $(2) && test -f $(EQ_STAGES)/hints.lec
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	python3 $(EQ_COPY) --netlist $(2) --out $(EQ_DIR)/$(1)/in/net.v --remove-port $(EQ_SCAN_OUT) $(3)
	cp $(EQ_DIR)/ref.v $(EQ_DIR)/ref.v.boxes $(EQ_DIR)/$(1)/in/
	cp -al $$(readlink -f $(EQ_STAGES)) $(EQ_DIR)/$(1)/in/stages
	@sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	  -e "s|@WALL@|$(EQ_WALL)|" $(EQ_JOB) > $(EQ_DIR)/$(1)/job.yaml
	cd $$(readlink -f $(EQ_DIR)/$(1)) && start=$$(date +%s) \
	  && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; } \
	  && echo "$(2): eqcheck exit $$(cat status) after $$(( $$(date +%s) - start )) s"
	grep -E 'Found difference for|Verdict:' $(EQ_DIR)/$(1)/run.log
endef

EQ_NAME = $(basename $(notdir $(EQ_NETLIST)))

# Only exit 0 passes; 2 is no answer and fails like a difference
eq: eq-ref
	$(call eq_run,$(EQ_NAME),$(EQ_NETLIST))
	test "$$(cat $(EQ_DIR)/$(EQ_NAME)/status)" = 0

# The output buffer of irq becomes an inverter: eqcheck must report irq and exit 1
eq-fault: eq-ref
	$(call eq_run,fault,$(EQ_NETLIST),--flip-driver $(EQ_FAULT_NET))
	test "$$(cat $(EQ_DIR)/fault/status)" = 1
	grep -q 'Found difference for PO: $(EQ_FAULT_NET) ' $(EQ_DIR)/fault/run.log
