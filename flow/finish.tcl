# Finishing stage: the router once more on the routed database, extraction and reports

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(LAYOUT_DIR)
source $flow_dir/settings.tcl

# Finishing settings
set timing_corners {ss ff}
set finish_time_limit 1800
set route_seed 1
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set port_buffer_cell BUFx3_ASAP7_75t_SL
set reset_delay_cell HB4xp67_ASAP7_75t_R
# Removal slack that the core reset pins keep in shift, and the delay of one
# such cell at FF
set reset_removal_margin 10.0
set reset_delay_ff 35.0
set wire_buffer_cell BUFx4f_ASAP7_75t_SL

source $flow_dir/corners.tcl
source $flow_dir/edit_targets.tcl
set_thread_count $route_threads
read_db $::env(ROUTED_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# The platform gives the grid layers no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
if {[info exists ::env(PRE_FINISH_TCL)] && $::env(PRE_FINISH_TCL) ne ""} {
  source $::env(PRE_FINISH_TCL)
}

set report_dir $out_dir/reports
file mkdir $report_dir

# Edits on the routed design
# The finishing hook calls this once it has opened its session, then places
# and routes the edits in place and repairs slew. Sign-off asked for these on
# route-06, and made in place they leave the rest of the routed layout as it
# was.
proc routed_edits {} {
  set block [ord::get_db_block]

  # Buffers on inputs that meet logic
  # Under the timing aim buffer_ports leaves out ports that have a delay and
  # a driver. An input into port registers alone needs no buffer, but
  # rx_tvalid and tx_tready also fan out into logic. scan_en and test_mode are
  # constant in both modes.
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {core_clk fabric_clk scan_en test_mode}} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
        continue
      }
      if {[$master isSequential] && [[$iterm getMTerm] getName] in {D SI}} {
        continue
      }
      set logic 1
    }
    if {$logic} {
      $net setDoNotTouch 0
      insert_buffer -net [$net getName] -buffer_cell $::port_buffer_cell -buffer_name port_buffer -net_name port_buffer
      $net setDoNotTouch 1
      lappend buffered [$bterm getName]
    }
  }
  puts "routed edits: buffers on [llength $buffered] inputs ($buffered)"

  # Buffers on outputs that meet logic
  # Sign-off wants a buffer between an output and any logic on its net, the
  # driver included. An output driven by a register, a buffer or an inverter,
  # whose net meets no other logic, needs none. Where repair has left logic on an
  # output's net (tx_tvalid on route-21, driven by a gate), the port gets a
  # net of its own behind a buffer.
  set buffered {}
  foreach bterm [$block getBTerms] {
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
    if {$logic} {
      set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
      $net setDoNotTouch 0
      insert_buffer -buffer_cell $::port_buffer_cell -load_pins [list $port] -buffer_name port_buffer -net_name port_buffer
      [$bterm getNet] setDoNotTouch 1
      lappend buffered [$bterm getName]
    }
  }
  puts "routed edits: buffers on [llength $buffered] outputs ($buffered)"

  # core_rst_n held back at its synchronizer and port reset copies, where
  # removal asks for it
  # In shift the tester releases core_rst_n against a core register's clock
  # pin. On route-06 removal failed by 17 ps at a port reset copy and passed
  # by 1 ps at the synchronizer, and a delay cell (about 35 ps at FF) went
  # before each of the six pins. Repair now mends most of that on its own, and
  # on route-09 and route-10 those cells broke the 500 ps bound of the
  # functional mode. So each pin gets as many cells as its shift-mode removal
  # slack on the routed wires (RESET_SLACK, at SS and FF) falls short of the
  # margin, at the cell's delay at FF a cell, and none where it does not.
  set removal [dict create]
  set bound [dict create]
  foreach file [list $::env(RESET_SLACK_shift) $::env(RESET_SLACK_func)] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      lassign [split $line \t] mode corner check pin slack
      set used [expr {($check eq "removal" && $mode eq "shift") || ($check eq "bound" && $mode eq "func")}]
      if {$used && ![string is double -strict $slack]} {
        error "routed edits: no $check slack at $pin ($corner) in $file"
      }
      if {$check eq "removal" && $mode eq "shift"} {
        if {![dict exists $removal $pin] || $slack < [dict get $removal $pin]} {
          dict set removal $pin $slack
        }
      }
      if {$check eq "bound" && $corner eq "ss"} {
        dict set bound $pin $slack
      }
    }
    close $channel
  }
  set delay_cells {}
  foreach pin [edit_pins $::core_reset_targets] {
    set name [get_full_name $pin]
    if {![dict exists $removal $name] || ![dict exists $bound $name]} {
      error "routed edits: $name has no shift removal or functional bound slack"
    }
    set short [expr {$::reset_removal_margin - [dict get $removal $name]}]
    set cells [expr {$short > 0 ? int(ceil($short / $::reset_delay_ff)) : 0}]
    puts [format "routed edits: %s removal %.1f ps, bound %.1f ps at SS, %d delay cells" \
      $name [dict get $removal $name] [dict get $bound $name] $cells]
    for {set i 0} {$i < $cells} {incr i} {
      lappend delay_cells [insert_buffer -buffer_cell $::reset_delay_cell -load_pins [list $pin] \
        -buffer_name core_reset_delay -net_name core_reset_delay]
    }
  }
  if {[llength $delay_cells]} {
    set_dont_touch [lmap inst $delay_cells {$inst getName}]
  }
  puts "routed edits: [llength $delay_cells] delay cells before core reset pins"
}

if {[info exists ::env(FINISH_ECO_TCL)] && $::env(FINISH_ECO_TCL) ne ""} {
  source $::env(FINISH_ECO_TCL)
}

# Notch strips, closed to the router while it finishes
source $flow_dir/notch_strips.tcl
lassign [notch_strips] strips strip_obstructions

# The router goes on from the routed wires and clears what the repair rounds
# left, with the strips closed.
detailed_route -bottom_routing_layer M2 -top_routing_layer $max_signal_layer -or_seed $route_seed \
  -droute_time_limit $finish_time_limit -output_drc $report_dir/6_final_drc.rpt -verbose 1
check_strip_markers $report_dir/6_final_drc.rpt $strips
foreach obstruction $strip_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Fill again, since the slew repair takes the fillers out to move cells
filler_placement $filler_cells
global_connect

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
check_placement -verbose

# Router markers, counted before extraction drops the router's patches
detailed_route -check_only -output_drc $report_dir/6_final_check.rpt

# Reports on extracted wires
# Shorts that the router left stop extraction unless it is told to go on;
# the marker count above is the record of them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
foreach command {{report_worst_slack -max -digits 1} {report_tns -max -digits 1} {report_worst_slack -min -digits 1}
                 {report_tns -min -digits 1}} {
  with_output_to_variable text $command
  puts "final: [string trim $text]"
}
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/6_final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/6_final_hold_$corner.txt
}
report_clock_skew -digits 1 > $report_dir/6_final_skew.txt
set summary [open $report_dir/6_final_summary.txt w]
foreach {kind delay} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 1]
  puts $summary "$kind [lindex [string trim $text] end]"
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.txt
