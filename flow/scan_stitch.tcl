# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set core_clock core_clk
set fabric_clock fabric_clk

# Clock port behind a clock net, through clock gates and buffers
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc scan_box {points} {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach point $points {
    lassign $point x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  list $x0 $y0 $x1 $y1
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Recursive bisection of points {x y inst} into slots {slot size}, across the
# longer side each time. The half that holds the fabric chain's slot goes to
# the side of the fabric flops.
proc scan_split {points slots fabric_slot fabric_point} {
  if {[llength $slots] == 1} {
    return [list [lindex $slots 0 0] $points]
  }
  lassign [scan_box $points] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $slots] / 2}]
  set low [lrange $slots 0 $half-1]
  set high [lrange $slots $half end]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] $axis]
  set fabric_low [expr {[lindex $fabric_point $axis] < $median}]
  set in_low [expr {[lsearch -index 0 $low $fabric_slot] >= 0}]
  set in_high [expr {[lsearch -index 0 $high $fabric_slot] >= 0}]
  if {($in_high && $fabric_low) || ($in_low && !$fabric_low)} {
    lassign [list $high $low] low high
  }
  set count 0
  foreach slot $low {
    incr count [lindex $slot 1]
  }
  concat [scan_split [lrange $sorted 0 $count-1] $low $fabric_slot $fabric_point] \
    [scan_split [lrange $sorted $count end] $high $fabric_slot $fabric_point]
}

# Walk of a region in bands that turn at their ends. Of the four ways to
# start, the one with the shortest hops from entry and to exit is kept.
proc scan_serpentine {points entry exit} {
  lassign [scan_box $points] x0 y0 x1 y1
  set width [expr {max($x1 - $x0, 1.0)}]
  set height [expr {max($y1 - $y0, 1.0)}]
  set band [expr {max(0.27, sqrt(3.0 * $width * $height / [llength $points]))}]
  set best {}
  set best_cost Inf
  foreach from_top {0 1} {
    foreach leftward {0 1} {
      set keyed {}
      foreach point $points {
        lassign $point x y
        set row [expr {int(($from_top ? $y1 - $y : $y - $y0) / $band)}]
        set along [expr {($row + $leftward) % 2 ? -$x : $x}]
        lappend keyed [list $row $along $point]
      }
      set order {}
      foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $item 2]
      }
      set cost 0.0
      if {$entry ne ""} {
        set cost [expr {$cost + [scan_distance $entry [lindex $order 0]]}]
      }
      if {$exit ne ""} {
        set cost [expr {$cost + [scan_distance [lindex $order end] $exit]}]
      }
      if {$cost < $best_cost} {
        set best $order
        set best_cost $cost
      }
    }
  }
  return $best
}

proc scan_first_stage {inst} {
  regexp {\.sync_q\[0\](\[\d+\])?\$} [string map {\\ ""} [$inst getName]]
}

# A synchronizer's first stage never ends a chain: the last flop that is not
# one is moved to the end instead
proc scan_clear_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_first_stage [lindex $order $index 2]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "scan stitch: no flop that may end a chain"
}

proc scan_pin_point {block name dbu} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Scan flops by clock
set clock_roots [dict create]
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  set clock_name [$clock_net getName]
  if {![dict exists $clock_roots $clock_name]} {
    dict set clock_roots $clock_name [scan_clock_root $clock_net]
  }
  set root [dict get $clock_roots $clock_name]
  lassign [$inst getLocation] x y
  set point [list [expr {($x + [$master getWidth] / 2.0) / $dbu}] \
    [expr {($y + [$master getHeight] / 2.0) / $dbu}] $inst $root]
  if {$root eq $core_clock} {
    lappend core_flops $point
  } elseif {$root eq $fabric_clock} {
    lappend fabric_flops $point
  } else {
    error "scan stitch: [$inst getName] is clocked from '$root', neither $core_clock nor $fabric_clock"
  }
}

# Chain ends. scan_in and scan_out are timed at core_clk in the functional
# mode with half the period outside, so every chain starts on a core flop next
# to the scan pins and, but for the fabric one, ends on another. The long hops
# between the pins and a far region are then flop to flop, with a whole period.
set fabric_chain [expr {$chain_count - 1}]
set tail_count [expr {[llength $fabric_flops] > 0 ? $chain_count - 1 : $chain_count}]
set pins_x 0.0
set pins_y 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port {scan_in scan_out} {
    lassign [scan_pin_point $block "$port\[$chain\]" $dbu] x y
    set pins_x [expr {$pins_x + $x / $chain_count / 2}]
    set pins_y [expr {$pins_y + $y / $chain_count / 2}]
  }
}
set by_distance {}
foreach point $core_flops {
  lappend by_distance [list [scan_distance $point [list $pins_x $pins_y]] $point]
}
set heads {}
set tails {}
set taken [dict create]
foreach item [lsort -real -index 0 $by_distance] {
  set point [lindex $item 1]
  if {[llength $tails] < $tail_count && ![scan_first_stage [lindex $point 2]]} {
    lappend tails $point
  } elseif {[llength $heads] < $chain_count} {
    lappend heads $point
  } else {
    break
  }
  dict set taken [lindex $point 2] 1
}
set region_flops {}
foreach point $core_flops {
  if {![dict exists $taken [lindex $point 2]]} {
    lappend region_flops $point
  }
}

