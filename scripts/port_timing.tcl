# Port timing of the routed block at one corner, in the terms of a timing model

set platform $::env(PLATFORM_DIR)
set timing_corners [list $::env(CHECK_CORNER)]
source [file dirname [file normalize [info script]]]/../flow/corners.tcl
set_thread_count $::env(CHECK_THREADS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Sign-off variant of the constraints, without driving cells, as the model reads them
unset -nocomplain ::env(LAYOUT_SHIFT_TIMING)
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# A model's tables start at zero slew on every input, the clock ports too
set_input_transition 0 [all_inputs]

set report [open $::env(CHECK_REPORT) w]
puts $report "# record\tport\tfields"

# Clock ports, and the clock of every input delay as the session holds it
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_full_name $clock]
  }
}
set written [file rootname $::env(CHECK_REPORT)].sdc
write_sdc -digits 4 $written
set handle [open $written]
regsub -all {\\\n\s*} [read $handle] " " sdc_text
close $handle
set input_clocks [dict create]
set output_clocks [dict create]
foreach line [split $sdc_text \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> direction clock]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      set clocks [set ${direction}_clocks]
      if {![dict exists $clocks $port] || $clock ni [dict get $clocks $port]} {
        dict lappend ${direction}_clocks $port $clock
      }
    }
  }
}

set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  puts $report "port\t$name\t$direction"
  if {$direction eq "input" && ![dict exists $clock_ports $name]} {
    lappend inputs $name
  } elseif {$direction eq "output"} {
    lappend outputs $name
  }
}

# Worst path of each path group in a report: group, capture clock and its
# edge, check, arrival, required, edge time, uncertainty and exception
proc path_fields {text} {
  set found {}
  foreach path [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
    if {![regexp {Path Group: ([^\n]+)} $path -> group]
        || ![regexp {Endpoint: \S+\s+\(([^)]*)\)} $path -> ending]
        || ![regexp {([-0-9.]+)\s+data arrival time} $path -> arrival]
        || ![regexp {([-0-9.]+)\s+data required time} $path -> required]} {
      error "port timing: cannot read the path\n$path"
    }
    set capture [lindex $ending end]
    set check [expr {[string match *recovery* $ending] ? "recovery" :
                     [string match *removal* $ending] ? "removal" : "clocked"}]
    set tail [string range $path [string first "data arrival time" $path] end]
    set edge_time ""
    set clock_edge ""
    regexp {\n\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $tail -> edge_time clock_edge
    set uncertainty 0
    regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $tail -> uncertainty
    set exception [expr {[regexp {\s(max_delay|min_delay)\s*\n} $tail -> kind] ? $kind : "-"}]
    lappend found [list [string trim $group] $capture $clock_edge $check $arrival $required $edge_time $uncertainty $exception]
  }
  return $found
}

# Inputs against their own clock at the clock port, as the model counts them.
# Every change of a delay retimes the design, so they change all at once.
set by_clock [dict create]
set timed {}
foreach name $inputs {
  if {[dict exists $input_clocks $name]} {
    lappend timed $name
    foreach clock [dict get $input_clocks $name] {
      dict lappend by_clock $clock $name
    }
  }
}
dict for {clock names} $by_clock {
  set_input_delay 0 -clock $clock [get_ports $names]
}
# Paths from inputs to outputs belong to the combinational arcs below. With
# the output delays gone, they stay out of the setup and hold of the inputs.
set by_clock_out [dict create]
dict for {name clocks} $output_clocks {
  foreach clock $clocks {
    dict lappend by_clock_out $clock $name
  }
}
dict for {clock names} $by_clock_out {
  unset_output_delay -clock $clock [get_ports $names]
}
foreach name $timed {
  set port [get_ports $name]
  foreach edge {rise fall} {
    foreach delay {max min} {
      with_output_to_variable text {
        report_checks -${edge}_from $port -path_delay $delay -format full -digits 4 -group_path_count 1 \
          -endpoint_path_count 1
      }
      foreach fields [path_fields $text] {
        puts $report [join [list input $name $edge $delay {*}$fields] \t]
      }
    }
  }
}

# Outputs by the clock that launches them. Inputs move to a clock of their
# own, so that paths from them show apart from those of the registers.
create_clock -name port_check_input -period 100000
dict for {clock names} $by_clock {
  unset_input_delay -clock $clock [get_ports $names]
}
set_input_delay 0 -clock port_check_input [get_ports $timed]

# A model's delay arcs leave the derate to the top
unset_timing_derate

# Capacitance of a port's net. A net whose pins differ in rise and fall
# capacitance reports a range (low-high); the model's tables are read at its
# middle.
proc net_load {net name} {
  with_output_to_variable text {report_net -digits 4 [$net getName]}
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "port timing: no load for $name\n$text"
  }
  if {$high eq ""} {
    return $low
  }
  format %.4f [expr {($low + $high) / 2.0}]
}

set combinational {}
foreach name $outputs {
  set net [[$block findBTerm $name] getNet]
  set load [net_load $net $name]
  with_output_to_variable text {report_arrival -digits 4 [get_ports $name]}
  foreach {match clock clock_edge rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {$clock eq "port_check_input"} {
      lappend combinational $name
      continue
    }
    set clock_edge [expr {$clock_edge eq "^" ? "rise" : "fall"}]
    puts $report [join [list output $name $clock $clock_edge $load $rise_early $rise_late $fall_early $fall_late] \t]
  }
}

# Input to output, for the outputs that inputs reach without a register
foreach name $combinational {
  set net [[$block findBTerm $name] getNet]
  set load [net_load $net $name]
  set sources {}
  foreach start [get_fanin -to [get_ports $name] -startpoints_only] {
    if {[get_full_name $start] in $timed} {
      lappend sources [get_full_name $start]
    }
  }
  if {![llength $sources]} {
    error "port timing: inputs reach $name, but none is among its startpoints"
  }
  foreach input $sources {
    foreach edge {rise fall} {
      set times {}
      foreach delay {min max} {
        with_output_to_variable text {
          report_checks -from [get_ports $input] -${edge}_to [get_ports $name] -path_delay $delay \
            -unconstrained -format full -digits 4
        }
        if {[regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
          lappend times $arrival
        }
      }
      if {[llength $times] == 2} {
        puts $report [join [list combinational $name $input $edge $load {*}$times] \t]
      }
    }
  }
}

# Clock latency at the registers, the tree paths of a model. Both modes keep
# the default waveform, so the clock falls at half the period.
foreach {name clock_name} $clock_ports {
  set clock [get_clocks $clock_name]
  set fall_edge [expr {[get_property $clock period] / 2.0}]
  set limits [dict create rise {Inf -Inf} fall {Inf -Inf}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    foreach {edge pattern offset} [list rise "\\($clock_name \\^\\) r (\\S+):(\\S+)" 0 \
                                        fall "\\($clock_name v\\) r \\S+ f (\\S+):(\\S+)" $fall_edge] {
      if {[regexp $pattern $text -> early late] && $early ne "---"} {
        lassign [dict get $limits $edge] low high
        dict set limits $edge [list [expr {min($low, $early - $offset)}] [expr {max($high, $late - $offset)}]]
      }
    }
  }
  dict for {edge range} $limits {
    puts $report [join [list clock $name $clock_name $edge {*}$range] \t]
  }
}

close $report
puts "port timing: [llength $inputs] inputs, [llength $outputs] outputs, [llength $combinational] reached\
  from inputs, [dict size $clock_ports] clock ports"
