# Placement stage: port strips, global placement, slice columns, repair, detailed placement, timing at SS

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(LAYOUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count $layout_threads

read_db $out_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)] && $::env(PRE_GLOBAL_PLACE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_PLACE_TCL)
}

# Port registers fenced beside their pins
source $flow_dir/ports.tcl

# Global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Slice registers on their sites, then the rest spread again around them
source $flow_dir/slice.tcl
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Scan chains
source $flow_dir/scan_stitch.tcl

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup repair on placement wires. Hold waits for the clock tree, where the
# SRAM inputs get their delay cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v

# Reports
source $flow_dir/report.tcl
