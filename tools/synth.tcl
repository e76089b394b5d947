# gatesyn script for cassino_are at the slow corner; argv: source folder, output folder, LANES
lassign $argv tree out lanes
file mkdir $out/reports

# Same netlist at any thread count; six keep the machine free for the layout runs
set_thread_count 6

# Cell libraries at SS, LVT first for the time unit, SRAMs last
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $platform/lib/NLDM/fakeram_256x128.lib
lappend libs $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty {*}$libs

# Barred cells
# DFFHQx4 has Q but no scan twin; the layout flow swaps the other flops for SDFH, which has only QN.
# Scan flops and clock gates come only from the layout flow and the RTL's own wrappers.
# The small xp cells are barred as in the platform, for pin access.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Wires and cell sizes for the estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# SLVT share
# Each SLVT cell counts 4% larger than its twin, which keeps SLVT to the late paths (5% of the
# cells on the first full netlist). A price of 0.3 cost up to 90 ps of estimated slack.
set_layout_estimate -figures {leak_price 0.04}

# Sources, package first
set files [lsort [glob $tree/rtl/*.sv]]
set packages [lsearch -all -inline $files *_pkg.sv]
set others [lsearch -all -inline -not $files *_pkg.sv]
read_rtl -top cassino_are -parameter LANES=$lanes {*}$packages {*}$others

# Registers keep their names, values and polarity for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off
set_tie_cells -per_port

read_sdc -read_dir /opt/signoff $tree/constraints/func.sdc

# Adder stages
# While any control path is out of reach, gatesyn aims the whole design at what it can reach
# (FLOW-042) and builds the adders' 28-bit sums and exponent differences as ripple chains that
# then miss by up to 140 ps after placement. A margin on the adder stage registers alone keeps
# them built for the real clock (placed WNS from -139 to +1 ps on one netlist, 3% more cells).
set adder_ends [get_pins -hierarchical {*u_lane_*stage1_q*/D *u_lane_*stage2_q*/D *u_lane_*stage3_q*/D *u_lane_*stage4_q*/D}]
if {[llength $adder_ends] == 0} {
    error "no adder stage registers found"
}
set_path_margin 300 -to $adder_ends

# Clock gates of the RTL stay, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -provable -stages $out/stages

# Netlist and records
write_netlist $out/cassino_are.v
write_register_record $out/registers.tsv
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_memories > $out/reports/memories.txt
report_self_check > $out/reports/self_check.txt

# Worst paths by class
report_checks -path_count 5 -to [get_clocks core_clk] > $out/reports/paths_core.txt
report_checks -path_count 5 -to [get_clocks fabric_clk] > $out/reports/paths_fabric.txt
report_checks -path_count 5 -from [all_inputs] > $out/reports/paths_inputs.txt
report_checks -path_count 5 -to [all_outputs] > $out/reports/paths_outputs.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out/reports/electrical.txt
report_results
