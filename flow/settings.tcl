# Cassino-ARE layout settings, in microns unless named otherwise

# Outline
# Sized at RTL freeze for 62% over the L-shaped core: the floorplan's 17,561 um2 of
# cells with scan flops, 300 um2 of taps and 25,584 um2 of SRAMs fill 62.2% of the
# 69,839 um2 core that a side of 290 um gives.
set die_side 290.0
set notch_width_share 0.35
set notch_height_share 0.40
set core_margin 2.16

# Runs
set layout_threads 6
set route_threads 10
set place_seed 1

# Slice blocks
# Each channel between facing banks holds about 10 um of register columns and
# the wires from them to the lanes. At 12 um the global routes in slice 2's
# channels reached 122% (route-25) and 124% (route-26) of what detailed
# routing can fill, and route-26 ended 243 ps short of setup at the queue
# heads above the inner channel. At 14 um route-27 routes with setup met on
# the netlist of route-26.
set slice_channel 14.0
set macro_halo 0.54
# Back-to-back banks keep apart by more than the 72 nm that wide M4 needs,
# since their M1 to M4 obstructions would otherwise space against each other.
set macro_gap 0.1
set south_slices {2 3}
set west_slices {0 1}
set west_slice_bottom 114.48

# Early buffer, stacked beside the receive strip
# The receive port registers fill a strip about 21.5 um deep along their pins. At 24 um
# off the notch edge the macros left the strip's wires no room, and global routing
# overflowed there by 367 tracks; at 32 um it overflows by 4.
set early_buffer_strip 32.0

# Pins
set pin_pitch 0.192
set pin_pitch_m3 0.144
set pin_length 0.384
set pin_corner_clear 2.0
# The transport block abuts the notch edges, so pins there stay clear of the
# outline by more than the end-of-line spacing of M4 to M7.
set notch_pin_inset 0.1
set west_pin_window {2.0 112.0}
set south_pin_window {2.0 102.0}

# Scan
# A chain hop longer than this gets a buffer beside its driving flop.
set scan_hop_buffer 20.0

# Power grid
# Each SRAM draws about 12 mA. With M8 straps 21 um apart and M9 straps 0.8 um
# wide, the columns of macros between bumps dropped 300 mV; M8 straps every
# ten rows that run on across the macros, and 1.6 um M9, bring it to 10 mV.
set rail_width 0.018
set row_height 0.27
set strap_width_m8 0.288
set strap_pitch_m8 2.7
set strap_width_m9 1.6
set strap_pitch_m9 5.4
set strap_offset_m9 1.35
set macro_strap_width_m5 0.312
set macro_strap_pitch_m5 5.4
set macro_rail_halo 0.1

# Placement and timing
# The outline is sized for 62% at RTL freeze; taps and placement repair add
# up to eight points, so a placed design above 70% has outgrown it.
set utilization_max 0.70
set place_density 0.68
set setup_margin 0
# Slew limit of the output ports in the flow, that of the cell libraries (ps)
set output_slew_limit 320
# Cells that no step may use: the smallest sizes, the flops without a scan
# twin, and the two largest scan flops. Without the placer's buffers, repair
# sized up the scan flops that drive long wires (948 SDFHx4 on route-16, at
# 3.00 uW on the workload against 1.07 for an SDFHx1); barred, they get a
# buffer instead, and route-20 drew 214.38 mW against 218.11.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFHx3_* SDFHx4_*}
set ocv_derate 0.05
set max_signal_layer M7
