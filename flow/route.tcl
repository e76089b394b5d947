# Routing stage: global route, repair, detailed route, repair on extracted wires, fill

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(LAYOUT_DIR)
source $flow_dir/settings.tcl

# Routing settings (kept here until they move to the settings file)
set timing_corners {ss ff}
# The macros block M1 to M4, so over them only M6 runs east-west. At 25% held back
# on every layer the router overflowed there by 13,198 tracks while the layers were
# 31 to 51% used; at 10% the overflow fell to about 100 tracks.
set route_adjustment 0.10
set route_time_limit 3600
set route_seed 1
# Hold on global routes
# Global routes read hold worse than the extracted wires do: of the 2,513
# hold cells that the routing stage of route-08 put in, 2,238 saw 20 ps or
# more of hold slack once extracted, and 2,399 more slack than their own
# delay. So hold waits for the repair on extracted wires after detailed
# routing, which aims at routed_hold_margin. Where it is repaired here, a
# margin just under zero ends the padding of ends that meet hold narrowly.
set global_hold_repair 0
set hold_margin -1
# On route-05 two rounds of repair on extracted wires took setup from -65 to
# -16 ps and left hold at -9 ps and 177 pins over the slew limit, still
# gaining. Each round takes one to two minutes.
set routed_rounds 8
# On route-16 sign-off read hold at FF 3.7 ps below the router's extraction
# (-0.6 against +3.1 ps, a lane stage to a slice result register), so the
# repair aims 5 ps above zero.
set routed_hold_margin 5
# On route-07 the router's extraction read setup 15 ps below sign-off's
# (-5.5 against +9.9 ps), so its repair aims 5 ps above zero.
set routed_setup_margin 5
# Sign-off's extraction read 0.339 ns on a slice 2 net that the router's
# global-route estimate kept under the 0.32 ns limit, so repair keeps 10% in hand.
set slew_margin 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

source $flow_dir/corners.tcl
set_thread_count $route_threads
read_db $::env(CTS_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# The platform gives the grid layers no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use $::dont_use_cells
if {[info exists ::env(PRE_ROUTE_TCL)] && $::env(PRE_ROUTE_TCL) ne ""} {
  source $::env(PRE_ROUTE_TCL)
}

set report_dir $out_dir/reports
file mkdir $report_dir

proc report_slack {stage} {
  foreach command {{report_worst_slack -max -digits 1} {report_tns -max -digits 1} {report_worst_slack -min -digits 1}
                   {report_tns -min -digits 1}} {
    with_output_to_variable text $command
    puts "$stage: [string trim $text]"
  }
}

# Global route
# Overflow here stops the stage, since the detailed router would not clear it.
# ROUTE_TRIAL lets a trial run go on past it, to see the rest of the flow.
set_global_routing_layer_adjustment M2-$max_signal_layer $route_adjustment
set trial [expr {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL)}]
global_route -congestion_report_file $report_dir/5_global_congestion.rpt -verbose \
  {*}[expr {$trial ? "-allow_congestion" : ""}]
write_guides $out_dir/5_global.guide

# Timing on global routes, then repair with the routes kept up to date
estimate_parasitics -global_routing
report_slack global_route
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {$global_hold_repair} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_repair_congestion.rpt
estimate_parasitics -global_routing
report_slack global_repair
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_global_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_global_hold.txt
write_db $out_dir/5_global.odb

# Detailed route, M2 to the top signal layer
detailed_route -bottom_routing_layer M2 -top_routing_layer $max_signal_layer -or_seed $route_seed \
  -droute_time_limit $route_time_limit -output_drc $report_dir/5_route_drc.rpt -verbose 1
write_db $out_dir/5_detail.odb

# Repair on extracted wires, and hold at both corners once more.
# On route-24 sign-off read hold at FF on dma_ld_tdata 11 ps below the
# router (-4.2 against +7.0 ps): its mean-arrival reference register is
# clocked 6.5 ps earlier at FF than the one that this session picks, and the
# capture register 3.3 ps later. So during the repair the data inputs of the
# core clock arrive input_hold_lead earlier than the constraints say, and
# their hold is padded by that much more than routed_hold_margin.
set input_hold_lead 12
set early_inputs [get_ports -filter "direction == input" {rx_* tx_* dma_*}]
set early_reference [at_mean_arrival core_clk]
set_input_delay {*}$early_reference -min -$input_hold_lead $early_inputs
# The copies from fabric_clk to core_clk registers are timed for hold only in
# shift mode, where sign-off read them 6.9 ps below this session on route-27
# (-1.7 against +5.2 ps at FF, u_regs.peer_map_q to u_seq.peer_map_q) and
# failed 44 of them. Their hold uncertainty is raised by crossing_hold_lead
# during the repair, as the constraints' 8 ps are for the clocks' own paths.
set crossing_hold_lead 8
set crossing_hold_uncertainty 8
set_clock_uncertainty -hold [expr {$crossing_hold_uncertainty + $crossing_hold_lead}] \
  -from [get_clocks fabric_clk] -to [get_clocks core_clk]
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)] && $::env(POST_DETAIL_ROUTE_TCL) ne ""} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}
set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_input_delay {*}$early_reference -min 0 $early_inputs

# Fill, after routing so that no filler stands in a wire's way
filler_placement $filler_cells
global_connect

write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
write_verilog $out_dir/5_route.v
check_placement -verbose

# Router markers, counted before extraction drops the router's patches
detailed_route -check_only -output_drc $report_dir/5_route_check.rpt
