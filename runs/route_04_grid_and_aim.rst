Power grid, scan enable and timing aim
======================================

``route-04`` is the committed flow at 62afc15 (layout scripts of f99f949) from
a clean checkout through the finishing stage, as CI runs it (``make test``),
with the GDS merged afterwards by ``make gds``. It answers four misses of the
first whole sign-off run on ``route-03``. ``route-05`` adds a setup margin at
the tree stage (b859df4); it was made in a scratch checkout whose tree script
differed from that commit in comments only, and the CI run of b859df4 ended
with the same slack.

Static drop
-----------

Sign-off read 35.2% of drop on VDD and 44.4% on VSS at the SRAMs of the west
columns. Each 256x128 macro draws 8.3 mW in sign-off's count (the 4 mW of the
specification on top of its view's own), about 12 mA. The M9 straps over a
column of macros had no bump of their own, and the only M8 straps that could
carry the current sideways were 0.288 um wide, 21 um apart, and stopped at
the macro edges, so the current ran along the M9 straps to the ends of the
column. A drop analysis of the floorplan with sign-off's layer resistances,
its bump feed points and the placed cells reproduced it (305 mV), and read
60 mV with a feed on every M9 strap, so the distance to the bumps was most of
it.

The new grid has an M8 strap over every tenth rail of each net (one strap
every 2.7 um, alternating nets), drawn across the macros to the rails on
the far side, M9 straps of 1.6 um, and a grid for each macro whose M5 straps
meet M8 on the same lines. The analysis of the floorplan reads 10.0 mV
(1.4%). The router found 701 V8 spacing faults on the first version of it,
where an M9 strap crosses a macro's edge and the macro grid's vias stood
beside a rail's stack; those vias are removed, and the router's check of the
floorplan is clean of them.

Scan enable and shift-mode hold
-------------------------------

The flow read the functional constraints, which hold ``scan_en`` at 0, so the
net was never buffered: 3,220 pins over the slew limit at SS, up to 1.137 ns.
The flow now reads a variant in which ``scan_en`` is free and untimed (sign-off
holds it constant in both modes), which gives it a buffer tree, and the hold
checks between the two clocks stay in, as in the shift mode. A chain of 15
buffers ahead of the fabric_clk tree brings the fabric registers to the core
registers' mean arrival at FF (within 1.0 ps), where the fabric tree alone
arrived about 230 ps early and the configuration copies missed shift-mode
hold by up to 189 ps.

Timing aim
----------

The layout tool's default timing aim adds crosstalk, stacking and port
growth that sign-off does not count. On ``route-03`` it read -305.8 ps of
setup and -71.7 ps of hold at 4,047 and 1,035 failing ends, where sign-off
read -118.4 ps and -21.8 ps at 552 and 29. Aimed at a reading by the tables
alone, it read -125.6 ps and -20.1 ps on the same layout. With the aim
corrected, the tree stage needed 2,907 hold cells instead of 13,187, the
detailed router converged in 351 s instead of 30 min, and the whole flow
from synthesis to the finished layout took 44 min in CI.

Results
-------

=====================================  ===============  ===============  ===============
Figure                                 route-03         route-04         route-05
=====================================  ===============  ===============  ===============
placed cells                           108,644          106,914          106,914
tree setup / hold (SS / FF)            -193.6 / -18.3   +14.3 / +6.0     +45.3 / +4.8
hold cells at the tree stage           13,187           2,907            2,902
global route, tracks over adjusted     534              985              n/a
detailed routing                       1,792 s          351 s            n/a
router markers                         2,393            2,237            2,237
setup WNS, router's extraction         -305.8 ps        -124.3 ps        -16.2 ps
setup TNS, router's extraction         -244.2 ns        -10.2 ns         -0.05 ns
hold WNS, router's extraction          -71.7 ps         -0.2 ps          -9.4 ps
routed cells (cell-count check)        130,469          n/a              113,521
utilization, routed                    67.2%            n/a              65.0%
SLVT share, routed                     26.2%            n/a              11.8%
routed netlist against the RTL         equivalent       equivalent       equivalent
=====================================  ===============  ===============  ===============

Of the 2,237 router markers, 2,232 lie between the notch-edge ports and the
notch, and 5 are M4 spacing between the obstructions of abutting macros; the
sign-off routing check counted neither kind on ``route-03``.

The worst setup paths are the SRAM write selects. ``write_queued_q`` of a bank
drives the select of 128 write-data muxes, and the hold repair put an
HB2xp67 on the select's tree (170 ps at SS), which the macro's 50 ps of hold at
FF asked for::

    326.0          clock network delay (propagated)
     49.2   375.2 v u_slice_2.write_queued_q[3]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
    169.7   599.7 ^ hold62158/Y (HB2xp67_ASAP7_75t_R)
     87.9   849.3 v _101865_/Y (AO32x1_ASAP7_75t_SL)
      4.1  1030.6 v u_slice_2.u_bank_3.u_macro/wd_in[12] (fakeram_256x128)
    293.1          clock network delay (propagated), SRAM clock
   -124.3          slack (VIOLATED)

The tree stage of ``route-04`` met setup by 14.3 ps, and routing took back
about 140 ps on these paths. ``route-05`` repairs setup to a 40 ps margin at
the tree stage and routes at -16.2 ps. A hold margin of 10 ps in the route
stage on top of that (a trial) held hold at +0.6 ps but routed setup at
-85.2 ps, and was left out.

Sign-off on the new layouts
---------------------------

=====================  ============================  ============================
Item                   route-04                      route-05
=====================  ============================  ============================
setup/func/SS          -108.7 ps, 266 ends           -5.3 ps, 1 end (SRAM read)
hold/func/FF           -2.5 ps, 11 ends              -10.7 ps, 45 ends
hold/func/SS, TT       pass                          pass
hold/shift/SS, TT      pass                          pass
hold/shift/FF          n/a                           -10.7 ps (lane stage)
output_hold/shift      pass                          pass
removal/shift/SS       -50.6 ps, fabric_rst_n        -50.3 ps, fabric_rst_n
slew/func/SS           233 pins, worst 0.744 ns      139 pins, worst 0.514 ns
port_buffers           rx_tvalid, tx_tready          rx_tvalid, tx_tready
lvs                    no short                      no short
routing                no marker, no short           not finished
ir, VDD / VSS          3.51% / 3.40%                 3.38% / 3.63%
=====================  ============================  ============================

The drop is now highest at clock leaf buffers and the cells beside them
(24.6 mV at ``clkbuf_leaf_5_clk_trunk28884`` on ``route-04``, 23.6 mV at the
same place on ``route-05``), which draw their current through 18 nm M1 rails
between stacks 5.4 um apart. M2 rails under the M1 rails, or M9 straps
at a closer pitch, are the next step; neither was tried.

The slews over the limit are on nets of the scan enable tree and of setup
repair in slice 2, where the router took wires of 40 to 50 um around the
congestion at the south macros (50 to 57 fF of wire). The flow's own reports
show them too (177 pins on ``route-05``). Two input ports, ``rx_tvalid`` and
``tx_tready``, lost their port buffers to setup repair. The shift-mode removal
at the fabric reset synchronizer wants about 50 ps more delay on
``fabric_rst_n``.

The clocks check errored on both layouts: its audit had not finished after
its 60 min time-out while other jobs shared the machine. The routing check on
``route-05`` had not finished when this record was written. Not run on these
layouts: drc, and the whole sign-off command.
