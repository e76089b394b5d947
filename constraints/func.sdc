# Cassino-ARE functional mode, times in ps and loads in fF

# core_clk
create_clock -name core_clk -period 667 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 20 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Test inputs
# Scan shift is off in this mode, so shift paths and scan enables of the clock gates are not timed.
# The layout flow sets LAYOUT_SHIFT_TIMING. It leaves scan_en free, so that the enable gets a buffer
# tree and shift paths are repaired, and keeps the hold checks that shift mode makes between the two
# clocks, which the tester drives in phase.
set shift_timing [expr {[info exists ::env(LAYOUT_SHIFT_TIMING)] && $::env(LAYOUT_SHIFT_TIMING)}]
if {!$shift_timing} {
    # scan_en is 0 in functional operation
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Sign-off holds scan_en constant in both modes, so its paths are timed in neither and only its
    # slew and load limits apply. The flow leaves them untimed and buffers the net for those limits.
    set_false_path -from [get_ports scan_en]
}
# test_mode is 0, so every flop sees the synchronized reset, not the raw one
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Receive and send streams (transport block, adjacent)
set stream_in [get_ports -filter "direction == input" {rx_* tx_*}]
set stream_out [get_ports -filter "direction == output" {rx_* tx_*}]
set_input_delay {*}$core -max 267 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 267 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# DMA load and store (NoC router across the port tile)
set dma_in [get_ports -filter "direction == input" dma_*]
set dma_out [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core -max 333 $dma_in
set_input_delay {*}$core -min 0 $dma_in
set_output_delay {*}$core -max 333 $dma_out
set_output_delay {*}$core -min 0 $dma_out

# AHB-Lite registers and interrupt
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports
# They carry no functional data. Half a core_clk period keeps them timed when chains are stitched.
set test_in [get_ports {scan_en test_mode scan_in*}]
set test_out [get_ports scan_out*]
set_input_delay {*}$core -max 333 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 333 $test_out
set_output_delay {*}$core -min 0 $test_out

# Resets
# They count from the clock source rather than the mean arrival. Their bound ignores clock latency,
# and a mean-arrival reference would add the tree's latency back to the start after the tree is built.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
# core_rst_n is asserted asynchronously. While test_mode is 0 it clears only its two-stage synchronizer and
# the four port copies beside the stream pins, so the wire to those is bounded.
set_max_delay -ignore_clock_latency 500 -from [get_ports core_rst_n] \
    -to [get_pins -hierarchical {u_core_reset*sync_q*/RESETN g_port_reset*copy_q*/RESETN}]
# No removal check on core_rst_n, which its synchronizer makes harmless
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n is asserted asynchronously and clears only its own two-stage synchronizer while test_mode is 0,
# so the wire to it is bounded.
set_max_delay -ignore_clock_latency 500 -from [get_ports fabric_rst_n] -to [get_pins -hierarchical {u_fabric_reset*sync_q*/RESETN}]
# No removal check on fabric_rst_n, which its synchronizer makes harmless
set_false_path -hold -from [get_ports fabric_rst_n]

# Crossings between core_clk and fabric_clk
# The clocks are asynchronous. Every path from core_clk to fabric_clk ends at a synchronizer or at a status
# register that a synchronized toggle qualifies, so the delay is bounded to one core_clk period, well inside
# the four fabric_clk cycles before the toggle is seen. Hold has no meaning between unrelated edges.
set_max_delay -ignore_clock_latency 667 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
if {!$shift_timing} {
    # No hold check between asynchronous clocks, core_clk to fabric_clk
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
}
# Every path from fabric_clk to core_clk ends at a synchronizer or at a configuration register that is
# stable while the synchronized start request is high, so the delay is bounded to one core_clk period.
set_max_delay -ignore_clock_latency 667 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
if {!$shift_timing} {
    # No hold check between asynchronous clocks, fabric_clk to core_clk
    set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}
