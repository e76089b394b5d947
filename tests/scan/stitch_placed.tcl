# Stitch the chains on a placed database outside the placement stage

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set out_dir $::env(LAYOUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count 2

read_db $::env(PLACED_ODB)

set start [clock milliseconds]
source $flow_dir/scan_stitch.tcl
puts "scan stitch: [expr {([clock milliseconds] - $start) / 1000.0}] s"

set start [clock milliseconds]
detailed_placement
check_placement
puts "scan legalize: [expr {([clock milliseconds] - $start) / 1000.0}] s"

write_db $out_dir/4_scan.odb
write_def $out_dir/4_scan.def
write_verilog $out_dir/4_scan.v
