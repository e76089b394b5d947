Send-first tail held to the last 16 sends, and wider slice channels (route-26, route-27)
========================================================================================

The send-first rule of 85a5b4a slowed the receive side of a bank-sorted
round below the half rate that the specification gives for that order. The
rule was held to the last 16 sends of a round (b396dc0), and a check of the
receive rate went into ``bank_sorted``. The new netlist did not route on the
old floorplan, so the slice channels were widened from 12 to 14 um (d7d43f1).

Bank-sorted rounds
------------------

In a bank-sorted order the receive stream keeps one bank busy in every
cycle: each beat needs an operand read and a write there. The sends of that
bank wait until the stream moves on. In round 0 at P = 8 and N = 1,024 the
tail of the send round (two banks or fewer still holding a send) began with
44 to 46 sends left, all on the stream's own bank. A trace of the scheduler
(a display in a scratch copy of the RTL, not committed) showed the
send-first read taking that bank in every cycle from then on, ahead of the
queued writes. The queue stayed at 8 entries and the receive side was held
for the whole tail:

::

    SCH 2058 sl=0010 sw=0010 sfq=0010 cnt=8 hold=1 op=0 ... pick=0010 ... rows=00_00_d5_00
    SCH 2098 sl=0010 sw=0010 sfq=0010 cnt=8 hold=1 op=0 ... pick=0010 ... rows=00_00_fd_00

(``sl``: banks still holding a send, ``sfq``: the send-first bank, ``cnt``:
queue entries, ``pick``: the send granted, ``rows``: the send pointers.)

The tail now also needs 16 sends or fewer left in the round, from a
registered compare of the scoreboard's send count. The rule then takes at
most 16 accesses a round from the receive side, and the sends of a bank that
the stream keeps busy go once it has moved on, as on 15c1e08.

The figures below come from the testbench's collectives with every round in
bank order (``ORDER_BANK``), all ranks of P = 2, 4 and 8 at N = 1,024, run in
the simulator with cases made by the case generator for each rank (a scratch
test, not committed). The rate is the number of beats taken over the cycles
from the first to the last round-0 beat at the port.

========  =============  ==============  =============  ===============
RTL       Receive rate   Receive cycles  Send cycles    CYCLES at P = 8
========  =============  ==============  =============  ===============
15c1e08   0.520          984             550            3,641 to 3,711
6da75c0   0.483 to 0.497 1,030 to 1,061  520            3,676 to 3,786
b396dc0   0.520          984             550            3,693
========  =============  ==============  =============  ===============

At 8 lanes the receive rate reads 0.500 on 15c1e08 and b396dc0 and 0.468 to
0.479 on 6da75c0. At N = 64, 128 and 256 (P = 2, 4 and 8, first and last
rank) no run read below 0.58 on any of the three. The limit was tried at 4,
8, 12, 16, 24, 32 and 40 sends: every value gives 0.520, since the tail then
starts once the stream has left the sends' bank, and from 32 on CYCLES rises
again in later rounds. Over random orders the
lower limits cost the send rate: at 8, 30 of 20,480 orders read below 98%,
at 12, 10, and at 16 the same 9 as without a limit. Of those 20,480 orders
one differs from 6da75c0, by two send cycles, so 16 was taken.

``bank_sorted`` now measures the receive rate over round 0 of its first
collective and of two more bank-sorted collectives (P = 2, rank 1 and P = 4,
rank 0), and fails below 0.5 beats a cycle. On the RTL of 6da75c0 all three
fail:

::

    ERROR 3704.475 ns: bank-sorted p8_n1024_r2: 512 round-0 beats received at 0.495 beats a cycle, expected 512 at 0.5 or more
    ERROR 30331.806 ns: bank-sorted p2_n1024_r1: 512 round-0 beats received at 0.485 beats a cycle, expected 512 at 0.5 or more
    ERROR 33745.977 ns: bank-sorted p4_n1024_r0: 512 round-0 beats received at 0.484 beats a cycle, expected 512 at 0.5 or more

On b396dc0 all three read 0.520, and the sign-off bench passes 16 of 16 items
in 146 s at 4 jobs (``make bench``). ``make stream-rate`` reads 98.1% at the
lowest with none below 98%, and its 20,480-order run 96.8% with 9 below, as
on 85a5b4a.

route-26
--------

route-26 is main's flow on b396dc0 (the clean checkout of febfb3f, whose
``make signoff`` was stopped after the finishing stage). Synthesis gave
92,779 cells, 1,446 more than route-25's, from a different optimization of
the same modules. The router ended far from closure, with 2,297 markers in its DRC report:

::

    final: worst slack max -242.7
    final: tns max -16106.1

The failing paths start at ``u_slice_2.queue_load_q[3]`` and end at the queue
heads of slice 2. That load bit selects the bypass of 128 head bits, and its
tree went through four buffers in a row on wires that went round. The global
routes put the tightest area at (171.0, 76.4) um, inside slice 2's inner
channel, at 124% of what detailed routing can fill (route-25: 122%, in the
outer channel). The channel between banks 2 and 3 is 12 um wide and holds
six register columns of 1.674 um sites, about 10 um, and every wire from
them to the lanes and to the queue heads, which stand above it, leaves
through its north end.

Two trials on scratch branches did not help:

- one select for the head bypass in place of each entry's load bit, which
  takes 7 of the 8 load-bit trees out of each slice. On its own synthesis
  the global routes reached 141% in the same channel, setup read
  -1,128.8 ps, and the repair left them too crowded to route (GRT-0232);
- routability-driven global placement gave the same placement as route-26,
  cell for cell.

route-27
--------

