# Layout through placement with laypnr, pictures with OpenROAD

LAYOUT_DIR     := $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC     ?= constraints/func.sdc
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LAYPNR         ?= laypnr
LAYOUT_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
                  NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) LAYOUT_SHIFT_TIMING=1

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl \
                    flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/grid.tcl
PLACE_HOOK       := tools/pnr_aim.tcl
PLACE_INPUTS     := $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_SDC) flow/settings.tcl \
                    flow/libraries.tcl flow/place.tcl flow/ports.tcl flow/slice.tcl flow/scan_stitch.tcl flow/report.tcl \
                    $(PLACE_HOOK)
PLACED_DEF       := $(LAYOUT_DIR)/3_place.def

.PHONY: floorplan place picture checks

# A stage runs again only when the content of one of its inputs changes, so
# each stamp is rewritten only when the checksums differ.
$(LAYOUT_DIR)/2_floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(FLOORPLAN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/3_place.inputs: $(PLACE_INPUTS) FORCE
	@md5sum $(PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_floorplan.inputs
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/floorplan.tcl > $(LAYOUT_DIR)/2_floorplan.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/2_floorplan.log; exit 1; }
	grep -E '^(scan swap|grid):' $(LAYOUT_DIR)/2_floorplan.log

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.inputs
	$(LAYOUT_ENV) PRE_GLOBAL_PLACE_TCL=$(PLACE_HOOK) $(LAYPNR) -exit flow/place.tcl > $(LAYOUT_DIR)/3_place.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/3_place.log; exit 1; }
	grep -E '^(slice|ports|scan stitch):|RSZ-00(27|28|38|40|51|59)|GRT-(9010|9012|0115)' $(LAYOUT_DIR)/3_place.log || true
	head -n 12 $(LAYOUT_DIR)/reports/3_place_summary.txt

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

place: $(LAYOUT_DIR)/3_place.odb

# Small picture of the placed layout, kept in runs/: drawn in full colour,
# then stored with a 32-colour palette (about a sixth of the size)
runs/place.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(LAYOUT_DIR)/place_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	magick $(LAYOUT_DIR)/place_full.png -strip -colors 32 PNG8:$@
	@ls -l $@

picture: runs/place.png

# Project checks on the placed design
checks: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	  --def $(PLACED_DEF) --pin-order $(LAYOUT_DIR)/pin_order.txt
	python3 scripts/count_cells.py --platform $(PLATFORM_DIR) --def $(PLACED_DEF) \
	  --limits signoff/$(TOP).limits.toml
	python3 scripts/check_slice.py --sites $(LAYOUT_DIR)/slice_sites.txt --def $(PLACED_DEF)

.PHONY: FORCE
FORCE:
