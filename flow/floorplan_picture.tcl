# Floorplan picture from the routed DEF: macros, units by instance name and pin edges, no wires

source [file dirname [info script]]/settings.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Wires, grid, fill and taps off. Pins of signal nets are drawn only while
# the signal nets are visible, so the wires are hidden by shape type instead.
foreach {control visible} {
  "Nets/Power" false "Nets/Ground" false
  "Shape Types/Routing/Segments" false "Shape Types/Routing/Vias" false
  "Instances/Physical/Fill cell" false "Instances/Physical/Welltap" false
  "Misc/Instances/Names" false "Misc/Instances/Pins" false
} {
  gui::set_display_controls $control visible $visible
}

# Units by name prefix, one highlight group each. Synthesis flattens the
# design, so only registers and clock gates keep their unit's name and the
# gates between them stay grey. The adder stage registers match both slice
# patterns and show in red, because a higher group is drawn over a lower one.
foreach {group pattern} {
  1 {u_slice_*$_*}
  4 {u_slice_*u_lane*}
  2 u_rx*
  6 {u_early*$_*}
  7 u_tx*
  3 u_dma*
  0 u_seq*
  0 u_scoreboard*
  0 u_bank_sched*
  5 u_regs*
  5 u_cdc*
} {
  set count [select -type Inst -name $pattern -highlight $group]
  if {$count == 0} {
    error "floorplan picture: no instance matches $pattern"
  }
  puts "floorplan picture: $pattern $count instances"
}
gui::clear_selections

# Slice and buffer names on their macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_centre {names} {
  set boxes {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "floorplan picture: no macro $name"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  list [expr {($left + $right) / 2.0 / $::dbu}] [expr {($bottom + $top) / 2.0 / $::dbu}]
}

foreach slice {0 1 2 3} {
  set position [macro_centre [lmap bank {0 1 2 3} {string cat u_slice_$slice.u_bank_$bank.u_macro}]]
  add_label -position $position -anchor center -color #000000 -size 26 "slice $slice"
}
lassign [macro_centre u_early.u_mem_hi.u_macro] x y
add_label -position [list $x [expr {$y + 5}]] -anchor center -color #000000 -size 26 "early"
add_label -position [list $x [expr {$y - 5}]] -anchor center -color #000000 -size 26 "buffer"

# Unit names at the median position of their registers
set units {
  receive   {u_rx*}                                #000000
  send      {u_tx*}                                #ffffff
  sequencer {u_seq* u_scoreboard* u_bank_sched*}   #ffffff
  DMA       {u_dma*}                               #ffffff
  host      {u_regs* u_cdc*}                       #ffffff
}
set spots [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string index $name 0] ne "u"} {
    continue
  }
  foreach {unit patterns color} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        dict lappend spots $unit [list $x $y]
      }
    }
  }
}
foreach {unit patterns color} $units {
  set points [dict get $spots $unit]
  set middle [expr {[llength $points] / 2}]
  set x [lindex [lsort -integer -index 0 $points] $middle 0]
  set y [lindex [lsort -integer -index 1 $points] $middle 1]
  add_label -position [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -anchor center \
    -color $color -size 26 $unit
}

# Legend in the notch, each swatch in the colour its group is drawn with
set x [expr {(1.0 - $notch_width_share) * $die_side + 7.5}]
set y [expr {$die_side - 9.0}]
foreach {color text} {
  #c9f3a6 "SRAM macro"
  #e4e429 "register column at SRAM pins"
  #f73b0a "adder stage register column"
  #29d6e2 "receive port"
  #98569a "early buffer"
  #4e4ecb "send port"
  #d92eda "DMA"
  #30d831 "sequencer, scoreboard"
  #5c9f5e "host registers, crossings"
  #9c9ca2 "other cells"
  #505050 "port register strip"
} {
  add_label -position [list $x $y] -anchor "left center" -color $color -size 26 "\u25a0"
  add_label -position [list [expr {$x + 9.0}] $y] -anchor "left center" -color #e0e0e0 -size 20 $text
  set y [expr {$y - 9.0}]
}

set margin 10.0
set low [expr {-$margin}]
set high [expr {$die_side + $margin}]
save_image -area [list $low $low $high $high] -resolution 0.22 $::env(PICTURE_FILE)
