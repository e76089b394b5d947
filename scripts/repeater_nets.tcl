# Nets that carry repeaters, by the unit that drives them and by span
#
# Every buffer and inverter that the layout added (names of the repair steps:
# load_slew, wire, max_cap, rebuffer, split) is followed back through other
# added repeaters to the cell or port that drives the tree of wires. Each such
# root net is reported once: its driver, the units it reaches, the span of
# its loads (half perimeter of their box, in um), its loads and repeaters.
#
# Environment: CHECK_DB, CHECK_REPORT.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added {^(load_slew|wire|max_cap|rebuffer|split)\d+$}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] < 2} {
    return "top"
  }
  set unit [lindex $parts 0]
  if {[regexp {^(u_slice_\d|g_\w+|u_\w+)} $unit]} {
    return [regsub {\[\d+\]$} $unit {}]
  }
  return $unit
}

# Root net of a repeater: up through added repeaters to the first other driver
proc root_net {inst} {
  global added
  set depth 0
  while {$depth < 100} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set driver [driver_of $input]
    if {$driver eq "" || ![regexp $added [[$driver getInst] getName]]} {
      return $input
    }
    set inst [$driver getInst]
    incr depth
  }
  return ""
}

# Loads below a root net, through added repeaters: count, box, units
proc loads_below {net} {
  global added
  set loads {}
  set repeaters 0
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list "port" [lindex [$bterm getFirstPinLocation] 1] [lindex [$bterm getFirstPinLocation] 2]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $added [$inst getName]]} {
        incr repeaters
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend stack [$out getNet]
          }
        }
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list [unit_of [$inst getName]] $x $y]
    }
  }
  list $loads $repeaters
}

set roots [dict create]
foreach inst [$block getInsts] {
  if {![regexp $added [$inst getName]]} {
    continue
  }
  set net [root_net $inst]
  if {$net ne ""} {
    dict set roots [$net getName] $net
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# root_net\tdriver_unit\tload_units\tspan_um\tloads\trepeaters\tdriver"
dict for {name net} $roots {
  set driver [driver_of $net]
  if {$driver eq ""} {
    set driver_name "port:[[lindex [$net getBTerms] 0] getName]"
    set driver_unit "port"
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found dx dy
  } else {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set driver_unit [unit_of [[$driver getInst] getName]]
    lassign [$driver getAvgXY] found dx dy
  }
  lassign [loads_below $net] loads repeaters
  set xs [list $dx]
  set ys [list $dy]
  set units [dict create]
  foreach load $loads {
    lassign $load unit x y
    lappend xs $x
    lappend ys $y
    dict incr units $unit
  }
  set span [expr {(double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]
  puts $report [format "%s\t%s\t%s\t%.1f\t%d\t%d\t%s" $name $driver_unit [join [lsort [dict keys $units]] ,] \
    $span [llength $loads] $repeaters $driver_name]
}
close $report
puts "repeater nets: [dict size $roots] root nets in $::env(CHECK_REPORT)"
