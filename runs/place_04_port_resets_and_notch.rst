Port reset copies and the receive strip
=======================================

Three placements of the same flow, each on a netlist synthesized from its
commit. ``place-07`` is the starting point, after the round of RTL timing fixes
in the scheduler, the DMA and the core's deepest paths.

=================  ==========  ==========  ==========
Figure             place-07    place-08    place-09
=================  ==========  ==========  ==========
commit             a7ec66e     beb0a68     75e8375
WNS (ps)           -194.3      -151.6      -80.4
TNS (ns)           -93.7       -53.9       -17.7
failing ends       1,508       1,118       623
output ports (ps)  -44.8       +13.6       met
raw reset (ps)     +153.4      +32.2       met
hottest gcells     160%        160%        none reported
placed cells       101,960     101,349     102,386
=================  ==========  ==========  ==========

Output ports
------------

In ``place-07`` the four stream handshake outputs (``rx_tready``,
``tx_tvalid``, ``dma_ld_tready``, ``dma_st_tvalid``) missed by 25 to 45 ps.
Each is a port register ANDed with the synchronized core reset, and that one
reset register sat near the middle of the die, so its wire reached the east,
north and south edges. Each port now has its own copy of the reset
(``are_port_reset``), fenced in the port strip with the port registers. A copy
is cleared with the raw reset, so the port still closes in the cycle the reset
asserts, and it is released one cycle after the synchronized reset, before the
port register can rise. The testbench's reset runs pass unchanged.

The raw-reset bound in the constraints now names its ends, the two synchronizer
stages and the four copies, rather than every path from the reset port.
Synthesis does not carry ``test_mode = 0`` through the bypass cell, so with the
old form it timed the raw reset to the AHB outputs against a 500 ps bound and
took that miss as the reach of the whole design. The slack to the copies' clear
pins is +32 ps in ``place-08``, with the receive copy the furthest from the
reset pin.

Receive strip
-------------

The receive port registers need a strip 21.3 um deep along their 54 um pin
window, but the early-buffer macros stood 16.2 um off the notch edge. The
strip ran under the edge of ``u_mem_lo``, and global routing at placement
found 160% demand near the notch corner (187.0, 173.3). The scoreboard, the
early buffer's index logic and the receive decode sit there, and they made up
most of the control paths that missed. With the macros 24 um off the edge the
warning is gone (GRT-9010 reports 7,040 gcell edges over the adjusted capacity,
all with free tracks), and those paths gained 40 to 120 ps.

What is left
------------

In ``place-09`` the worst ends are the adders' stage 3 (-80 ps) and stage 1
(-76 ps), then the scoreboard's pointer and row-end logic (-60 to -68 ps), the
send sequencer (-44 to -59 ps) and the scheduler's command (-53 ps).
Synthesis still reports the clock as out of reach and builds the adders'
28-bit sums and exponent differences as ripple chains. The control paths are
being shortened in the RTL so that synthesis aims at the real period.

Not checked: the seed was not varied, and hold was not repaired (worst hold at
placement -4.9 ps, before the clock tree).
