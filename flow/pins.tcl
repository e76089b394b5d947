# Pins by edge and layer in bit order, and the pin order for the transport side

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set notch_x [expr {(1.0 - $notch_width_share) * $die_side}]
set notch_y [expr {(1.0 - $notch_height_share) * $die_side}]

# Ports of a group: the named ports first, then the other buses of the prefix by name, each bit by bit from 0
proc group_ports {prefix first} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $prefix [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set base_order $first
  foreach name [lsort $names] {
    regsub {\[\d+\]$} $name {} base
    if {[lsearch -exact $base_order $base] < 0} {
      lappend base_order $base
    }
  }
  set ordered {}
  foreach base $base_order {
    set bits {}
    foreach name $names {
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^[regsub -all {\[|\]} $base {\\&}]\\\[(\\d+)\\\]\$" $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# Track positions of a layer across the edge direction
proc layer_tracks {layer_name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {$axis eq "x"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Slots along an edge: for each layer, one track in every pitch from the window start
proc edge_slots {layers low high} {
  set slots {}
  foreach {layer pitch axis} $layers {
    set step [expr {round($pitch * $::dbu)}]
    set first ""
    foreach track [layer_tracks $layer $axis] {
      if {$track >= $low} {
        set first $track
        break
      }
    }
    for {set position $first} {$position <= $high} {incr position $step} {
      lappend slots [list $position $layer]
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Place a group on an edge in order from the window start, centred in the window unless told to start at its low end
set pin_order {}
proc place_group {edge ports layers low high {align centre}} {
  global pin_length dbu pin_order
  set low_dbu [expr {round($low * $dbu)}]
  set high_dbu [expr {round($high * $dbu)}]
  set slots [edge_slots $layers $low_dbu $high_dbu]
  set count [llength $ports]
  if {$count > [llength $slots]} {
    error "$edge edge: $count pins need more than [llength $slots] slots"
  }
  set span [expr {[lindex $slots [expr {$count - 1}] 0] - [lindex $slots 0 0]}]
  set step [expr {round(0.576 * $dbu)}]
  set shift [expr {(($high_dbu - $low_dbu - $span) / 2 / $step) * $step}]
  if {$align eq "start"} {
    set shift 0
  }
  set slots [edge_slots $layers [expr {$low_dbu + $shift}] $high_dbu]

  foreach port $ports slot [lrange $slots 0 [expr {$count - 1}]] {
    lassign $slot position layer
    set along [expr {double($position) / $dbu}]
    set width [expr {double([[$::tech findLayer $layer] getWidth]) / $dbu}]
    set half [expr {$pin_length / 2.0}]
    switch $edge {
      west  { set location [list $half $along];                         set size [list $pin_length $width] }
      rx    { set location [list [expr {$::notch_x - $::notch_pin_inset - $half}] $along];    set size [list $pin_length $width] }
      south { set location [list $along $half];                         set size [list $width $pin_length] }
      tx    { set location [list $along [expr {$::notch_y - $::notch_pin_inset - $half}]];    set size [list $width $pin_length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    lappend pin_order [list $edge $layer {*}$location $port]
  }
}

set clear $pin_corner_clear
set horizontal_pair [list M4 $pin_pitch y M6 $pin_pitch y]
set vertical_pair [list M5 $pin_pitch x M7 $pin_pitch x]

# Receive stream on the notch's east-facing edge, from its inner corner up
place_group rx [group_ports rx_* {rx_tvalid rx_tready rx_tuser rx_limit_tag rx_limit_round}] \
  $horizontal_pair [expr {$notch_y + $clear}] [expr {$die_side - $clear}] start

# Send stream on the notch's north-facing edge, from its inner corner east
place_group tx [group_ports tx_* {tx_tvalid tx_tready tx_tuser tx_tdest}] \
  $vertical_pair [expr {$notch_x + $clear}] [expr {$die_side - $clear}] start

# DMA load and store on the south edge, west of the slice row
place_group south [group_ports dma_* {dma_ld_tvalid dma_ld_tready dma_ld_tlast dma_ld_tdata
                                       dma_st_tvalid dma_st_tready dma_st_tlast dma_st_tdata}] \
  [list M3 $pin_pitch_m3 x {*}$vertical_pair] {*}$south_pin_window

# Registers, clocks, resets, interrupt and test on the west edge, below the slice stack
set west_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx|tx|dma)_} [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend west_ports [$bterm getName]
  }
}
set west_first {core_clk core_rst_n fabric_clk fabric_rst_n ahb_hsel ahb_htrans ahb_hwrite ahb_hsize
                ahb_hburst ahb_hprot ahb_hready ahb_hreadyout ahb_hresp ahb_haddr ahb_hwdata ahb_hrdata
                irq scan_en test_mode scan_in scan_out}
set west_group {}
foreach port [group_ports * $west_first] {
  if {[lsearch -exact $west_ports $port] >= 0} {
    lappend west_group $port
  }
}
place_group west $west_group $horizontal_pair {*}$west_pin_window

# Pin order
set order_file [open $out_dir/pin_order.txt w]
puts $order_file "# edge layer x_um y_um port"
foreach entry $pin_order {
  lassign $entry edge layer x y port
  puts $order_file [format "%-5s %-2s %9.3f %9.3f %s" $edge $layer $x $y $port]
}
close $order_file
