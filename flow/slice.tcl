# Slice columns
#
# Every lane and buffer-facing register of a slice gets a site in bit order.
# Registers that face the SRAMs stand in the channel of their bank pair, in
# the row of the macro pin for their bit, so the column wiring never crosses.
# Adder stage registers form one column per stage and lane, in bit order,
# where global placement put the stage. Sites are held FIRM and written out
# for the check on the routed database. Each site keeps room for the widest
# scan flop, so that timing repair can size a register up where it stands.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]
set row_origin [expr {round($core_margin * $dbu)}]
set site_step [expr {round(0.054 * $dbu)}]

# Row pieces by height, and the stretches that fixed cells take
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_of {y} {
  global row_step row_origin
  expr {$row_origin + (($y - $row_origin) / $row_step) * $row_step}
}

# Free site for a cell in one row: scan right or left from x, or both ways
proc free_site {row x width direction} {
  global row_pieces taken site_step
  if {![dict exists $row_pieces $row]} {
    return {}
  }
  set busy [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
  switch $direction {
    right   { set walks {1} }
    left    { set walks {-1} }
    default { set walks {1 -1} }
  }
  for {set distance 0} {$distance < 2000} {incr distance} {
    foreach step $walks {
      set left [expr {$x + $step * $distance * $site_step}]
      set right [expr {$left + $width}]
      foreach piece [dict get $row_pieces $row] {
        lassign $piece low high orient
        set left_site [expr {$low + (($left - $low + $site_step - 1) / $site_step) * $site_step}]
        if {$left_site != $left || $left < $low || $right > $high} {
          continue
        }
        set clear 1
        foreach span $busy {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $left $orient]
        }
      }
    }
  }
  return {}
}

set sites {}
set missed 0
set widest [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_R] getWidth]

proc hold {inst row x direction} {
  global taken sites missed site_step widest
  set width [expr {max([[$inst getMaster] getWidth], $widest)}]
  set x [expr {($x / $site_step) * $site_step}]
  set found {}
  foreach try [list $row [expr {$row + $::row_step}] [expr {$row - $::row_step}]] {
    set found [free_site $try $x $width $direction]
    if {[llength $found]} {
      set row $try
      break
    }
  }
  if {![llength $found]} {
    incr missed
    puts "slice: no site for [$inst getName] near row [expr {double($row) / $::dbu}]"
    return
  }
  lassign $found left orient
  $inst setOrient $orient
  $inst setLocation $left $row
  $inst setPlacementStatus FIRM
  dict lappend taken $row [list $left [expr {$left + $width}]]
  lappend sites [list [$inst getName] $left $row $orient]
}

# Slice macros by slice and bank
set bank_macro [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    regexp {u_slice_?(\d+)} [$inst getName] -> slice
    regexp {u_bank_?(\d+)} [$inst getName] -> bank
    dict set bank_macro $slice,$bank $inst
  }
}

proc pin_row {macro pin} {
  set box [[$macro findITerm $pin] getBBox]
  row_of [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers of the slices by group and bit; synthesis adds a suffix after '$'
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_slice_(\d+)\.(.*)$} $name -> slice rest]} {
    continue
  }
  regsub {\$.*$} $rest {} rest
  if {[regexp {^g_queue\[(\d+)\]\.wq_data_q\[(\d+)\]$} $rest -> entry bit]} {
    dict set registers $slice queue$entry $bit $inst
  } elseif {[regexp {^(rx_delay_q\d+|operand_q|read_data_q|result_q)\[(\d+)\]$} $rest -> group bit]} {
    dict set registers $slice $group $bit $inst
  } elseif {[regexp {^bank_(addr|ce|we)_q\[(\d+)\]$} $rest -> kind bit]} {
    dict set registers $slice bank_$kind $bit $inst
  } elseif {[regexp {u_lane_(\d+)\.stage(\d+)_q\[(\d+)\]$} $rest -> lane stage bit]} {
    dict set registers $slice lane$lane.stage$stage $bit $inst
  }
}

# Data registers by place
# The inner pair's channel (banks 2 and 3) takes the operand, the return
# data, the result and queue entries 0 to 4. The received-data delay and
# queue entries 5 to 7 go in the outer pair's channel, except in the west
# slices. There every wire from the outer channel to the lanes must cross
# three macros on M6, so those registers stand beside the slice on the
# lane side instead, still in the rows of their bits.
foreach slice [lsort [dict keys $registers]] {
  set groups [dict get $registers $slice]
  set delays [lsort -dictionary [lsearch -all -inline [dict keys $groups] rx_delay_q*]]
  set inner [list read operand_q read_data_q write result_q queue0 queue1 queue2 queue3 queue4]
  set outer [list read {*}$delays write queue5 queue6 queue7]

  set macros [lmap bank {0 1 2 3} {dict get $bank_macro $slice,$bank}]
  set inner_start [[[lindex $macros 2] getBBox] xMax]
  set outer_start [[[lindex $macros 0] getBBox] xMax]
  if {$slice in $west_slices} {
    set outer_start [expr {[[[lindex $macros 3] getBBox] xMax] + round($macro_halo * $dbu)}]
  }

  foreach place [list $inner $outer] start [list $inner_start $outer_start] {
    set side read
    foreach group $place {
      if {$group in {read write}} {
        set side $group
        continue
      }
      if {![dict exists $groups $group]} {
        continue
      }
      set pin [expr {$side eq "read" ? "rd_out" : "wd_in"}]
      dict for {bit inst} [dict get $groups $group] {
        hold $inst [pin_row [lindex $macros 3] "$pin\[$bit\]"] $start right
      }
    }
  }

  # Bank commands beside their own macro's pins
  foreach left_bank {0 2} right_bank {1 3} {
    set left_macro [dict get $bank_macro $slice,$left_bank]
    set right_macro [dict get $bank_macro $slice,$right_bank]
    set channel_left [[$left_macro getBBox] xMax]
    set channel_right [[$right_macro getBBox] xMin]
    foreach bank [list $left_bank $right_bank] macro [list $left_macro $right_macro] \
            start [list $channel_left $channel_right] direction {right left} {
      if {$direction eq "left"} {
        set start [expr {$start - 1500}]
      }
      foreach {kind pin} {ce ce_in we we_in} {
        if {[dict exists $groups bank_$kind $bank]} {
          hold [dict get $groups bank_$kind $bank] [pin_row $macro $pin] $start $direction
        }
      }
      if {[dict exists $groups bank_addr]} {
        dict for {bit inst} [dict get $groups bank_addr] {
          if {$bit / 8 == $bank} {
            hold $inst [pin_row $macro "addr_in\[[expr {$bit % 8}]\]"] $start $direction
          }
        }
      }
    }
  }

  # Adder stage columns, centred where global placement put each stage
  foreach group [lsort -dictionary [lsearch -all -inline [dict keys $groups] lane*]] {
    set bits [dict get $groups $group]
    set sum_x 0
    set sum_y 0
    dict for {bit inst} $bits {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [dict size $bits]
    set row [row_of [expr {$sum_y / $count - $count * $row_step / 2}]]
    set x [expr {$sum_x / $count}]
    foreach bit [lsort -integer [dict keys $bits]] {
      hold [dict get $bits $bit] $row $x both
      incr row $row_step
    }
  }
}

set site_file [open $out_dir/slice_sites.txt w]
puts $site_file "# instance x_um y_um orient"
foreach site $sites {
  lassign $site name x y orient
  puts $site_file [format "%s %.3f %.3f %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
close $site_file
puts "slice: [llength $sites] registers held, $missed without a site"
if {$missed > 0} {
  error "$missed slice registers found no site"
}
