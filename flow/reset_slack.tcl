# Slack of the raw core reset at the pins that the finishing stage may delay,
# at SS and FF under one mode's sign-off constraints: the functional bound
# (max) and, in shift, recovery (max) and removal (min)
#
# The finishing stage reads the shift-mode file of the routed database before
# its edits, and puts a delay cell only before a pin whose removal slack calls
# for one. The same script on the finished database shows what the edits left.
#
# Environment: PLATFORM_DIR, RESET_AIM_TCL (optional), RESET_DB, RESET_SPEF (empty: extract here),
# RESET_SDC, RESET_MODE, RESET_THREADS, RESET_REPORT.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set timing_corners {ss ff}
source $flow_dir/corners.tcl
source $flow_dir/edit_targets.tcl
set_thread_count $::env(RESET_THREADS)
read_db $::env(RESET_DB)
# The flow's timing aim, where the tool needs one to read as sign-off does
if {[info exists ::env(RESET_AIM_TCL)] && $::env(RESET_AIM_TCL) ne ""} {
  source $::env(RESET_AIM_TCL)
}

# Sign-off's variant of the constraints, with the tree built
unset -nocomplain ::env(LAYOUT_SHIFT_TIMING)
set ::clock_tree_built 1
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$::env(RESET_SPEF) eq ""} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
} else {
  read_spef $::env(RESET_SPEF)
}
read_sdc $::env(RESET_SDC)

set mode $::env(RESET_MODE)
set report [open $::env(RESET_REPORT) w]
puts $report "# core_rst_n at the reset pins of the finishing edits, $mode mode, sign-off constraints"
puts $report "# mode\tcorner\tcheck\tpin\tslack_ps"
set rows 0
foreach pin [edit_pins $::core_reset_targets] {
  set pin_name [get_full_name $pin]
  foreach corner $timing_corners {
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_ports core_rst_n] -to $pin -path_delay $delay -corner $corner \
        -group_path_count 1]
      if {[llength $paths] == 0} {
        set slack untimed
      } else {
        set slack [format %.1f [get_property [lindex $paths 0] slack]]
      }
      set check [expr {$delay eq "max" ? ($mode eq "func" ? "bound" : "recovery") : "removal"}]
      puts $report "$mode\t$corner\t$check\t$pin_name\t$slack"
      incr rows
    }
  }
}
close $report
puts "reset slack: $rows rows in $::env(RESET_REPORT)"