# Chain lengths. The fabric_clk flops take the tail of the last chain, so its
# core part is shorter by as many.
set flop_count [expr {[llength $core_flops] + [llength $fabric_flops]}]
set shortest [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
if {[llength $fabric_flops] >= $shortest} {
  error "scan stitch: [llength $fabric_flops] fabric flops do not fit one chain of $shortest"
}
set slots {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$shortest + ($chain < $longer)}]
  if {$chain < $tail_count} {
    incr length -2
  } else {
    incr length -[expr {[llength $fabric_flops] + 1}]
  }
  lappend slots [list $chain $length]
}

# Regions of equal count, the fabric chain's beside the fabric flops
set fabric_x 0.0
set fabric_y 0.0
foreach point $fabric_flops {
  set fabric_x [expr {$fabric_x + [lindex $point 0]}]
  set fabric_y [expr {$fabric_y + [lindex $point 1]}]
}
set fabric_count [expr {max([llength $fabric_flops], 1)}]
set fabric_point [list [expr {$fabric_x / $fabric_count}] [expr {$fabric_y / $fabric_count}]]
set regions [scan_split $region_flops $slots $fabric_chain $fabric_point]

# The old tie cells on scan_out go, with their nets
set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    lappend old_nets $net
  }
}
set ties_removed 0
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  set tie [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL"}]
  if {$tie ne "NULL" && [regexp {^TIE(LO|HI)} [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    incr ties_removed
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitching
set hop_master [$db findMaster BUFx4f_ASAP7_75t_R]
if {$hop_master eq "NULL"} {
  error "scan stitch: no hop buffer master"
}
set hop_buffers 0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} {
  error "scan stitch: no lockup latch cell"
}
set chain_file [file join $::env(LAYOUT_DIR) scan_chains.tsv]
set chain_list [open $chain_file w]
puts $chain_list "chain\torder\tinstance\tclock\tcell"
set wire 0.0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [scan_pin_point $block "scan_in\[$chain\]" $dbu]
  set scan_out [scan_pin_point $block "scan_out\[$chain\]" $dbu]
  set region [dict get $regions $chain]
  set head [lindex $heads $chain]
  if {$chain < $tail_count} {
    set tail [list [lindex $tails $chain]]
    set order [concat [list $head] [scan_serpentine $region $head [lindex $tail 0]]]
  } else {
    set order [concat [list $head] [scan_serpentine $region $head $fabric_point]]
    set tail [scan_clear_end [scan_serpentine $fabric_flops [lrange [lindex $order end] 0 1] $scan_out]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  set position 0
  set lockup ""
  foreach point [concat $order $tail] {
    lassign $point x y inst root
    if {$lockup eq "" && $root eq $fabric_clock} {
      # Lockup latch on the clock of the last core flop. It is open while that
      # clock is low, so the fabric flop still takes the old bit at the edge.
      set last [lindex $order end 2]
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      $lockup setLocation {*}[$last getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$lockup findITerm Q] connect $net
      puts $chain_list "$chain\t$position\tscan_lockup_$chain\t$core_clock\t[$lockup_master getName]"
      incr position
    }
    # Long hop: a buffer beside the driving flop takes the hop's wire off its
    # functional output, which a weak scan flop would otherwise drive too.
    set hop [scan_distance $previous $point]
    if {$hop > $scan_hop_buffer && $position > 0} {
      set buffer [odb::dbInst_create $block $hop_master "scan_hop_${chain}_$position"]
      $buffer setLocation [expr {round([lindex $previous 0] * $dbu)}] [expr {round([lindex $previous 1] * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_hop_${chain}_${position}_y"]
      [$buffer findITerm Y] connect $net
      incr hop_buffers
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $output connect $net
    }
    set wire [expr {$wire + [scan_distance $previous $point]}]
    set previous $point
    puts $chain_list "$chain\t$position\t[string map {\\ ""} [$inst getName]]\t$root\t[[$inst getMaster] getName]"
    incr position
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  set wire [expr {$wire + [scan_distance $previous $scan_out]}]
  lappend lengths [expr {[llength $order] + [llength $tail]}]
}
close $chain_list

# Every scan enable on scan_en
set scan_enable [$block findNet scan_en]
set enables 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq "NULL"} {
      $pin connect $scan_enable
      incr enables
    }
  }
}

puts "scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops\
  ([join $lengths { }]), [llength $fabric_flops] fabric_clk flops on chain $fabric_chain behind scan_lockup_$fabric_chain,\
  [format %.0f $wire] um of stitching wire, $hop_buffers hop buffers, $ties_removed tie cells removed, $enables open scan enables tied"
