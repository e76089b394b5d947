# Power grid: M1 and M2 rails, M8 and M9 mesh, via stacks to the rails, M5 and M8 straps on the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m1 [[ord::get_db_tech] findLayer M1]
set m8 [[ord::get_db_tech] findLayer M8]
set rows_per_strap [expr {round($strap_pitch_m8 / $row_height)}]
set first_row [expr {round($core_margin / $row_height)}]

# Rails and M9 straps, fed from the M9 straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
# M2 rails on the M1 rails, joined along their length. On route-05 the drop
# was highest at clock leaf buffers, whose current ran along 18 nm M1 rails
# between stacks 5.4 um apart.
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 -offset $strap_offset_m9

# The default via arrays break the cut spacing above M6, so every stack gets a cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# SRAMs
# Each macro's M4 stripes are joined by M5 straps, which meet M8 straps on the
# same lines as the M8 straps over the rows, one grid a macro so that its
# stripes land on those lines. The row straps are later drawn across the
# macro, which joins the M9 straps over a macro column to the bumps beside it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set bottom [[$inst getBBox] yMin]
  set row [expr {round(double($bottom) / $dbu / $row_height) - $first_row - 20}]
  set step [expr {$rows_per_strap / 2}]
  set first [expr {($step - ($row % $step)) % $step}]
  set starts_with [expr {(($row + $first) / $step) % 2 == 0 ? "GROUND" : "POWER"}]
  # The rails stop short of the macro by the halo, since a rail's end within
  # 25 nm of the macro's M2 obstruction breaks the end-of-line keep-out
  define_pdn_grid -name sram_$name -macro -instances $name -halo $macro_rail_halo
  add_pdn_stripe -grid sram_$name -layer M5 -width $macro_strap_width_m5 -pitch $macro_strap_pitch_m5 \
    -offset [expr {$macro_strap_pitch_m5 / 4}]
  add_pdn_stripe -grid sram_$name -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 \
    -offset [expr {$first * $row_height}] -starts_with $starts_with -extend_to_boundary
  add_pdn_connect -grid sram_$name -layers {M4 M5}
  add_pdn_connect -grid sram_$name -layers {M5 M8} -cut_pitch 0.114
  add_pdn_connect -grid sram_$name -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# An M9 strap across a macro's edge gets the macro grid's M8 vias on the
# macro side and a rail's stack just beside it on the same line, too close
# for the V8 spacing. The macro grid's vias that hang over the edge go.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M8"} {
        continue
      }
      foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        set overlaps [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
        set inside [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
        if {$overlaps && !$inside} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "grid: $removed M8 to M9 vias over macro edges removed"

# M8 straps
#
# M8 runs along the rails, and the grid generator will not pass a rail's
# stack to M9 through an M8 strap, so a strap made by it cuts off the rails
# beneath. Each strap is drawn afterwards over rails of its own net: it meets
# M9 through the rails' own stacks and keeps clear of the other net's stacks,
# one row away. Where a macro breaks the rows, the strap runs on across it over
# the macro's own M8 stripe on the same line.
set half_width [expr {round($strap_width_m8 * $dbu / 2)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set reach [expr {round(($macro_halo + 0.2) * $dbu)}]

foreach net_name {VSS VDD} offset [list 0 [expr {$rows_per_strap / 2}]] {
  set net [$block findNet $net_name]
  set lines [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {round(double($y) / $dbu / $row_height) - $first_row - 20 - $offset}]
        if {$row % $rows_per_strap == 0} {
          dict lappend lines $y [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set straps 0
  dict for {y spans} $lines {
    # Each end that meets a macro goes on to the macro's far edge
    set ends {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$y <= $my0 || $y >= $my1} {
          continue
        }
        if {$left - $mx1 >= 0 && $left - $mx1 <= $reach} {
          set left $mx0
        }
        if {$mx0 - $right >= 0 && $mx0 - $right <= $reach} {
          set right $mx1
        }
      }
      lappend ends [list $left $right]
    }
    # Pieces that meet or overlap become one strap
    set merged {}
    foreach span [lsort -integer -index 0 $ends] {
      lassign $span left right
      if {[llength $merged] && $left <= [lindex $merged end 1] + $reach} {
        lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
      } else {
        lappend merged [list $left $right]
      }
    }
    foreach span $merged {
      lassign $span left right
      odb::dbSBox_create $swire $m8 $left [expr {$y - $half_width}] $right [expr {$y + $half_width}] STRIPE
      incr straps
    }
  }
  puts "grid: $straps M8 straps on $net_name"
}
