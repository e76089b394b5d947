# Placement report: slack by path class, area, cell count and a congestion estimate

set report_dir $out_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

# Path classes
set srams [get_cells -filter "ref_name =~ fakeram*" *]
group_path -name reset -from [get_ports {core_rst_n fabric_rst_n}]
group_path -name sram_read -from $srams
group_path -name sram_write -to $srams
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $report_dir/3_place_paths.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 \
  > $report_dir/3_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_place_electrical.txt

# Cells, without taps and macros
set cells 0
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of the L
set core_side [expr {$die_side - 2 * $core_margin}]
set core_area [expr {$core_side * $core_side - \
  ($notch_width_share * $die_side) * ($notch_height_share * $die_side)}]

set summary [open $report_dir/3_place_summary.txt w]
foreach line [list \
  "placed cells        $cells" \
  [format "cell area           %.0f um2" $cell_area] \
  [format "macro area          %.0f um2" $macro_area] \
  [format "core area (L)       %.0f um2" $core_area] \
  [format "utilization         %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]] {
  puts $line
  puts $summary $line
}
foreach command {{report_worst_slack -max -digits 3} {report_tns -digits 3}
                 {report_worst_slack -min -digits 3}
                 {report_checks -path_delay max -group_path_count 1 -format end -digits 3}} {
  with_output_to_variable text $command
  puts $text
  puts $summary $text
}

# Worst slack, total negative slack and failing ends by class
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  if {$start_name in {core_rst_n fabric_rst_n}} {
    return reset
  }
  foreach pin [list $start $end] kind {sram_read sram_write} {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [string match fakeram* [get_property $cell ref_name]]} {
      return $kind
    }
  }
  if {[string first / $start_name] < 0} {
    return input
  }
  if {[string first / [get_full_name $end]] < 0} {
    return output
  }
  return [get_name [get_property $path_end endpoint_clock]]
}

# An end can head paths of several groups: each class counts it once, at its worst there
set end_slack [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key [list [path_class $path_end] [get_full_name [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  if {![dict exists $end_slack $key] || $slack < [dict get $end_slack $key]} {
    dict set end_slack $key $slack
  }
}
set class_slack [dict create]
dict for {key slack} $end_slack {
  set class [lindex $key 0]
  if {![dict exists $class_slack $class]} {
    dict set class_slack $class [list $slack 0.0 0]
  }
  lassign [dict get $class_slack $class] worst total count
  dict set class_slack $class [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [incr count]]
}
puts $summary "\nclass          worst_ps     tns_ps   ends"
dict for {class figures} $class_slack {
  lassign $figures worst total count
  puts $summary [format "%-12s %10.1f %10.0f %6d" $class $worst $total $count]
}
close $summary

# Congestion estimate from a global route that is not kept
set_global_routing_layer_adjustment M2-$max_signal_layer 0.25
global_route -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt
