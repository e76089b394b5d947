# Hold cells of a routed layout by path class, with their hold slack on the
# extracted wires at one corner and in one mode
#
# A hold cell is an instance of a delay cell (HB*) named hold<N>, as hold
# repair names them. For each, the paths through it are followed forward
# through buffers, inverters and delay cells to the pins that they end on,
# and back to the pin that drives them. The class comes from those ends:
#   scan hop      ends on a scan input (SI) of a flop
#   SRAM input    ends on an SRAM pin
#   crossing      starts at a flop of one clock and ends at a flop of the other
#   input port    starts at an input port
#   output port   ends at an output port
#   reset         ends on a flop's reset pin
#   functional    any other path between registers
# Each row gives the worst hold slack through the cell's output (the path
# slack, the same at each pin of the path) and the cell's own delay, the
# difference of the earliest arrivals at its output and input.
#
# Environment: PLATFORM_DIR, CHECK_AIM_TCL (optional), CHECK_DB, CHECK_SPEF, CHECK_SDC, CHECK_MODE,
# CHECK_CORNER, CHECK_THREADS, CHECK_REPORT.

set platform $::env(PLATFORM_DIR)
set timing_corners [list $::env(CHECK_CORNER)]
source [file dirname [file normalize [info script]]]/../flow/corners.tcl
set_thread_count $::env(CHECK_THREADS)
read_db $::env(CHECK_DB)
# The flow's timing aim, where the tool needs one to read as sign-off does
if {[info exists ::env(CHECK_AIM_TCL)] && $::env(CHECK_AIM_TCL) ne ""} {
  source $::env(CHECK_AIM_TCL)
}

# Sign-off's variant of the constraints, with the tree built
unset -nocomplain ::env(LAYOUT_SHIFT_TIMING)
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# Pins where the paths through a net end, past repeaters
proc path_ends {net depth} {
  set ends {}
  if {$depth > 40} {
    return [list "deep"]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend ends {*}[path_ends [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $ends
}

# The pin that drives a net, past repeaters
proc path_start {net depth} {
  if {$depth > 40} {
    return "deep"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          return [path_start [$in getNet] [expr {$depth + 1}]]
        }
      }
    }
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return "none"
}

# Clock of a flop, from its clock pin
proc flop_clock {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set pin [get_pins -quiet "$inst_name/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        return [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
      }
    }
  }
  return ""
}

proc min_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set best ""
  foreach {all early} [regexp -all -inline {[rf] ([-0-9.]+):[-0-9.]+} $text] {
    if {$best eq "" || $early < $best} {
      set best $early
    }
  }
  return $best
}

proc class_of {start ends} {
  set end_pins [lmap end $ends {lindex [split $end /] end}]
  if {"SI" in $end_pins} {
    return "scan hop"
  }
  foreach end $ends {
    if {[string match port:* $end]} {
      return "output port"
    }
    set inst [$::block findInst [file dirname $end]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      return "SRAM input"
    }
  }
  if {[string match port:* $start]} {
    return "input port"
  }
  if {[lsearch -regexp $end_pins {^(RESETN|SETN)$}] >= 0} {
    return "reset"
  }
  set start_clock [flop_clock [file dirname $start]]
  foreach end $ends {
    set end_clock [flop_clock [file dirname $end]]
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
      return "crossing"
    }
  }
  return "functional"
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER)"
puts $report "# instance\tmaster\tclass\tslack_ps\tdelay_ps\tstart\tends"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^hold\d+$} $name] || ![string match HB* $master]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set ends [lsort -unique [path_ends $out_net 0]]
  set start [path_start $in_net 0]
  set class [class_of $start $ends]
  set out_pin [get_pins $name/Y]
  set slack [get_property $out_pin slack_min]
  set slack_text [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "untimed"}]
  set arrival_in [min_arrival [get_pins $name/A]]
  set arrival_out [min_arrival $out_pin]
  set delay_text [expr {$arrival_in ne "" && $arrival_out ne "" ? [format %.1f [expr {$arrival_out - $arrival_in}]] : "n/a"}]
  set shown_ends [lrange $ends 0 2]
  if {[llength $ends] > 3} {
    lappend shown_ends "+[expr {[llength $ends] - 3}]"
  }
  puts $report "$name\t$master\t$class\t$slack_text\t$delay_text\t$start\t[join $shown_ends { }]"
  incr count
}
close $report
puts "hold cells: $count written to $::env(CHECK_REPORT)"
