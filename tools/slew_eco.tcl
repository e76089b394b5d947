# laypnr: edits on the routed design. The finishing stage's own edits come
# first; then the drivers of nets over the slew limit are resized, and a
# buffer goes on a wire whose driver is already the largest. follow_edits
# places, routes and extracts each step. repair_design there put 394
# buffers in the crowded slices and lost 80 ps of setup.

proc slew_violators {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Drive strength from a cell name: x2, x4f, xp67, x1p5
proc cell_drive {name} {
  if {[regexp {x(\d+)p(\d+)_} $name -> whole part]} {
    return [expr {$whole + double("0.$part")}]
  }
  if {[regexp {xp(\d+)_} $name -> part]} {
    return [expr {double("0.$part")}]
  }
  if {[regexp {x(\d+)f?_} $name -> whole]} {
    return $whole
  }
  return -1
}

# Same function and Vt, at least twice the drive; hold cells become buffers
proc stronger_cell {master} {
  if {![regexp {^([A-Z0-9]+?)(xp\d+|x\d+p\d+|x\d+f?)_ASAP7_75t_([RLS]+)$} $master -> family size vt]} {
    return ""
  }
  set drive [cell_drive $master]
  if {[regexp {^HB\d$} $family]} {
    set family BUF
    set drive 1
  }
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells ${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}x\\d+f?_ASAP7_75t_$vt\$" $name]} {
      continue
    }
    set candidate [cell_drive $name]
    if {$candidate >= 2 * $drive && $candidate < $best_drive} {
      set best $name
      set best_drive $candidate
    }
  }
  return $best
}

set eco_block [ord::get_db_block]
set eco_route_args [list -bottom_routing_layer M2 -top_routing_layer $::max_signal_layer -or_seed $::route_seed]
set eco_extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$eco_extract_args
follow_edits

# Edits of the finishing stage, placed and routed in place
if {[info procs routed_edits] ne ""} {
  routed_edits
  set result [follow_edits -detailed -route_args $eco_route_args -extract_args $eco_extract_args]
  puts "slew eco: after the edits, setup [format %.1f [dict get $result setup]] ps,\
    hold [format %.1f [dict get $result hold]] ps, router markers [dict get $result violations]"
}

foreach pass {1 2 3} {
  set violators [slew_violators]
  set drivers [dict create]
  foreach pin $violators {
    set pin_object [get_pins $pin]
    if {[get_property $pin_object direction] eq "output"} {
      set driver $pin_object
    } else {
      set driver [get_pins -of_objects [get_nets -of_objects $pin_object] -filter "direction == output"]
    }
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  set strongest {}
  dict for {name _} $drivers {
    set stronger [stronger_cell [[[$eco_block findInst $name] getMaster] getName]]
    if {$stronger ne ""} {
      replace_cell $name $stronger
      incr resized
    } else {
      lappend strongest $name
    }
  }
  puts "slew eco: pass $pass, [llength $violators] pins over the limit, $resized of [dict size $drivers] drivers resized"
  if {$resized == 0} {
    break
  }
  set result [follow_edits -detailed -route_args $eco_route_args -extract_args $eco_extract_args]
  puts "slew eco: after pass $pass, setup [format %.1f [dict get $result setup]] ps,\
    hold [format %.1f [dict get $result hold]] ps, router markers [dict get $result violations]"
}

# Where the driver is the largest of its kind, the wire is what is slow: a
# buffer at the middle of the late loads takes them over
set wire_loads [dict create]
foreach pin [slew_violators] {
  set pin_object [get_pins $pin]
  if {[get_property $pin_object direction] ne "input"} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin_object] -filter "direction == output"]
  if {[llength $driver] == 1 && [get_full_name [get_cells -of_objects $driver]] in $strongest} {
    dict lappend wire_loads [get_full_name [get_nets -of_objects $pin_object]] $pin
  }
}
dict for {net pins} $wire_loads {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$eco_block findITerm $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / [$eco_block getDbUnitsPerMicron] / [llength $pins]}]
    set y [expr {$y + double($pin_y) / [$eco_block getDbUnitsPerMicron] / [llength $pins]}]
  }
  insert_buffer -buffer_cell $::wire_buffer_cell -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name wire_buffer -net_name wire_buffer
}
if {[dict size $wire_loads]} {
  set result [follow_edits -detailed -route_args $eco_route_args -extract_args $eco_extract_args]
  puts "slew eco: buffers on [dict size $wire_loads] wires, [llength [slew_violators]] pins over the limit,\
    setup [format %.1f [dict get $result setup]] ps, hold [format %.1f [dict get $result hold]] ps,\
    router markers [dict get $result violations]"
}
