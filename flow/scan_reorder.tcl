# Scan chains ordered again behind the clock tree
#
# Placement stitched each chain through its region in bands, before any
# clock tree stood. A hop between flops of one leaf of the tree meets hold by
# about 30 ps at FF (the scan flop's clock to QN against its hold time at SI
# and the hold uncertainty), but a hop between leaves whose clocks arrive
# apart may not, and on route-08 2,428 hold cells stood on scan hops. Here each
# chain keeps its flops, its first and last flop and, on the fabric chain,
# the lockup latch and the fabric flops behind it. Its other flops are put in
# order leaf by leaf: the next leaf is the nearest one whose clock comes no
# later than the present leaf's by more than scan_skew_step, else the
# nearest, and within a leaf the nearest flop goes next. The chain file is
# written anew into the stage's folder.
#
# Reads: scan_chains_in (placement's chain file), scan_hop_buffer,
# scan_skew_step, scan_leaf_penalty (um).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc reorder_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc reorder_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Late rising arrival at an instance's clock pin at FF, in ps
proc reorder_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] != 1} {
    error "scan reorder: no clock pin on [$inst getName]"
  }
  with_output_to_variable text {report_arrival -scene ff -digits 3 $pin}
  set lates {}
  foreach {all late} [regexp -all -inline {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    lappend lates $late
  }
  if {![llength $lates]} {
    error "scan reorder: no rising clock arrival at [$inst getName]/CLK: $text"
  }
  tcl::mathfunc::max {*}$lates
}

# Instances by the names of the chain file, which carry no escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

# Chains of the placement
set chains [dict create]
set rows [dict create]
set channel [open $scan_chains_in]
gets $channel header
if {$header ne "chain\torder\tinstance\tclock\tcell"} {
  error "scan reorder: $scan_chains_in has no chain file header"
}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain order name clock cell
  if {![dict exists $by_name $name]} {
    error "scan reorder: $name of chain $chain is not in the design"
  }
  dict lappend chains $chain [list $order $name $clock $cell]
}
close $channel

set hop_master [$db findMaster BUFx4f_ASAP7_75t_R]
set leaf_arrival [dict create]
set moved 0
set removed_buffers 0
set hop_buffers 0
set wire_before 0.0
set wire_after 0.0
set crossings_before 0
set crossings_after 0
set out [open [file join $::env(LAYOUT_DIR) scan_chains.tsv] w]
puts $out "chain\torder\tinstance\tclock\tcell"

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

foreach chain [lsort -integer [dict keys $chains]] {
  set entries [lsort -integer -index 0 [dict get $chains $chain]]
  # The reordered part: after the first flop, up to the last core flop before
  # the lockup latch or the end
  set last [expr {[llength $entries] - 1}]
  set lockup [lsearch -index 1 $entries scan_lockup_*]
  if {$lockup >= 0} {
    set last [expr {$lockup - 1}]
  }
  set middle [lrange $entries 1 $last-1]
  set insts [lmap entry $middle {dict get $by_name [lindex $entry 1]}]
  set first [dict get $by_name [lindex $entries 0 1]]
  set final [dict get $by_name [lindex $entries $last 1]]

  # Leaves, their flops and their clock arrival
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [leaf_of $inst] $inst
  }
  dict for {leaf members} $leaves {
    if {![dict exists $leaf_arrival $leaf]} {
      dict set leaf_arrival $leaf [reorder_arrival [lindex $members 0]]
    }
  }

  # Present wire and leaf changes
  set previous [reorder_point $first]
  set previous_leaf [leaf_of $first]
  foreach inst [concat $insts [list $final]] {
    set point [reorder_point $inst]
    set wire_before [expr {$wire_before + [reorder_distance $previous $point]}]
    if {[leaf_of $inst] ne $previous_leaf} {
      incr crossings_before
    }
    set previous $point
    set previous_leaf [leaf_of $inst]
  }

  # New order: leaf by leaf
  set order {}
  set here [reorder_point $first]
  set here_leaf [leaf_of $first]
  set here_arrival [reorder_arrival $first]
  set left $leaves
  while {[dict size $left]} {
    set best ""
    set best_cost Inf
    dict for {leaf members} $left {
      set near Inf
      foreach inst $members {
        set near [expr {min($near, [reorder_distance $here [reorder_point $inst]])}]
      }
      set cost $near
      if {[dict get $leaf_arrival $leaf] > $here_arrival + $scan_skew_step} {
        set cost [expr {$cost + $scan_leaf_penalty}]
      }
      if {$cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set members [dict get $left $best]
    dict unset left $best
    while {[llength $members]} {
      set pick 0
      set pick_distance Inf
      for {set index 0} {$index < [llength $members]} {incr index} {
        set distance [reorder_distance $here [reorder_point [lindex $members $index]]]
        if {$distance < $pick_distance} {
          set pick $index
          set pick_distance $distance
        }
      }
      set inst [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend order $inst
      set here [reorder_point $inst]
    }
    set here_arrival [dict get $leaf_arrival $best]
  }

  # Rewiring: every scan input of the part and of the final flop is taken off
  # its net, then each is joined to the QN net of the flop before it
  set loose {}
  foreach inst [concat $order [list $final]] {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      lappend loose $net
      $si disconnect
    }
  }
  set previous_inst $first
  set previous [reorder_point $first]
  set previous_leaf [leaf_of $first]
  set position 1
  foreach inst [concat $order [list $final]] {
    set output [$previous_inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_relink_${chain}_$position"]
      $output connect $net
    }
    set point [reorder_point $inst]
    set hop [reorder_distance $previous $point]
    if {$hop > $scan_hop_buffer} {
      set buffer [odb::dbInst_create $block $hop_master "scan_rehop_${chain}_$position"]
      $buffer setLocation [expr {round([lindex $previous 0] * $dbu)}] [expr {round([lindex $previous 1] * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_rehop_${chain}_${position}_y"]
      [$buffer findITerm Y] connect $net
      incr hop_buffers
    }
    [$inst findITerm SI] connect $net
    set wire_after [expr {$wire_after + $hop}]
    if {[leaf_of $inst] ne $previous_leaf} {
      incr crossings_after
    }
    set previous_inst $inst
    set previous $point
    set previous_leaf [leaf_of $inst]
    incr position
  }
  incr moved [llength $order]

  # Buffers left without loads (the old hop buffers, and repair buffers that
  # drove scan inputs alone) go, with their nets, back towards the flops
  while {[llength $loose]} {
    set net [lindex $loose end]
    set loose [lrange $loose 0 end-1]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_buffers
    if {$input ne "NULL"} {
      lappend loose $input
    }
  }

  # Chain file: the fixed ends and the rest as they were
  set names [concat [list [lindex $entries 0 1]] [lmap inst $order {string map {\\ ""} [$inst getName]}] \
    [lmap entry [lrange $entries $last end] {lindex $entry 1}]]
  set details [dict create]
  foreach entry $entries {
    dict set details [lindex $entry 1] [lrange $entry 2 3]
  }
  set index 0
  foreach name $names {
    lassign [dict get $details $name] clock cell
    puts $out "$chain\t$index\t$name\t$clock\t$cell"
    incr index
  }
  if {$index != [llength $entries]} {
    error "scan reorder: chain $chain has $index entries after, [llength $entries] before"
  }
}
close $out

puts [format "scan reorder: %d flops ordered again, leaf changes %d to %d, stitching wire %.0f to %.0f um,\
  %d buffers without loads removed, %d hop buffers" $moved $crossings_before $crossings_after $wire_before \
  $wire_after $removed_buffers $hop_buffers]
