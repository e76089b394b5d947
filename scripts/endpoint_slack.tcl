# Worst slack at every endpoint of a port path of the routed block at one
# corner, under one set of constraints: each output, and each register pin
# that a path from an input (clock ports left out) ends on, for setup and hold.
# Two runs, one on the committed constraints and one on the standalone ones
# of the hand-off, are compared by check_standalone_sdc.py.

set platform $::env(PLATFORM_DIR)
set timing_corners [list $::env(CHECK_CORNER)]
source [file dirname [file normalize [info script]]]/../flow/corners.tcl
set_thread_count $::env(CHECK_THREADS)
read_db $::env(CHECK_DB)

# The committed constraints propagate the clocks once the tree is built. The
# standalone ones must say so themselves: nothing here propagates them.
unset -nocomplain ::env(LAYOUT_SHIFT_TIMING)
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [get_ports -filter "direction == output" *]

set report [open $::env(CHECK_REPORT) w]
puts $report "# side\tcheck\tendpoint\tslack_ps\tcapture_clock"
set propagated {}
foreach clock [all_clocks] {
  lappend propagated "[get_full_name $clock]=[get_property $clock is_propagated]"
}
puts $report "# clocks propagated: [join $propagated { }]"

proc write_ends {report side check ends} {
  set count 0
  foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if {$slack eq "" || [string is alpha $slack]} {
      error "endpoint slack: no slack at [get_full_name $pin]"
    }
    set clock [get_property $end endpoint_clock]
    set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    puts $report [join [list $side $check [get_full_name $pin] [format %.3f $slack] $group] \t]
    incr count
  }
  return $count
}

foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  set from_inputs [write_ends $report input $check $ends]
  set ends [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  set to_outputs [write_ends $report output $check $ends]
  puts "endpoint slack: $check, $from_inputs path ends from inputs, $to_outputs at outputs"
}
close $report
puts "endpoint slack: $::env(CHECK_REPORT) at [string toupper $::env(CHECK_CORNER)] from $::env(CHECK_SDC)"
