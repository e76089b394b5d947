# Clock tree stage: core_clk trunk, trees, SRAM clocks, setup and hold repair

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(LAYOUT_DIR)
source $flow_dir/settings.tcl

# Tree settings (kept here until they move to the settings file)
set timing_corners {ss ff}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_points {{6.0 50.4} {48.0 66.0} {90.0 96.0} {129.0 130.0}}
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_clock_buffer BUFx4f_ASAP7_75t_SL
# Each SRAM clock is tapped after a leaf buffer and delayed by two buffers of
# its own. Tapped a level higher, the SRAMs were clocked 30 ps ahead of their
# input registers and hold repair put 12,900 cells on shared write paths.
set sram_clock_stages 2
set cluster_size 24
set cluster_diameter 40
set hold_margin 0
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

source $flow_dir/corners.tcl
set_thread_count $layout_threads
read_db $::env(PLACED_DB)

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
if {[info exists ::env(PRE_CTS_TCL)] && $::env(PRE_CTS_TCL) ne ""} {
  source $::env(PRE_CTS_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. They hang on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# core_clk trunk from the west pin to the middle of the L
# Each new buffer goes right behind the pin, so the points are taken from the
# far end back and the first buffer drives the trunk end.
set trunk_insts {}
foreach point [lreverse $trunk_points] {
  set buffer [insert_buffer -net core_clk -buffer_cell $trunk_buffer -location $point \
    -buffer_name clk_trunk -net_name clk_trunk]
  lappend trunk_insts $buffer
}
detailed_placement
set trunk_nets {}
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "trunk: %s %s at (%.1f, %.1f), drives %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [[[$inst findITerm Y] getNet] getName]]
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
set trunk_end [[[[lindex $trunk_insts 0] findITerm Y] getNet] getName]
set_dont_touch [concat [lmap inst $trunk_insts {$inst getName}] [lsearch -all -inline -not -exact $trunk_nets $trunk_end]]

# Trunk wires at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Trees below the trunk end and from the fabric_clk pin
# The builder is given no nets: from the pin it passes the trunk, which is
# dont_touch, and builds on through the clock gates. With -clk_nets it would
# leave the nets behind the gates without buffers.
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
clock_tree_synthesis -buf_list $clock_buffers \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter {*}$tree_options

# SRAM clocks on the register tree
# Each SRAM gets buffers of its own beside its pin, fed from the nearest
# ungated leaf net.
proc ungated {net stop} {
  while {[$net getName] ne $stop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clkbuf* [$net getName]] && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 0 && [ungated $net $trunk_end]} {
    lappend leaf_nets $net
  }
}
puts "tree: [llength $leaf_nets] ungated leaf nets"

foreach iterm $sram_clocks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach net $leaf_nets {
    set driver [[$net getFirstOutput] getInst]
    lassign [[$driver findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  for {set stage 0} {$stage < $sram_clock_stages} {incr stage} {
    insert_buffer -load_pins [list [$inst getName]/clk] -buffer_cell $sram_clock_buffer -location $location \
      -buffer_name clk_sram -net_name clk_sram
  }
  puts [format "tree: %s clock from %s, leaf %.1f um away" [$inst getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Timing with the tree: port budgets move to the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup at SS, then hold at both corners, SRAM inputs included
# The SRAM inputs need 50 ps of hold at every corner. With buffers alone, hold
# repair put in 13,500 cells and still left 1,600 SRAM inputs short, so the
# delay cells, barred with the other small cells, are freed for it alone.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
write_verilog $out_dir/4_cts.v

# Reports
estimate_parasitics -placement
set report_dir $out_dir/reports
file mkdir $report_dir
report_clock_skew -digits 1 > $report_dir/4_cts_skew.txt
report_clock_min_period > $report_dir/4_cts_period.txt
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/4_cts_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/4_cts_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_electrical.txt
set summary [open $report_dir/4_cts_summary.txt w]
foreach command {{report_worst_slack -max -digits 1} {report_tns -max -digits 1} {report_worst_slack -min -digits 1}
                 {report_tns -min -digits 1}} {
  with_output_to_variable text $command
  puts $summary [string trim $text]
}
close $summary
puts [exec cat $report_dir/4_cts_summary.txt]
