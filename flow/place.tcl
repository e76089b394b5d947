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
set_dont_use $::dont_use_cells
if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)] && $::env(PRE_GLOBAL_PLACE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_PLACE_TCL)
}

# Port registers fenced beside their pins
source $flow_dir/ports.tcl

# Global placement
# Timing weights the nets, but the placer keeps none of the buffers and sizes
# of its own trial repairs. Kept, they were 13,804 cells on route-07, placed
# for timing on rough places; without them placement ended at 98,734 cells
# against 106,163 and setup +18.5 ps against +4.5 (route-11 against route-08).
# Repair after placement buffers the nets that need it.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

# Slice registers on their sites, then the rest spread again around them
source $flow_dir/slice.tcl
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

# Scan chains
source $flow_dir/scan_stitch.tcl

# Electrical repair
# Port buffering leaves out the ports whose outside the constraints give. The
# inputs have their delay and driver, and the outputs their delay and load,
# but no slew limit, so each output got a buffer behind its port register
# (1,138 on route-08). An output that a register, buffer or inverter drives,
# and whose net meets no logic (registers' data and scan inputs aside), takes
# the libraries' own limit here, so that repair buffers it only where it needs
# it. Any other output keeps its buffer: sign-off wants a buffer between a
# port and logic, the driver included, and failed route-16 on 14 ports and
# route-21 on one (tx_tvalid, driven by a gate) that had none.
set lone_outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getBTerms]] != 1} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && ([$master isSequential] || [regexp {^(BUF|HB|INV)} [$master getName]])} {
      continue
    }
    if {[$master isSequential] && [[$iterm getMTerm] getName] in {D SI}} {
      continue
    }
    set logic 1
  }
  if {!$logic} {
    lappend lone_outputs [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
  }
}
set_max_transition $output_slew_limit $lone_outputs
puts "ports: [llength $lone_outputs] outputs that meet no logic take the slew limit"
estimate_parasitics -placement
buffer_ports

# Port buffers held
# Setup repair on route-05 took away the buffers of two input ports, which
# then met logic directly. Where a port meets a buffer, the net between them
# is held, so the buffer stays and can still be resized. Inputs that go
# straight to a port register have no buffer and stay free for hold repair.
set held_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fabric_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match {BUF*} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held_ports
  }
}
puts "ports: $held_ports port buffers held"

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
