# Slice and early-buffer macros, found by master and instance name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054

# SRAM pins stand 0.288 apart on M4, whose tracks are 0.048 apart. A macro
# whose y is a multiple of 2.16 has every pin on a track and sits on a row.
set macro_step_y 2.16

proc snap_down {value step} {
  expr {$step * floor($value / $step + 1e-6)}
}

proc snap_up {value step} {
  expr {$step * ceil($value / $step - 1e-6)}
}

proc site_x {value direction} {
  global core_margin site_width
  set offset [expr {$value - $core_margin}]
  if {$direction eq "down"} {
    set offset [snap_down $offset $site_width]
  } else {
    set offset [snap_up $offset $site_width]
  }
  format %.3f [expr {$core_margin + $offset}]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Slice macros by slice and bank
set slice_macro [dict create]
set early_macro [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {u_slice_?(\d+)} $name -> slice] || ![regexp {u_bank_?(\d+)} $name -> bank]} {
      error "slice macro $name has no slice or bank in its name"
    }
    dict set slice_macro $slice,$bank $inst
  } elseif {$master eq "fakeram7_64x256"} {
    if {![regexp {u_mem_(lo|hi)} $name -> half]} {
      error "early-buffer macro $name is neither u_mem_lo nor u_mem_hi"
    }
    dict set early_macro $half $inst
  }
}
if {[dict size $slice_macro] != 16 || [dict size $early_macro] != 2} {
  error "expected 16 slice and 2 early-buffer macros, found [dict size $slice_macro] and [dict size $early_macro]"
}

set ram_master [[dict get $slice_macro 0,0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set die_right [expr {$die_side - $core_margin}]
set die_top [expr {$die_side - $core_margin}]

# Banks 0 and 2 are mirrored so that each pair faces its channel
set bank_orient {MY R0 MY R0}

# South row, slice 3 flush with the east edge, placed from east to west
set y [snap_up $core_margin $macro_step_y]
set right $die_right
foreach slice [lreverse $south_slices] {
  foreach bank {3 2 1 0} {
    set x [site_x [expr {$right - $ram_width}] down]
    put_macro [dict get $slice_macro $slice,$bank] $x $y [lindex $bank_orient $bank]
    set right [expr {$x - ($bank % 2 ? $slice_channel : $macro_gap)}]
  }
}

# West stack, slice 0 below slice 1, placed from west to east
set y [snap_up $west_slice_bottom $macro_step_y]
foreach slice $west_slices {
  set left $core_margin
  foreach bank {0 1 2 3} {
    set x [site_x $left up]
    put_macro [dict get $slice_macro $slice,$bank] $x $y [lindex $bank_orient $bank]
    set left [expr {$x + $ram_width + ($bank % 2 ? $macro_gap : $slice_channel)}]
  }
  set y [snap_up [expr {$y + $ram_height}] $macro_step_y]
}

# Early buffer, pins facing the receive strip at the notch
set early_master [[dict get $early_macro hi] getMaster]
set early_width [expr {double([$early_master getWidth]) / $dbu}]
set early_height [expr {double([$early_master getHeight]) / $dbu}]
set notch_x [expr {(1.0 - $notch_width_share) * $die_side}]
set x [site_x [expr {$notch_x - $core_margin - $early_buffer_strip - $early_width}] down]
set y [snap_down [expr {$die_top - $early_height}] $macro_step_y]
put_macro [dict get $early_macro hi] $x $y MY
set y [snap_down [expr {$y - $early_height}] $macro_step_y]
put_macro [dict get $early_macro lo] $x $y MY
