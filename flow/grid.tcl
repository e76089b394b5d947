# Power grid: M1 rails, M9 and M8 mesh, via stacks to the rails, M5 straps on the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M9 straps, fed from the M9 straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 -offset $strap_offset_m9

# The default via arrays break the cut spacing above M6, so every stack gets a cut pitch
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.114 -max_columns 2

# SRAMs
# A stack from M9 to every M4 stripe of a macro would cut a third of the M6
# tracks over it, and the west slices' outer pairs reach their lanes on M6
# across the inner pairs. The stripes are joined by M5 straps instead, which
# meet narrow M8 straps, which meet the M9 straps above.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width_m5 -pitch $macro_strap_pitch_m5 \
  -offset [expr {$macro_strap_pitch_m5 / 4}]
add_pdn_stripe -grid sram -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 \
  -offset [expr {$strap_pitch_m8 / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# M8 straps
#
# M8 runs along the rails, and the grid generator will not pass a rail's
# stack to M9 through an M8 strap, so a strap made by it cuts off the rails
# beneath. Each strap is drawn afterwards over one rail of its own net and
# only as long as that rail: it meets M9 through the rail's own stacks and
# keeps clear of the other net's stacks, one row away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m1 [[ord::get_db_tech] findLayer M1]
set m8 [[ord::get_db_tech] findLayer M8]
set rows_per_strap [expr {round($strap_pitch_m8 / $row_height)}]
set half_width [expr {round($strap_width_m8 * $dbu / 2)}]
set shortest [expr {round(($strap_pitch_m9 + $strap_width_m9) * $dbu)}]
set first_row [expr {round($core_margin / $row_height)}]

foreach net_name {VSS VDD} offset [list 0 [expr {$rows_per_strap / 2}]] {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set straps 0
  foreach rail $rails {
    lassign $rail left right y
    set row [expr {round(double($y) / $dbu / $row_height) - $first_row - 20 - $offset}]
    if {$row % $rows_per_strap != 0 || $right - $left < $shortest} {
      continue
    }
    odb::dbSBox_create $swire $m8 $left [expr {$y - $half_width}] $right [expr {$y + $half_width}] STRIPE
    incr straps
  }
  puts "grid: $straps M8 straps on $net_name"
}
