SRAM write window, receive strip and the registered queue head
==============================================================

The trees of ``cts-01`` and ``cts-02`` left the SRAM inputs short of hold at
FF. This round looked for the cause before trying more taps, and found it in
the write path rather than in the tree.

Where the hold ends are
-----------------------

A tree alone on the placement of ``place-13`` (side 290 um, SRAM clock pins
left on the tree as ordinary sinks), timed before any repair, fails hold at
FF on 5,962 ends:

===============================  ======  ===========
Ends                             Count   Worst (ps)
===============================  ======  ===========
SRAM inputs (16 + 2 macros)      2,593   -51.5
port registers after an input    1,968   -52.9
scan inputs of chained flops     1,216   -24.6
other register inputs            185     -14.8
===============================  ======  ===========

The port and scan ends are the ordinary cost of port budgets taken from the
mean clock arrival and of short chain hops. The SRAM ends are not. Timed on
one bank of slice 0, the macro's clock arrives 30 ps after the registers that
write it at FF, but 41 ps before them at SS: its clock pin loads 25 fF at the
macro's corner, so its arrival follows the wire, while the registers' follows
the cells. The write data also reached the macro through the queue read mux::

    330.3  clock network delay (propagated)
    269.3  599.7 ^ u_slice_0.g_queue[7].wq_data_q[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     98.5  698.1 ^ _122512_/Y (OA332x1_ASAP7_75t_L)
     44.2  742.3 ^ remap61092/Y (AND2x2_ASAP7_75t_L)
     70.0  812.3 ^ remap61093/Y (AND2x4_ASAP7_75t_SL)
     61.0  873.4 ^ remap59687/Y (AO22x1_ASAP7_75t_SL)
     38.9  912.3 v _122912_/Y (INVx2_ASAP7_75t_SL)
    112.6 1024.9 v hold94119/Y (HB2xp67_ASAP7_75t_R)
   -137.0   slack (VIOLATED)

The shortest paths into the same pins start at the queue's read select, one
gate from the macro, and need about 40 ps more at FF. Every delay cell that
hold repair put on them came back as setup loss at SS on the paths through
the mux. Sizing the 1,924 queue registers on failing paths up to SDFHx4 gained
only 28 ps, because the select paths, now carrying the hold cells, set the
worst slack instead.

The trees tried
---------------

==========  ================================  =========  =========  ==========
Run         Tree and repair                   Setup WNS  Hold WNS   Hold cells
                                                         (FF)
==========  ================================  =========  =========  ==========
``cts-02``  SRAM clocks on two own buffers    -55.8 ps   -87.2 ps   4,176
            after a leaf, setup then hold
``cts-03``  SRAM clocks on the tree, setup    -190.2 ps  -3.8 ps    7,385
            then hold (placement of
            ``place-12``)
``cts-04``  as ``cts-03``, setup, hold,       -237.3 ps  0.0 ps     18,172
            setup, hold (``place-13``)
``cts-05``  as ``cts-03``, one joint          -137.0 ps  -34.9 ps   7,487
            repair (``place-13``)
==========  ================================  =========  =========  ==========

None of them closes both. The fix went into the RTL (306067a): the slice
registers the queue head a cycle early, from the scheduler's command before
the slice registers it, and reads an entry that loads at the same edge as the
result it takes. Every macro write input now comes from a register through
one 2:1 mux, so the hold padding has the setup slack it needs. The sign-off
bench gives the same figures as before (16 of 16, 99.6%, latency 11, 2,906
cycles). The tree script keeps the SRAM clock pins on the register tree and
repairs setup and hold in one call, as in ``cts-05``.

Receive strip
-------------

``route-02`` routed ``cts-05`` globally with 10% of each layer held back (25%
before, which left only M6 for east-west wires over the macros and overflowed
by 13,198 tracks on ``cts-02``). It overflowed by 1,150 tracks on 1,064 gcell
edges, all with free raw tracks, almost all in the strip between the early
buffer and the notch edge. Timing on the global routes read -897.8 ps, on
read-mux gates that the router had led round the crowded areas (an AO221x1
into 36.6 fF). The run was stopped in the repair that follows, to free the
cores for the RTL change.

Moved 8 um further from the notch edge, the early-buffer macros leave the
strip room: global routing of the placed design overflows by 4 tracks
(``place-14``) where it overflowed by 367 (``place-13``), both at 10%. A
third placement, with routability-driven global placement and one site of
padding on each side of every cell, came out worse by the placement's own
estimate (16,120 edges against 10,812) and was not routed.

==========  ========================  ========  =====  ========  ==================
Run         Change                    WNS (ps)  Util.  Cells     Overflow at 10%
==========  ========================  ========  =====  ========  ==================
place-13    side 290 um, strip 24 um  +13.5     63.8%  109,036   367 tracks
place-14    strip 32 um               +4.3      64.0%  109,826   4 tracks
place-15    strip 32 um, padding,     +1.6      63.7%  108,845   not routed
            routability
==========  ========================  ========  =====  ========  ==================

All runs in this record are trials on scripts that were committed afterwards
in changed form; none of them was routed in detail.
