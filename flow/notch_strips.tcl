# Notch strips as routing obstructions, and the router's markers at them.
# Sourced by the finishing stage, after the settings.
#
# The pins on the notch edges stand notch_pin_inset inside the outline, and
# the hand-off abstract leaves the strip between their ends and the edge open
# on their layers, so that the top's router can reach them. The engine must
# draw nothing there, but routing has no rule for it: on route-28 one M4 wire
# reached 9 nm into the receive strip. Here each strip becomes a routing
# obstruction on the layers of the pins that face it, and the finishing
# router moves any wire that lies in one. The obstruction abuts the end of every
# such pin, which the router marks (a short and a spacing marker at the
# common edge) and cannot change, since both are fixed. Those markers are
# counted apart; any other marker at an obstruction stops the stage. The
# obstructions are taken out again after routing, since the abstract states
# the strips itself, and the router's check after extraction sees neither.
proc notch_strips {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set notch_x [expr {round((1.0 - $::notch_width_share) * $::die_side * $dbu)}]
  set notch_y [expr {round((1.0 - $::notch_height_share) * $::die_side * $dbu)}]
  set side [expr {round($::die_side * $dbu)}]
  set inset [expr {round($::notch_pin_inset * $dbu)}]
  # Key: layer, the axis of the inner edge, its place and span; value: the
  # ports whose pins face it
  set strips [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMax] == $notch_x - $inset && [$box yMin] >= $notch_y} {
          set key [list $layer x [expr {$notch_x - $inset}] $notch_y $side]
        } elseif {[$box yMax] == $notch_y - $inset && [$box xMin] >= $notch_x} {
          set key [list $layer y [expr {$notch_y - $inset}] $notch_x $side]
        } else {
          continue
        }
        dict set strips $key [$bterm getName] 1
      }
    }
  }
  if {[dict size $strips] == 0} {
    error "notch strips: no pins stand inside the notch edges"
  }
  set obstructions {}
  dict for {key ports} $strips {
    lassign $key name axis inner low high
    set layer [[ord::get_db_tech] findLayer $name]
    if {$axis eq "x"} {
      set rect [list $inner $low [expr {$inner + $inset}] $high]
    } else {
      set rect [list $low $inner $high [expr {$inner + $inset}]]
    }
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
    puts [format "notch strips: %s (%.3f, %.3f) to (%.3f, %.3f), %d pins" $name \
      {*}[lmap value $rect {expr {double($value) / $dbu}}] [dict size $ports]]
  }
  return [list $strips $obstructions]
}

# Markers of a router report that name an obstruction: those between a pin
# and the strip that it faces, and the others
proc strip_markers {report strips} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set at_pins 0
  set others {}
  foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {^\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {[string first "obstruction" $sources] < 0} {
      continue
    }
    set place "($x0, $y0)"
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set at_pin 0
    if {[regexp {^net:(\S+) obstruction:\s*$} $sources -> net]} {
      dict for {key ports} $strips {
        lassign $key name axis inner low high
        if {$name ne $layer || ![dict exists $ports $net]} {
          continue
        }
        lassign [expr {$axis eq "x" ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] across0 across1 along0 along1
        if {$across0 >= $inner - 1 && $across1 <= $inner + 1 && $along0 >= $low && $along1 <= $high} {
          set at_pin 1
        }
      }
    }
    if {$at_pin} {
      incr at_pins
    } else {
      lappend others "[string trim $sources] on $layer at $place"
    }
  }
  return [list $at_pins $others]
}

# Stops on any marker at an obstruction other than those at the pins' ends
proc check_strip_markers {report strips} {
  lassign [strip_markers $report $strips] at_pins others
  puts "notch strips: $at_pins router markers between a pin's end and its strip, [llength $others] other markers\
    at the strips [lrange $others 0 4]"
  if {[llength $others]} {
    error "notch strips: the router left [llength $others] markers at the strips"
  }
}
