Send-first rule mended and laid out (route-24)
=============================================

The send-first rule of the bank scheduler did not bring the send rate over
reduce-scatter round 0 to 98% in every random order. Its send only went
ahead of the writes while the write queue held 3 entries or fewer, and the
receive stream's operand reads and writes on the tail bank kept the queue at
4 to 6 for most of the tail, so the last sends of a round waited up to 19
cycles. The rule was mended in the RTL (85a5b4a), a check over many orders
was added (make stream-rate), and main's flow laid the design out again.

Measurement
-----------

``make stream-rate`` runs the testbench's workload in the simulator at 16
seeds with 128 orders each (``+orders=128``), 2,048 orders in all: at each
seed one whole collective with round 0 first, then 127 collectives ended by
an ABORT once their round 0 has been received and sent, alternately with the
peers' queues interleaved and with round 0 first. For each order the rate is
the lower of the receive and send rates over round 0, as the workload run
computes it, and ``tests/stream_rate/summary.py`` fails on any order below
98%, on a run that did not pass, and on a missing or unparsed line. The same
target with ``STREAM_SEEDS=160`` runs 20,480 orders. The 15c1e08 rows were run
with the RTL of 15c1e08 and the testbench of 85a5b4a, whose workload is
unchanged.

========  ============  ============  =======================================
RTL       Orders        Below 98%     Lowest (seed, tag, receive / send)
========  ============  ============  =======================================
15c1e08   2,048         13            97.0% (1, 108: 100.0 / 97.0)
15c1e08   20,480        167           94.1% (93, 98: 100.0 / 94.1)
85a5b4a   2,048         0             98.1% (4, 22: 99.8 / 98.1)
85a5b4a   20,480        9             96.8% (87, 19: 96.8 / 99.2)
========  ============  ============  =======================================

On 15c1e08 every order below 98% lost its send rate, one its receive rate as
well, and 139 of the 167 had the peers interleaved. The summary check fails there with the 13 orders
of the first row, and it fails on a log with one order's line removed.

The mend
--------

Traces of the scheduler in the failing orders (a display added to a scratch
copy of the RTL, not committed) showed two causes. At 3 entries or fewer the
send went first, but above that the queued writes of the tail bank, which the
operand reads and the send itself had displaced, went ahead of it, and each
new operand read on that bank added one more. And with the send released
ahead of the queue alone, the tail rule also fired in the middle of round 1,
where a bank with a backlog of released rows is not the tail: its sends kept
the bank from the queued writes for 24 cycles and held the receive side.

The rule now:

