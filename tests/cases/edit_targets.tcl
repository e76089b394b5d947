# Reset pins of the routed edits, looked up in a small netlist

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog $::env(EDIT_NETLIST)
link_design $::env(EDIT_TOP)

set flow_dir [file normalize [file dirname [info script]]/../../flow]
source $flow_dir/edit_targets.tcl
set pins [edit_pins $core_reset_targets]
puts "edit targets: [llength $pins] reset pins, [join [lsort [lmap pin $pins {get_full_name $pin}]] {, }]"
