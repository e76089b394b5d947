# Routing probe of the abstract in a small top: one engine at ORIENT, its lower-left
# corner at (20.16 um + CORNER_X nm, 20.16 um + CORNER_Y nm), and a top pin for each
# signal pin on the die edge that the pin faces, on the nearest track of its layer.
# Run with PLATFORM_DIR, ABSTRACT, ORIENT (R0, MY, MX, R180), CORNER_X, CORNER_Y and
# PROBE_REPORT, the router's marker report. make handoff runs it in R0 (N).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ABSTRACT)
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip top]
$block setDefUnits 1000
set master [$db findMaster cassino_are]
set inst [odb::dbInst_create $block $master u_are]
set x [expr {20160 + $::env(CORNER_X)}]
set y [expr {20160 + $::env(CORNER_Y)}]
$inst setOrient $::env(ORIENT)
$inst setLocation $x $y
$inst setPlacementStatus FIRM
set count 0
set nets {}
foreach mterm [$master getMTerms] {
  set sig [$mterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} continue
  set name [$mterm getName]
  set net [odb::dbNet_create $block "n_$count"]
  [$inst findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net "p_$count"]
  $bterm setIoType [$mterm getIoType]
  lappend nets [list $bterm [$inst findITerm $name] $mterm]
  incr count
}
puts "nets $count"
initialize_floorplan -die_area "0 0 340 340" -core_area "1 1 339 339" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts "placed [$inst getOrient] at [$inst getLocation]"
set_thread_count 2
# Each top pin stands on the die edge that the engine pin faces, on the
# nearest track of the same layer
set die_w 340000
set die_h 340000
set flipx [expr {$::env(ORIENT) in {MY R180}}]
set flipy [expr {$::env(ORIENT) in {MX R180}}]
proc nearest {value start step} {
  return [expr {$start + round(double($value - $start) / $step) * $step}]
}
set tracks [dict create]
foreach grid [$block getTrackGrids] {
  set lname [[$grid getTechLayer] getName]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] > 1} { dict set tracks $lname X [list [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}]] }
  if {[llength $ys] > 1} { dict set tracks $lname Y [list [lindex $ys 0] [expr {[lindex $ys 1] - [lindex $ys 0]}]] }
}
foreach item $nets {
  lassign $item bterm iterm mterm
  set mpin [lindex [$mterm getMPins] 0]
  set geom [lindex [$mpin getGeometry] 0]
  set layer [$geom getTechLayer]
  set lname [$layer getName]
  set mx0 [$geom xMin]; set my0 [$geom yMin]; set mx1 [$geom xMax]; set my1 [$geom yMax]
  if {$mx0 == 0} { set face W } elseif {$my0 == 0} { set face S } elseif {$mx1 - $mx0 > $my1 - $my0} { set face E } else { set face N }
  if {$flipx && $face eq "W"} { set face E } elseif {$flipx && $face eq "E"} { set face W }
  if {$flipy && $face eq "S"} { set face N } elseif {$flipy && $face eq "N"} { set face S }
  set box [$iterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set thick [expr {min($mx1 - $mx0, $my1 - $my0)}]
  set bpin [odb::dbBPin_create $bterm]
  if {$face in {W E}} {
    lassign [dict get $tracks $lname Y] start step
    set ty [nearest $cy $start $step]
    set y0 [expr {$ty - $thick / 2}]
    if {$face eq "W"} { odb::dbBox_create $bpin $layer 0 $y0 384 [expr {$y0 + $thick}] } else { odb::dbBox_create $bpin $layer [expr {$die_w - 384}] $y0 $die_w [expr {$y0 + $thick}] }
  } else {
    lassign [dict get $tracks $lname X] start step
    set tx [nearest $cx $start $step]
    set x0 [expr {$tx - $thick / 2}]
    if {$face eq "S"} { odb::dbBox_create $bpin $layer $x0 0 [expr {$x0 + $thick}] 384 } else { odb::dbBox_create $bpin $layer $x0 [expr {$die_h - 384}] [expr {$x0 + $thick}] $die_h }
  }
  $bpin setPlacementStatus FIRM
}
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
global_route -congestion_iterations 30 -allow_congestion
detailed_route -output_drc $::env(PROBE_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "top routing probe: $::env(ORIENT), [llength [[ord::get_db_block] getNets]] nets routed, markers in $::env(PROBE_REPORT)"
