# Synthesis with gatesyn and the early sign-off check

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS  := rtl constraints tools/synth.tcl

# Synthesis reads the committed tree alone. The stamp changes only when the content of a
# committed input, LANES or the tool does, so the netlist is not rebuilt for a touched file.
$(SYNTH_DIR)/inputs.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ git ls-tree -r HEAD -- $(SYNTH_INPUTS); echo "LANES $(LANES)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.txt
	rm -rf $(SYNTH_DIR)/source $(SYNTH_DIR)/out
	mkdir -p $(SYNTH_DIR)/source
	git archive HEAD $(SYNTH_INPUTS) | tar -x -C $(SYNTH_DIR)/source
	gatesyn $(SYNTH_DIR)/source/tools/synth.tcl $(SYNTH_DIR)/source $(SYNTH_DIR)/out $(LANES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	python3 scripts/check_vt.py --top $(TOP) $(SYNTH_DIR)/out/$(TOP).v > $(SYNTH_DIR)/out/reports/vt.txt; \
	  status=$$?; cat $(SYNTH_DIR)/out/reports/vt.txt; exit $$status
	cp $(SYNTH_DIR)/out/$(TOP).v $@

synth: $(SYNTH_NETLIST)

# The placed DEF when the layout has one, else the synthesized netlist
EARLY_DEF   := $(BUILD)/layout/3_place.def
EARLY_INPUT ?= $(if $(wildcard $(EARLY_DEF)),$(EARLY_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run signoff/$(TOP).toml --early $(EARLY_INPUT) --out $(BUILD)/signoff-early

.PHONY: FORCE
FORCE:
