=========================
Cassino-ARE design review
=========================

Before any design work the plan was reviewed by engineers who had no part in
it and were given only the Cassino-ARE requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show. The plan was then fixed, and a second review of the
fixed plan added cases C1 to C5. Every fix below is part of the Cassino-ARE
specification.

Tests named ``test=...`` are runs of the top-level testbench, named after
their plusargs, and every one of them is part of the sign-off bench. The
sign-off bench runs in ``make test``, so CI runs every such test on each
commit, and the whole sign-off command of ``make signoff`` runs them again.
The message model and the pipeline model, with their runs, are described in
Protocol models. They run under ``make model``, as does the 8-lane build under
``make lanes8``, and neither is part of ``make test`` or ``make signoff``, so
their results are those of their last recorded run. The last layout is
``route-08``, which the release run ``signoff-04`` rebuilt with
``make signoff`` on a clean checkout of 7b3799f, and whose flow CI ran with
``make test``. An entry marked (planned) does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - P = 8, N = 1,024, round 0 arriving bank-sorted, which is legal. From
       the 8th beat each result write meets an operand read on bank 0 and
       queues, and nothing retires. When ``rx_tready`` falls with the queue
       full, the beats already between E0 and E3 still push writes. Results
       are lost and the write count never reaches 512.
     - high
     - Queued writes go ahead of sends. No operand read is granted while the
       queue holds 6 or more of its 8 entries. The beat at E1 waits, and the
       receive side backs up behind it.
     - ``test=bank_sorted`` and ``test=workload``, each checking every
       result, and the pipeline model under ``make model``
       (``pipeline_burst`` fills the queue from one bank,
       ``pipeline_burst8`` overflows it with the stall at 8)
   * - R2
     - P = 4. Rank 0 waits in round 0 for rank 1 while rank 2 streams 256
       round-1 beats. The limit reaches the transport two cycles after the
       64th beat is parked, so two or three more later-round beats arrive
       with no free entry. They cannot be withdrawn, rank 1's beats wait
       behind them, and the collective hangs.
     - high
     - The limit drops to the receive code while 6 or fewer entries are
       free. The contract states the loop and that beats are never
       withdrawn.
     - message model with the limit's delay under ``make model``
       (``messages``, and ``messages_late`` deadlocks when the limit never
       falls), and ``test=early_fill`` (rank 0 of 4 waits for rank 1 while
       rank 2 streams its 256 round-1 beats)
   * - R3
     - P = 4. Rank 0 in all-gather round 1 waits on a stalled link while
       ranks 2 and 3 finish, store, reload and begin the next collective.
       Their next-collective round-1 beats carry a lower round code, pass a
       limit by round alone, fill the early buffer and block rank 1's last
       beats.
     - medium
     - The limit carries the tag (``rx_limit_tag``), and the transport holds
       beats of a newer collective.
     - ``test=back_to_back``, in which the all-gather round-1 peer stalls
       while the next collective queues behind it
   * - R4
     - P = 2, R = 0. ``tx_tready`` is low for 16 cycles in round 0, so 496 of
       512 beats are sent when the last write retires. The round advances,
       the scoreboard is cleared, and the 16 unsent beats belong to no send
       region. Rank 1 never completes.
     - high
     - The send side keeps a separate round code, a region behind the receive
       round is released in full, and all-gather ends only when every send
       is issued and every write has retired.
     - ``test=backpressure`` at P = 2 and P = 8
   * - R5
     - P = 8, R = 5. Reduce-scatter round 2 and all-gather round 0 both go to
       rank 1. Per-bank send pointers let one bank move on to all-gather
       beats, one of which heads the queue to rank 1 and is held by rank 1's
       limit. The 28 round-2 beats behind it never arrive.
     - high
     - Sends go in strict round order, so one peer's beats arrive in round
       order. The contract says so.
     - message model (``messages`` under ``make model``) and
       ``test=slow_peers`` (a slow link to the peer of the last
       reduce-scatter and first all-gather round)
   * - R6
     - P = 8, round 2. Index 5 arrives twice, two cycles apart. Both copies
       see its scoreboard bit clear, since the first write lands 11 cycles
       later (12 at 8 lanes), and both are reduced. The count reaches 128 with index 77
       never received, and all-gather sends an unreduced beat.
     - medium
     - At E1 the beat is compared with the addresses in flight and in the
       write queue as well as its scoreboard bit. A match is dropped and
       counted.
     - ``test=errors`` (duplicates, stale tags, rounds past the last,
       indices out of range) and the pipeline model (``pipeline`` under
       ``make model``, a duplicate while the first copy is in flight)
   * - R7
     - After one configuration the request toggle is 1 on both sides. A
       fabric reset mid-round returns it to 0, and the core takes this as a
       request and captures reset values (rank 0, empty peer map) under
       beats in flight. The other way round, a start written during a core
       reset is lost while its acknowledge reads as matched.
     - high
     - Each reset is carried, synchronized, to the other domain, whose
       receivers then copy toggles instead of acting. The configuration is
       captured only while idle. START and ABORT during a core reset get an
       ERROR response.
     - ``test=resets`` and ``test=reset_sweep``, and the crossing unit test
       (``make cdc-unit``, part of ``make test``)
   * - R8
     - LANES = 8. With two adders per slice and no write mask on the macros,
       a row is complete one cycle later than at 16 lanes, and the two spare
       distribution stages of the 16-lane pipeline would make 13 cycles,
       over the 12 that the credit pool assumes.
     - medium
     - The latency is given for each LANES value. The bank command register
       in the bank scheduler takes one spare stage, so the latency is 11
       cycles at 16 lanes with one spare stage left, and 12 at 8 lanes with
       none.
     - ``make lanes8``, which builds LANES = 8, runs ``test=workload``,
       ``test=fp_corners``, ``test=sizes`` and ``test=back_to_back`` and
       compares LATENCY with the 8-lane value of 12 cycles. It is outside CI and sign-off, and its
       last recorded run (12 cycles, at db3ac6c) predates the RTL freeze at
       306067a, so it has not been run on the RTL of ``route-08``.
       ``test=workload`` reads LATENCY at 16 lanes (11 cycles in
       ``signoff-03``).
   * - R9
     - The first cell table summed to 89,300 rather than the 83,000 it
       stated, and left out the FIFOs' true size and about 3,500 SRAM hold
       buffers. A corrected count near 95,000 would have set LANES to 8 under
       a rule of the count nearest 82,000.
     - medium
     - The table is corrected (about 91,000 cells at 16 lanes, 67,000 at 8)
       and S is derived from it. The lane rule itself is replaced in C5.
     - ``make synth``, part of ``make test``. The netlist of ``route-08``
       has 90,662 cells (``signoff-04``), under 110,000, so LANES stays at
       16. No check compares the count with 110,000, which is read from the
       synthesis report.
   * - R10
     - Slices 2 and 3 fitted along the south edge only with macros turned by
       90 degrees, which puts 2,136 M4 pins on a horizontal edge. M4 is
       horizontal and on-grid only, and a via from M5 finds no enclosure
       inside the obstruction, so those pins cannot be reached.
     - high
     - Only R0, MX, MY and R180 are used. A slice is two facing pairs side by
       side (91 x 84 um), and slices 2 and 3 stand in one row at the south
       edge with their channels opening north.
     - the floorplan check (``scripts/check_floorplan.py``: no macro turned
       by 90 degrees, every macro's pin edge facing its channel) in
       ``make checks`` under ``make test`` and in ``make route-checks``
       under ``make signoff``, and the global and detailed routes of
       ``route-08`` in CI. Pin access is confirmed by sign-off's routing
       check on ``route-08`` (``signoff-04``, 6 of 6), and the router's
       own check counts no marker.
   * - R11
     - With two slice columns in the west arm, slice 0's channels hold
       2,016 um2, but its channel logic and four adders need about
       3,230 um2, and the corridor east of the arm also had to take the
       early buffer.
     - medium
     - Each slice is a block of four macros in a row with an open side for
       its lanes, and the early buffer moves off the lane corridors.
     - ``place-01`` to ``place-11``, the slice placement check
       (``scripts/check_slice.py``) in ``make checks`` and
       ``make route-checks`` (11,696 registers on their sites on
       ``route-08``, worst 0.000 um), and a report of the density of the
       lane regions (planned)
   * - R12
     - Each macro arm dissipates about 2.1 W/mm2 from the macros alone.
       Scaling the reference point of 2.7% at 1.6 W/mm2 with feeds 50 um
       apart gives about 3.5%, over the 3% limit.
     - medium
     - An M9 strap over every macro column with via stacks to the macros'
       M4 supply stripes. Sign-off is fed at bump footprints on a stated
       pitch of 40 um per rail.
     - sign-off's ir check, run by ``make signoff`` only: 35.2% on VDD on
       ``route-03``, whose M8 straps stopped at the macros, 3.51% on
       ``route-04`` with M8 straps across them, and 1.37% on VDD and 2.04%
       on VSS on ``route-06`` (``signoff-03``), and 1.93% on VDD and 2.06%
       on VSS on ``route-08`` (``signoff-04``), under the limit.
   * - R13
     - A separate trunk with the tree built only below listed nets leaves the
       gated branches unbalanced, by far more than the 33 ps allowed at port
       registers on three edges about 250 um apart.
     - medium
     - The tree builder builds the whole tree from the trunk's end, port
       registers are never gated, and their skew is checked at the tree
       stage.
     - port-register skew by interface with the clock check
       (``scripts/check_clock_skew.tcl``, ``make clock-check``), run by
       ``make signoff`` but not by ``make test``. On ``route-08`` the port
       registers are within 21.6 ps of their mean at SS, 17.5 ps at TT and
       15.6 ps at FF in both modes, against a limit of 33.4 ps. In the
       release run only the tree's check ran, and the routed check was run
       by hand on its build (``signoff_04_release.rst``).
   * - R14
     - 552 send pins at 0.18 um need 99.4 um of a 98 um edge, with no corner
       clearance, and the 1,030 DMA pins had no pitch.
     - medium
     - Pins at 0.192 um on each of two layers, DMA pins on M3 at 0.144 um
       plus M5 and M7, and 2 um clear at each corner. The send edge then
       needs 57 um of 101 um.
     - the floorplan check of ``make checks`` under ``make test`` and of
       ``make route-checks`` under ``make signoff`` (pin sides, layers,
       spacing and corner clearance)
   * - R15
     - The storage of the plan implies about 27,000 flops, not the 20,800
       that 16 chains of 1,300 hold.
     - medium
     - Chains of about 1,700 flops, balanced within 1%.
     - ``make scan``: the scan check (``scripts/check_scan.py``) of chain
       count and balance, and the shift test through all 16 chains, both
       seen to fail on a broken chain. ``make test`` runs them on the placed
       netlist and ``make signoff`` on the routed one. On ``route-08`` all
       16 chains, of 1,971 to 1,972 flops (31,544 flops in all), shift in
       the routed netlist.
   * - C1
     - P = 8, N = 1,024, rank 2, with rank 3 slow in round 0. If rank 3
       delivers addresses 0 to 255 first, rank 2 completes its round-1 sends
       and its send side moves two rounds ahead. The round-2 region then has
       bits set by round-0 writes, and partial sums of ranks 2 and 3 go to
       rank 6.
     - high
     - Release by round difference: up to the receive round in full, the
       receive round plus one by the scoreboard bits of the receive region,
       later rounds not at all.
     - ``test=send_ahead`` (the round-0 peer of rank 2 sends at half rate
       in ascending order, and every sent beat is checked) and the pipeline
       model under ``make model`` (``pipeline_weak`` fails under release by
       scoreboard bits alone)
   * - C2
     - The tag limit had no defined comparison. Under "not greater", the
       next collective's tag 0 passes a limit of 65535 early and its beats are
       dropped as stale, while tag 65535 beats left over after the move to
       tag 0 are held for ever. Under "equal", beats of an old tag that wait
       after an abort or a core reset are never presented and block their
       peer's queue.
     - high
     - Tags increase by one per collective and compare modulo 2^16. Older
       tags are presented and discarded, newer tags are held, and the round
       limit applies only to the equal tag. The host continues the sequence
       across aborts and resets.
     - ``test=back_to_back`` across the wrap and after an abort,
       ``test=errors`` (older and newer tags at every single-bit distance),
       and the message model (``messages`` under ``make model``)
   * - C3
     - After a core reset alone the core's copy of the request toggle is 0
       while the fabric's toggle is 1, and the core sees a start. After a
       fabric reset alone the fabric's toggle is 0 while the core's
       acknowledge is 1, and the fabric sees a completion.
     - high
     - A receiver copies the toggle without acting until its synchronizer
       has filled after its own reset. A sender that sees the other domain's
       reset cancels its unanswered request.
     - ``test=resets``, each reset alone in mid-traffic
   * - C4
     - The reset indication and the toggle it clears cross separately. If
       the toggle's synchronizer resolves a cycle earlier, or its wire is
       shorter, the other domain sees the toggle change one cycle before the
       reset and takes it as a request.
     - high
     - Each synchronized toggle passes two more receiving-clock stages than
       the readiness indication, the routing of both crossings is bounded by
       ``set_max_delay``, and that delay is included in the minimum reset
       length of 8 ns.
     - ``test=reset_sweep`` (minimum-length resets across a start
       handshake), the crossing unit test (``make cdc-unit``, with a toggle
       or readiness indication arriving late), and sign-off's crossings
       check, run by ``make signoff`` only, which passed 9 of 9 on
       ``route-08`` (``signoff-04``).
   * - C5
     - Under the rule of the count nearest 82,000, a 4% growth of the
       16-lane design (to about 94,600) is 12,600 away against 12,300 for 8
       lanes. The rule picks 8 lanes, and the stream rate falls below its
       floor of 98%.
     - medium
     - LANES stays at 16 while the synthesized count is at most 110,000
       cells, and fewer lanes are considered only above that.
     - ``make synth``, as in R9. The netlist of ``route-08`` has 90,662
       cells (``signoff-04``), under 110,000, so LANES stays at 16.
