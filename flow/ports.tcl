# Port register strips
#
# The registers that face a stream or bus port are fenced into a strip along
# the core edge beside that port's pins, so the wire between pin and register
# stays short and the port budget goes to logic. Each strip runs exactly
# along its pin window, so the load and store strips meet without overlap,
# and is deep enough for its registers at 35% density, leaving room for the
# gates in front of them. Repair buffers join no strip.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set strip_density 0.35
set strip_min_depth 3.0

# name, port patterns, register patterns (after the instance name loses its escapes and '$' suffix)
set strips {
  rx     {rx_*}
         {^u_rx[.](main|skid)_(data|user|valid)_q([[]|$) ^u_rx[.]ready_q$ ^u_rx[.]rx_limit_(tag|round)[[]
          ^g_port_reset[[]0[]][.]}
  tx     {tx_*}
         {^u_tx[.]port_(data|user|dest|valid)_q([[]|$) ^g_port_reset[[]1[]][.]}
  load   {dma_ld_*}
         {^u_dma[.]load_(data|valid|ready_q|error)([[]|$) ^u_dma[.]load_count_q[[]
          ^g_port_reset[[]2[]][.]}
  store  {dma_st_*}
         {^u_dma[.]port_(data|valid|last)_q([[]|$) ^g_port_reset[[]3[]][.]}
  ahb    {ahb_* irq}
         {^u_regs[.](hrdata|hreadyout|hresp|irq)_q([[]|$)}
}

# Pin window of a port group: edge, then the low and high ends along it
proc pin_window {patterns} {
  global block core_box
  set low {}
  set high {}
  set edge {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core_box xMin]} {
      set edge west
    } elseif {$y < [$core_box yMin]} {
      set edge south
    } elseif {$y > [$core_box yMax] || $x > [$core_box xMax]} {
      error "ports $patterns lie outside the notch edges"
    } else {
      # Notch edges: a receive pin stands further above the inner corner than right of it
      set edge [expr {$x - $::notch_corner_x < $y - $::notch_corner_y ? "east" : "north"}]
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    if {$low eq {} || $along < $low} {
      set low $along
    }
    if {$high eq {} || $along > $high} {
      set high $along
    }
  }
  return [list $edge $low $high]
}

set notch_corner_x [expr {round(((1.0 - $notch_width_share) * $die_side - $core_margin) * $dbu)}]
set notch_corner_y [expr {round(((1.0 - $notch_height_share) * $die_side - $core_margin) * $dbu)}]

# Registers of each strip
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  foreach {strip ports registers} $strips {
    foreach pattern $registers {
      if {[regexp $pattern $name]} {
        dict lappend members $strip $inst
        break
      }
    }
  }
}

foreach {strip ports registers} $strips {
  if {![dict exists $members $strip]} {
    error "port strip $strip: no registers match $registers"
  }
  set insts [dict get $members $strip]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  lassign [pin_window $ports] edge low high
  set length [expr {double($high - $low) / $dbu}]
  set depth [expr {max($strip_min_depth, $area / $strip_density / $length)}]
  set depth_dbu [expr {round($depth * $dbu)}]

  switch $edge {
    west  { set box [list [$core_box xMin] $low [expr {[$core_box xMin] + $depth_dbu}] $high] }
    south { set box [list $low [$core_box yMin] $high [expr {[$core_box yMin] + $depth_dbu}]] }
    east  { set box [list [expr {$notch_corner_x - $depth_dbu}] $low $notch_corner_x $high] }
    north { set box [list $low [expr {$notch_corner_y - $depth_dbu}] $high $notch_corner_y] }
  }

  set region [odb::dbRegion_create $block port_$strip]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region port_$strip]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "ports: %-5s %4d registers, %s edge, %.1f x %.1f um at (%.1f, %.1f)" $strip [llength $insts] \
    $edge $length $depth [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 1]) / $dbu}]]
}