The channels are now 14 um wide (``slice_channel``), so each slice measures
95 um. The south row starts at x = 97.6 um and the west stack ends at
x = 97.2 um; the DMA pins lie at x = 22.2 to 81.4 um, clear of it.
route-27 is that floorplan on route-26's netlist, made on a scratch branch
whose settings differ from d7d43f1 by the comment on ``slice_channel`` only.

=========  ===========  ========  ========  =======  ========
Run        Setup        Hold      Markers   Cells    Tightest
=========  ===========  ========  ========  =======  ========
route-25   +6.5 ps      +5.2 ps   0         108,395  122%
route-26   -242.7 ps    +4.9 ps   2,297     n/a      124%
route-27   +9.5 ps      +5.2 ps   0         110,068  123%
=========  ===========  ========  ========  =======  ========

Setup and hold are the router's extraction after the finishing stage, and
the tightest area is that of the first global route. route-27's tightest area
(128.8, 16.0) um lies at the foot of slice 2's outer channel, and its global
repair ended at -140.8 ps, which the repair on extracted wires closed. The
worst paths at SS:

::

    9.5  u_slice_2.result_q[55]                  -> u_slice_2.u_bank_0.u_macro
   12.2  u_slice_2.result_q[73]                  -> u_slice_2.u_bank_0.u_macro
   18.8  u_slice_2.g_upper_lanes.u_lane_2.stage4_q[18] -> u_slice_2.result_q[82]
   26.8  dma_st_tready                           -> u_dma.port_data_q[65]
   26.9  tx_tready                               -> u_tx.count_q[3]

Every project check on route-27's routed layout passed (``make
route-checks``): floorplan, slice sites (worst distance 0.000 um), threshold
voltages (SLVT 11.0%), router markers, setup and hold. The cell count,
110,068, is 1,673 above route-25's and 5,068 above the goal, which stays open
on the pending list with that figure.

signoff-10 and route-28
-----------------------

signoff-10 is ``make signoff`` on a clean checkout of 8a7136e, which rebuilt
route-27 exactly (setup +9.5 ps, hold +5.2 ps, 110,068 cells). Every project
check on the routed layout passed, and the sign-off command failed on slack
alone among the checks it finished:

::

    FAIL  slack        44 of 45 items passed, 2884 s
            fail hold/shift/FF: -0.001745 ns (at least 0), u_regs.peer_map_q[39]$_DFFE_PP_/QN to u_seq.peer_map_q[39]$_DFF_P_/D; 44 of 66003 endpoints miss, by 0.03023 ns in all

The 44 ends are copies from fabric_clk to core_clk registers, which are timed
for hold only in shift mode. The routing session read them at +5.2 ps, 6.9 ps
above sign-off. signoff-09 had read the same family at +0.4 ps on route-25.
lock, size, design, structure, placement, bench, crossings, coverage, LVS,
equiv, rtl, grid, macros, electrical, parasitics, corners, power and gatesim
had passed when the run was stopped to start the next one, so DRC, IR drop,
routing, mutants and the goals were not read on route-27.

Routing now raises the hold uncertainty from fabric_clk to core_clk by 8 ps
while it repairs on extracted wires, and sets it back afterwards (6aae888).
route-28 is main's flow at that commit, from route-27's synthesis, placement
and tree, whose inputs had not changed:

=========  ========  ========  ========  =======
Run        Setup     Hold      Markers   Cells
=========  ========  ========  ========  =======
route-27   +9.5 ps   +5.2 ps   0         110,068
route-28   +8.1 ps   +5.4 ps   0         110,243
=========  ========  ========  ========  =======

The lead put 175 more cells in. The pending row of the cell-count goal states
route-28's figure.

signoff-11
----------

signoff-11 is ``make signoff`` on a clean checkout of e095420. Its build
took the synthesis, placement and clock tree of signoff-10's build, whose
inputs are the same, and make started from routing, which had changed. It
took 1 h 56 min, 1 h 43 min of it in the sign-off command, beside a CI run.
Every project check on the routed layout passed, and the sign-off command
passed every check but the goals for placed cells and power, which the
pending list holds:

::

    PASS  slack        45 of 45 items passed, 2637 s
    PASS  routing      6 of 6 items passed, 6166 s
    OPEN  goals        4 of 6 items passed, 0 s
    SIGNOFF OPEN cassino_are (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==========================================
Check                          signoff-11 (route-28)
=============================  ==========================================
setup at SS                    +23.0 ps (dma_st_tready to
                               u_dma.port_data_q[65])
hold                           +0.45 ps at FF in both modes
                               (u_slice_0.rx_delay_q1[19] to valid3_q)
IR drop                        2.19% on VDD, 2.06% on VSS
power at TT                    225.06 mW over the first collective
cell area                      19,458 um2
coverage                       lines 98.9%, branches 98.6%
mutants                        27 of 30, 17 of 20
=============================  ==========================================

The fabric-to-core copies no longer appear among the worst hold paths. Hold
at FF is still met by less than a picosecond, now on a slice's own path.
``runs/signoff.csv`` holds the figures that ``--record`` wrote.

After the sign-off command, make went on to the hand-off views. The views
were built, and the routing probe of the abstract in a small top routed all
2,278 pins with no markers, but the abstract check failed on one item and
make stopped there:

::

    FAIL  openings: 4 cells open on ['M4', 'M5', 'M6', 'M7'], 0 deeper than 0.5 um []; 1116 pins inside the outline, 0 shut in []; 1 wires or vias of the block in an opening ['M4 (187.233, 185.136, 188.409, 185.16)']

An M4 wire of the block lies in an opening that the abstract leaves at the
notch pins of the receive edge. Its cause was not looked for, and the
Liberty and standalone-constraint checks of the hand-off were not run on
route-28.
