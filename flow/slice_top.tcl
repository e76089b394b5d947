# Slice registers of one Cassino-ARE instance in the top's database: check them
# against the sites of the hand-off, or place them there.
#
# Set before sourcing, as Tcl variables or as SLICE_* environment variables:
#   slice_instance   path of the engine in the top, such as u_port_2/u_are
#   slice_origin     lower left corner of the engine in the top, x y in um
#   slice_orient     N, FS, FN or S (R0, MX, MY, R180)
#   slice_action     check (the default) or place
# Where the top holds the engine as a placed block of that path, its origin and
# orientation are taken from there. slice_sites and slice_tolerance (1 um) may
# be set too.

proc slice_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  set variable [string toupper $name]
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  if {$default eq "required"} {
    error "slice: set $name or $variable"
  }
  return $default
}

# A flat top joins the engine's path and a register's name with '/' or '.'
proc slice_register {block path name} {
  set candidates [list $name]
  if {$path ne ""} {
    set candidates {}
    foreach separator {/ .} {
      lappend candidates $path$separator$name $path$separator[string map {\\ {}} $name]
    }
  }
  foreach candidate $candidates {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# The work runs in one proc, so that the top's session keeps its own variables
proc slice_top {script} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set path [slice_setting slice_instance required]
  set sites_file [slice_setting slice_sites [file join [file dirname $script] slice_sites.txt]]
  set action [slice_setting slice_action check]
  set tolerance [slice_setting slice_tolerance 1.0]
  if {$action ni {check place}} {
    error "slice: slice_action is check or place, not '$action'"
  }

  # Orientations that keep the rows, by both names, and that of a cell by the
  # engine's and its own in the engine
  set names {N R0 FS MX FN MY S R180 R0 R0 MX MX MY MY R180 R180}
  set turns {
    R0   {R0 R0 MX MX MY MY R180 R180}
    MX   {R0 MX MX R0 MY R180 R180 MY}
    MY   {R0 MY MX R180 MY R0 R180 MX}
    R180 {R0 R180 MX MY MY MX R180 R0}
  }

  # Placement of the engine in the top
  set engine [$block findInst $path]
  if {[info exists ::slice_origin] || [info exists ::env(SLICE_ORIGIN)] || $engine eq "NULL"} {
    lassign [slice_setting slice_origin required] origin_x origin_y
    set origin_x [expr {round($origin_x * $dbu)}]
    set origin_y [expr {round($origin_y * $dbu)}]
    set engine_orient [slice_setting slice_orient required]
  } else {
    lassign [$engine getLocation] origin_x origin_y
    set engine_orient [$engine getOrient]
  }
  if {![dict exists $names $engine_orient]} {
    error "slice: orientation $engine_orient turns the rows; only N, FS, FN and S keep them"
  }
  set engine_orient [dict get $names $engine_orient]

  # Sites in the engine's own frame, and its die size
  set die {}
  set sites {}
  set handle [open $sites_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^# die ([0-9.]+) ([0-9.]+)} $line -> width height]} {
      set die [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    } elseif {![string match "#*" $line] && [string trim $line] ne ""} {
      lappend sites $line
    }
  }
  close $handle
  if {![llength $die]} {
    error "slice: $sites_file has no '# die' line with the engine's size"
  }
  lassign $die die_width die_height

  set missing {}
  set far {}
  set worst 0.0
  set count 0
  foreach line $sites {
    if {[llength $line] != 4} {
      error "slice: cannot read '$line' in $sites_file"
    }
    lassign $line name x y orient
    set inst [slice_register $block $path $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {$engine_orient in {MY R180}} {
      set x [expr {$die_width - $x - $width}]
    }
    if {$engine_orient in {MX R180}} {
      set y [expr {$die_height - $y - $height}]
    }
    set x [expr {$origin_x + $x}]
    set y [expr {$origin_y + $y}]
    set cell_orient [dict get $turns $engine_orient [dict get $names $orient]]
    incr count

    if {$action eq "place"} {
      $inst setPlacementStatus PLACED
      $inst setOrient $cell_orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      continue
    }
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {hypot($placed_x - $x, $placed_y - $y) / $dbu}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $tolerance} {
      lappend far [format "%s %.2f um" [$inst getName] $distance]
    }
  }

  set where [expr {$path eq "" ? "the engine" : $path}]
  set at [format "engine at %.3f %.3f %s" [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] \
    $engine_orient]
  if {[llength $missing] == [llength $sites]} {
    error "slice: no slice register of $where in the database, which must hold the engine's cells"
  }
  if {$action eq "place"} {
    puts "slice: $count registers of $where placed FIRM at their sites ($at)"
  } else {
    puts "slice: $count registers of $where checked ($at), worst [format %.3f $worst] um from its site,\
      [llength $far] further than $tolerance um [lrange $far 0 2]"
  }
  if {[llength $missing]} {
    error "slice: [llength $missing] registers of $where not found [lrange $missing 0 2]"
  }
  if {[llength $far]} {
    error "slice: [llength $far] registers of $where off their sites"
  }
}

slice_top [file normalize [info script]]
