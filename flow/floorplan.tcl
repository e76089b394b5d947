# Floorplan stage: L-shaped outline, macros, taps, pins, scan flops, power grid

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(LAYOUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count $layout_threads

read_verilog $::env(NETLIST)
link_design cassino_are

# L-shaped die, notch at the northeast
set notch_x [expr {(1.0 - $notch_width_share) * $die_side}]
set notch_y [expr {(1.0 - $notch_height_share) * $die_side}]
set near $core_margin
set far [expr {$die_side - $core_margin}]
set die_area [list 0 0  $die_side 0  $die_side $notch_y  $notch_x $notch_y  $notch_x $die_side  0 $die_side]
set core_area [list $near $near  $far $near  $far [expr {$notch_y - $near}] \
  [expr {$notch_x - $near}] [expr {$notch_y - $near}]  [expr {$notch_x - $near}] $far  $near $far]
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros
source $flow_dir/macros.tcl

# Taps, with endcaps at both ends of every channel row between facing SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source $flow_dir/pins.tcl

# Scan flops
source $flow_dir/scan_swap.tcl

# Power grid
source $flow_dir/grid.tcl

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
