First clock tree and global route
=================================

``cts-01`` is ``make cts`` at f3a6e57 on the placement of ``place-12`` (the same netlist,
placed again with the reset constraint of f3a6e57), and ``route-01`` is
``make route ROUTE_TRIAL=1`` on it, a trial that goes past overflow to see the
rest of the flow.

The tree starts with a trunk of four BUFx16f from the core_clk pin on the west
edge, (6.0, 50.5), to the middle of the L at (129.3, 129.9). The tree builder
then builds the whole tree below the trunk's end, through the 95 clock gates,
so gated and free branches are balanced together. Each SRAM clock is taken off
the tree before it is built and hung on a register-tree net after it.

========================  ==============
Figure (SS unless named)  cts-01
========================  ==============
setup WNS                 -194.9 ps
setup TNS                 -157.2 ns
hold WNS (FF)             -52.2 ps
hold TNS (FF)             -15.7 ns
hold buffers              12,922
setup skew, core_clk      140.0 ps
setup skew, fabric_clk    29.7 ps
raw reset recovery        +140.0 ps
========================  ==============

The worst setup and hold ends are all SRAM inputs. An SRAM's clock arrives
about 30 ps before the clocks of the flops that feed it, and the macro asks
50 ps of hold at every corner, so hold repair put delay cells on the write data
and address paths. On the worst path a weak delay cell (HB1xp67) drives three
loads on a net shared with the setup path:

::

    fanout  cap   slew  delay   time
         3    8.0  185.7  220.9  953.4 ^ hold99317/Y (HB1xp67_ASAP7_75t_R)
                                1084.0   data arrival time at u_slice_3.u_bank_2.u_macro/wd_in[113]
                                -194.9   slack

The second tree, ``cts-02``, taps each SRAM clock after a leaf buffer and
delays it by two buffers of its own (``flow/cts.tcl`` as committed after this
record). Setup improved and far fewer hold cells went in, but hold at the SRAM
inputs got worse, since their clock now arrives later than that of the bank
registers beside them:

=======================  ==========  ==========
Figure                   cts-01      cts-02
=======================  ==========  ==========
setup WNS, SS (ps)       -194.9      -55.8
setup TNS, SS (ns)       -157.2      -9.4
hold WNS, FF (ps)        -52.2       -87.2
hold TNS, FF (ns)        -15.7       -137.4
hold buffers             12,922      4,176
cells (count check)      124,078     115,729
=======================  ==========  ==========

Every hold end that misses in ``cts-02`` is an SRAM input, fed by the bank
address, enable and write registers in the slice channel a few microns away.
Hold repair stopped where a fix would cost over 5% of the period in setup
(RSZ-9480). A third trial with one buffer after the leaf in place of two (not in the
table) was worse on both counts: setup -253.0 ps, hold -82.6 ps at FF, 8,710
hold cells. Neither tap closes, so the macro's hold has to be met on the
data side: a delay cell on each SRAM input pin alone, where no setup path
shares the net, is the next step.

Global route
------------

With the adjustment of 25%, the first global routes overflowed by 227,456
tracks and the router's passes brought that down to about 35,000 tracks on
27,000 gcell edges, where it stayed. Timing on global routes after repair was
WNS -3,673 ps, and the repair was taken back because it cost hold. The
placement's own estimate had reported no gcell edge short of free tracks, so
that estimate is too kind, and the congestion must be judged from the real
global route from now on. The trial was stopped in global repair, before detailed routing, because the
overflow ruled out a clean route.

Most of the overflow came from the 12,922 hold cells of ``cts-01``. A global
route of each database alone, at the same adjustment, gives:

====================================  =================================
Database                              gcell edges over adjusted capacity
====================================  =================================
placement (``place-12`` flow)         12,695 edges, 15,135 tracks
``cts-02``                            11,078 edges, 13,198 tracks
``cts-01`` (route stage)              27,000 edges, 35,000 tracks, some
                                      short of raw capacity
====================================  =================================

Only ``cts-01`` has edges short of raw tracks. The overflow of ``cts-01`` lay
at the receive corner (x 144 to 192, y 168 to 240), along the east side of
the west slices (x 72 to 96, y 144 to 264), and north of slice 2 (x 120 to
168, y 0 to 96).

A placement trial with routability-driven global placement and one site of
padding on each side of every cell cut the placement's overflow by a fifth
(9,907 edges, 11,813 tracks) for 32 ps of setup (WNS -22.5 ps at placement).
It was not adopted in this round.

Clock check on ``cts-02``
-------------------------

``make clock-check`` on the tree of ``cts-02`` passes in both modes at SS, TT
and FF. The port registers of each interface stand within 15.0 ps of their
clock's mean arrival (limit 33.4 ps, 5% of the period):

=========  =========  =====================  =====================
Interface  Registers  Offsets at SS (ps)     Offsets at FF (ps)
=========  =========  =====================  =====================
rx         565        -8.5 to +11.4          -11.9 to +15.0
tx         565        -10.6 to +1.5          -7.3 to +1.9
load       539        -9.2 to +3.6           -5.5 to +7.0
store      529        -8.0 to +4.0           -7.4 to +6.6
ahb        597        -1.6 to +1.0           -1.9 to +1.3
=========  =========  =====================  =====================

The worst clock-pin slew is 45.6 ps at TT (64.8 ps at SS), under the 60 ps
that sign-off allows at TT. The constraints set no clock slew limit.

Not done: detailed
routing, GDS, and any sign-off run on them. A trial on an older placement went
through detailed routing to a GDS with 36,771 router violations and routed
WNS -2,938 ps; it is not a committed-flow result.
