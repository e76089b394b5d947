# Clock tree stage: core_clk trunk, trees, SRAM clocks, setup and hold repair

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(LAYOUT_DIR)
source $flow_dir/settings.tcl

# Tree settings (kept here until they move to the settings file)
set timing_corners {ss ff}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_points {{6.0 50.4} {48.0 66.0} {90.0 96.0} {129.0 130.0}}
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cluster_size 24
set cluster_diameter 40
# A hold margin just under zero ends the padding of ends that meet hold
# narrowly; the repair on extracted wires keeps its own margin
set hold_margin -1
# Routing took back about 140 ps of setup on the SRAM write selects, where
# hold cells stood on high-fanout trees. A tree met at +14 ps routed at
# -124 ps; one repaired to +45 ps routed at -16 ps (route-04, route-05). With
# hold no longer repaired on global routes, a tree repaired to +26 ps routed
# at +13.8 ps after the repair on extracted wires, with 1,300 cells fewer than
# one repaired to +44 ps (route-13 against route-12).
set tree_setup_margin 20
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set fabric_delay_buffer BUFx4f_ASAP7_75t_SL
set fabric_delay_step 10.0
set fabric_delay_max 30
set reset_delay_cell HB4xp67_ASAP7_75t_R
# Scan reorder: a leaf whose clock comes later than the present one by more
# than the step is taken next only if no other is nearer by the penalty
set scan_skew_step 15.0
set scan_leaf_penalty 30.0

source $flow_dir/corners.tcl
source $flow_dir/edit_targets.tcl
set_thread_count $layout_threads
read_db $::env(PLACED_DB)

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use $::dont_use_cells
if {[info exists ::env(PRE_CTS_TCL)] && $::env(PRE_CTS_TCL) ne ""} {
  source $::env(PRE_CTS_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# The SRAM clock pins are sinks of the register tree, balanced with the
# registers. Taken off the tree and hung on a leaf afterwards, they were
# clocked 76 ps after the registers that write them, and missed hold by 87 ps.
detailed_placement

# Timing with the tree: port budgets move to the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# fabric_clk delayed to core_clk's insertion
# Shift mode clocks both domains in phase, so the configuration copies from
# fabric_clk into core_clk are timed for hold there. The fabric tree alone
# comes about 250 ps ahead of the core tree, which would cost five or more
# hold cells on each of some 550 copies. A chain of buffers at the root moves
# the fabric registers to the core registers' mean arrival instead.
set fabric_pin [[$block findBTerm fabric_clk] getBBox]
set fabric_point [list [expr {double([$fabric_pin xMin]) / $dbu + 3.0}] [expr {double([$fabric_pin yMin]) / $dbu + 3.0}]]
set fabric_delay {}
set lag [expr {[mean_clock_arrival core_clk ff] - [mean_clock_arrival fabric_clk ff]}]
while {$lag > $fabric_delay_step / 2 && [llength $fabric_delay] < $fabric_delay_max} {
  lappend fabric_delay [insert_buffer -net fabric_clk -buffer_cell $fabric_delay_buffer -location $fabric_point \
    -buffer_name fabric_delay -net_name fabric_delay]
  estimate_parasitics -placement
  set lag [expr {[mean_clock_arrival core_clk ff] - [mean_clock_arrival fabric_clk ff]}]
}
detailed_placement
set_dont_touch [lmap inst $fabric_delay {$inst getName}]
# The host ports' budgets count from the mean arrival, which has moved
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts [format "tree: %d buffers ahead of the fabric_clk tree, fabric registers %.1f ps before the core mean" \
  [llength $fabric_delay] $lag]

# fabric_rst_n held back at its synchronizer
# In shift the tester releases fabric_rst_n against a fabric register's clock
# pin, and the synchronizer's own clock comes about 50 ps later, which failed
# removal on route-05 at every corner. Two delay cells (about 70 ps at FF and
# 140 ps at SS) go before the synchronizer's reset pins. Recovery in shift has
# nanoseconds in hand, and the functional bound on the path is 500 ps.
set reset_loads [edit_pins $fabric_reset_targets]
set reset_delay {}
foreach step {1 2} {
  lappend reset_delay [insert_buffer -buffer_cell $reset_delay_cell -load_pins $reset_loads \
    -buffer_name fabric_reset_delay -net_name fabric_reset_delay]
}
set_dont_touch [lmap inst $reset_delay {$inst getName}]
detailed_placement
puts "tree: [llength $reset_delay] delay cells before [llength $reset_loads] fabric reset synchronizer pins"

# Scan chains ordered again leaf by leaf of the tree, before hold repair
set scan_chains_in $::env(SCAN_CHAINS_IN)
source $flow_dir/scan_reorder.tcl
detailed_placement
estimate_parasitics -placement

# Setup and hold together, at SS and at both corners
# The SRAM inputs need 50 ps of hold at every corner, so the delay cells, barred
# with the other small cells, are freed for the repair. Repaired one after the
# other, the hold cells took back the setup repair's gains on shared paths.
unset_dont_use $hold_cells
repair_timing -setup_margin $tree_setup_margin -hold_margin $hold_margin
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
