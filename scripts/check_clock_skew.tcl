# Port-register skew by interface and clock-pin slew, for one mode and corner

set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]

# Skew limit: 5% of the clock period or 30 ps, whichever is larger
set skew_share 0.05
set skew_floor 30.0

# Interfaces: ports and the clock of their registers
set interfaces {
  rx     {rx_*}          core_clk
  tx     {tx_*}          core_clk
  load   {dma_ld_*}      core_clk
  store  {dma_st_*}      core_clk
  ahb    {ahb_* irq}     fabric_clk
}

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
set timing_corners [list $corner]
source [file dirname [file normalize [info script]]]/../flow/corners.tcl
read_def $def_file

# Clock slew limits that the SDC sets, caught as it is read
set clock_slew_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  check_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_max_transition {}
rename check_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves the gated registers without a clock in shift mode.
# scan_en reaches only test enables, so it is set free for the arrivals.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set lines {}
set failures 0
proc note {line} {
  lappend ::lines $line
  puts $line
}

# Register clock pins of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Arrival of the rising edge, midway between early and late
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2.0}
}

note "mode $mode, corner $corner, [file tail $def_file]"
note [format "%-7s %-10s %6s %9s %9s %9s %8s  %s" interface clock regs mean_ps low_ps high_ps limit_ps result]

set clock_means [dict create]
foreach {name patterns clock_name} $interfaces {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    error "mode $mode has no clock $clock_name"
  }
  set period [get_property $clock period]
  set limit [expr {max($skew_share * $period, $skew_floor)}]

  if {![dict exists $clock_means $clock_name]} {
    set times [lmap pin [register_clock_pins $clock] {arrival $pin}]
    if {![llength $times]} {
      error "$clock_name reaches no register"
    }
    dict set clock_means $clock_name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set mean [dict get $clock_means $clock_name]

  # Registers captured from the inputs and launching to the outputs
  set ports [get_ports $patterns]
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set cells {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set clock_pins {}
  foreach cell_name [lsort -unique $cells] {
    set cell [get_cells $cell_name]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend clock_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    error "interface $name ($patterns) has no port registers"
  }

  set low {}
  set high {}
  set worst_pin {}
  foreach pin $clock_pins {
    set offset [expr {[arrival $pin] - $mean}]
    if {$low eq {} || $offset < $low} {
      set low $offset
    }
    if {$high eq {} || $offset > $high} {
      set high $offset
    }
    if {$worst_pin eq {} || abs($offset) > abs($worst_offset)} {
      set worst_pin $pin
      set worst_offset $offset
    }
  }
  set result pass
  if {abs($worst_offset) > $limit} {
    set result "FAIL at [get_full_name $worst_pin]"
    incr failures
  }
  note [format "%-7s %-10s %6d %9.1f %9.1f %9.1f %8.1f  %s" $name $clock_name [llength $clock_pins] \
    $mean $low $high $limit $result]
}

# Slew at every clock pin
set worst_slew 0.0
set worst_slew_pin {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "no slew at [get_full_name $pin]"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $pin
  }
}
if {[llength $clock_slew_limits]} {
  set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
  set result pass
  if {$worst_slew > $slew_limit} {
    set result FAIL
    incr failures
  }
  note [format "clock pin slew %.1f ps at %s, limit %.1f ps from the constraints: %s" $worst_slew \
    [get_full_name $worst_slew_pin] $slew_limit $result]
} else {
  note [format "clock pin slew %.1f ps at %s, no limit in the constraints" $worst_slew \
    [get_full_name $worst_slew_pin]]
}

if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
}
if {$failures} {
  puts "clock skew check: $failures failure(s) in mode $mode at $corner"
  exit 1
}
puts "clock skew check: pass in mode $mode at $corner"