- starts when two banks or fewer still hold a send of the round, released or
  not (the scoreboard's new output ``send_left``);
- goes ahead of the queued writes at any queue level, which adds no entry;
- goes ahead of the pipeline's write while the queue holds 4 or fewer, and,
  once the send has been refused its bank in four cycles in a row, while it
  holds 7 or fewer. The queue then reaches 8 entries at most, and an operand
  read still goes only below 6, so the hold rule is unchanged.

The wait is bounded: after four refused cycles only an operand read on the
send's bank refuses it, the write of each such read is displaced into the
queue seven cycles later, and no queued write of that bank retires meanwhile,
so a run of them fills the queue to the hold level and the hold stops them.

Other rules were tried in the same way on scratch copies of the RTL, each
over the orders that the table gives (seeds from 1 on), and are listed here
beside the rule of 15c1e08 and the one taken:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - rule at the tail (queue levels are entries held)
     - orders
     - below 98%
   * - 15c1e08: ahead of both writes at 3 entries or fewer
     - 20,480
     - 167
   * - ahead of the queue at any level and of the write at 3 or fewer, the tail told by released sends
     - 2,048
     - 4
   * - the same, the tail told by sends left (as in every row below)
     - 10,240
     - 10
   * - ahead of the queue at any level and of the write at 4 or fewer
     - 10,240
     - 2
   * - ahead of the queue only at 4 or 5 or fewer
     - 10,240
     - 6 to 52
   * - ahead of the write at 5, 6 or 7 or fewer
     - 10,240
     - 3 each
   * - a send lagging two to four rows goes first anywhere in the round
     - 10,240
     - 257 to 1,027
   * - the receive side held after four refused cycles
     - 10,240
     - 1
   * - ahead of the write at 4 or fewer, and at 7 or fewer after four refused cycles (taken)
     - 20,480
     - 9
   * - the same, the tail at three banks or fewer
     - 20,480
     - 6
   * - the same, or at 7 or fewer while the receive side is held
     - 20,480
     - 8
   * - the queue and the send alternate while the receive side is held
     - 20,480
     - 28
   * - the send yields to the queue once the receive side has been held longer than the send waited
     - 20,480
     - 10 to 26
   * - the taken rule with the hold at 7 entries
     - 20,480
     - 6 to 12

Holding the receive side after four refused cycles would add a second reason
for ``rx_tready`` to fall, and a hold at 7 entries would change the interface
and the paced orders of ``bank_sorted``; neither was worth its small gain.

What remains
------------

The 9 orders below 98% on 85a5b4a each have one bank taking most of the
receive stream's beats near the end of round 0. In seed 87, tag 19, 15 of 21
operand reads in a row fall on bank 0, whose send pointer stops 8 rows behind
the others; bank 0 then needs its 8 sends, the writes that the burst put into
the queue and the burst's own operand reads and writes, more accesses than the
cycles left. Whichever stream waits, the receive side lost 17 cycles and the
send side 4. The rules above only move that loss between the two streams. The
goal of at least 98% therefore stands as missed for random orders, while
the 2,048 orders of ``make stream-rate`` and the 48 of the sign-off bench meet
it. The miss is listed in the README and the specification (Bench figures),
not in signoff/pending: sign-off's own goal item passes on its 48 orders, a
pending row under which nothing fails must be removed, and a row under a key
of the project's own failed sign-off's lock check in signoff-09 (below).

``bank_sorted``
---------------

Its paced rounds model the write queue without send reads, and the mended
rule takes the tail bank from queued writes, so ``rx_tready`` fell in those
rounds with the model at 5. Their check of ``rx_tready`` now ends at the tail
of the send round, seen at the send port when two banks or fewer still hold a
round-0 send and judged 16 cycles late to cover the push stages, the send
FIFO and the port register. Before the tail the check is unchanged. On
85a5b4a the eight paced orders drop ``rx_tready`` in 0 to 34 cycles of the
send tail, and take 567 to 619 cycles for their 512 beats (558 to 585 on
15c1e08).

Layout
------

route-24 is main's flow at 600ede7 on the mended RTL. Synthesis gives 91,351
cells (31,590 registers), 398 more than route-23's.

=========  ========  ========  =======  ========
Run        Setup     Hold      Cells    Markers
=========  ========  ========  =======  ========
route-23   +0.6 ps   +5.1 ps   107,516  0
route-24   +8.8 ps   +5.2 ps   108,147  0
=========  ========  ========  =======  ========

Setup and hold are the router's extraction after the finishing stage. The
worst setup paths of route-24 at SS:

::

    8.8  u_slice_2.g_queue[0].wq_data_q[44] -> u_slice_2.queue_head_q[44]
    8.9  u_slice_2.queue_load_q[2]          -> u_slice_2.queue_head_q[62]
   11.3  u_dma.port_data_q[354]             -> dma_st_tdata[354]
   12.0  dma_ld_tdata[261]                  -> u_dma.load_data[261]
   15.3  tx_tready                          -> u_tx.count_q[3]

The grant's new terms do not appear among them. The cell-count goal's pending
row now states route-24's 108,147 cells.

signoff-08 and route-25
-----------------------

signoff-08 is ``make signoff`` on a clean checkout of 600ede7, which rebuilt
route-24 exactly (the same DEF). Every project check on the routed layout
passed, and the sign-off command passed every check but slack, which failed on
hold at FF in both modes:

::

    fail hold/func/FF: -0.004192 ns (at least 0), dma_ld_tdata[278] to u_dma.load_data[278]$_DFF_P_/D; 6 of 65480 endpoints miss, by 0.01318 ns in all

All six are dma_ld_tdata inputs. The router read the worst of them at
+7.0 ps. The two readings differ in the input's reference: the constraints
count input delays from the mean clock arrival, and sign-off picks a register
clocked at 193.9 ps at FF where the routing session picks one at 200.4 ps;
the capture register is clocked 3.3 ps later by sign-off's extraction, and
the cell delays read 3 ps shorter.

The routing stage now lets the core clock's data inputs arrive 12 ps earlier
than the constraints say while it repairs on extracted wires, and sets the
minimum input delay back afterwards (166ded7). That put 340 hold buffers on
inputs:

=========  ========  ========  =======  ========
Run        Setup     Hold      Cells    Markers
=========  ========  ========  =======  ========
route-24   +8.8 ps   +5.2 ps   108,147  0
route-25   +6.5 ps   +5.2 ps   108,395  0
=========  ========  ========  =======  ========

Sign-off's slack check run alone on route-25 passed 45 of 45 items, with
setup +8.7 ps and hold +0.45 ps. The worst hold is in shift mode on the
fabric-to-core copy of the peer map; the inputs at FF read +4.8 ps or more.
The rest of signoff-08 passed on route-24: power 4 of 4 (223.51 mW), IR 2
of 2, DRC 3 of 3, routing 6 of 6, gate-level simulation 24 of 24,
electrical 13 of 13, LVS 7 of 7; the goals for power and placed cells stayed
open.

signoff-09
----------

signoff-09 is ``make signoff`` on a clean checkout of 166ded7, which rebuilt
route-25 (2 h 5 min to the end of the sign-off command). Every project check on
the routed layout passed, and every check of the sign-off command but one
passed, with the goals for power (223.52 mW) and placed cells (108,395) open
on the pending list:

::

    FAIL  lock         2 of 3 items passed, 0 s
            fail pending: 1 pending rows are not on the locked list: stream_rate:goals:bench_stream_rate_pct
    SIGNOFF FAIL cassino_are (not signed off): 26 passed; failed: lock; open: goals

The locked list allows pending rows of this design only, and those must name
one of its checks. The row for the stream rate over random orders was taken
off the pending list; with that list the lock check passes 3 of 3 on main.
The sign-off command was not run again on the whole. make stopped at that
failure, so its last steps (the power and clock-tree reports and the hand-off
views with their checks) were run afterwards on signoff-09's build. The
abstract, routing-probe and standalone-constraint checks passed, and so did the
Liberty checks of the functional mode. Both shift-mode Liberty views failed
on one arc, the setup of tx_tready falling, where the Liberty asks for more
than the block (on the safe side):

::

    FAIL  setup arcs: 2252 compared, 1 differ by more than 1% or 0.5 ps ['tx_tready fall 3.12 for -2.79'], largest difference +5.91 ps (tx_tready fall)
    FAIL  setup arcs: 2252 compared, 1 differ by more than 1% or 0.5 ps ['tx_tready fall -32.93 for -36.53'], largest difference +3.60 ps (tx_tready fall)

The first line is SS, the second FF. Their cause was not looked for.

=============================  ==========================================
Check                          signoff-09 (route-25)
=============================  ==========================================
setup at SS                    +8.7 ps (u_dma.port_data_q[354] to
                               dma_st_tdata[354])
hold                           +0.4 ps at FF in shift (fabric-to-core peer
                               map), +3.4 ps at FF in the functional mode
IR drop                        1.46% on VDD, 2.07% on VSS
power at TT                    223.52 mW over the first collective
cell area                      19,223 um2
coverage                       lines 98.9%, branches 98.6%
mutants                        27 of 30, 17 of 20
=============================  ==========================================
