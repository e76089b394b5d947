# Cassino-ARE scan shift mode, times in ps and loads in fF

# Both clocks come from the tester in phase, so paths between them are timed like any other.

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 20 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Test inputs
# scan_en is 1 while the chains shift, which also holds every clock gate open
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1, so the reset ports drive the flops directly and the tester controls them
set_case_analysis 1 [get_ports test_mode]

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

# Host side and its reset
set fabric_in [get_ports -filter "direction == input" {ahb_* fabric_rst_n}]
set fabric_out [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$fabric -max 4000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 4000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Streams, scan ports and core reset
set core_in [get_ports -filter "direction == input" {rx_* tx_* dma_* core_rst_n scan_en test_mode scan_in*}]
set core_out [get_ports -filter "direction == output" {rx_* tx_* dma_* scan_out*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
