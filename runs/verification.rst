Function checks
===============

The sign-off command's function checks on the RTL. Each figure names the
commit it was measured on.

======================  ==========================  ===============================
Check                   Result                      Commit
======================  ==========================  ===============================
design, bench           14 of 14, 16 of 16 items    bd2d511
stream rate (workload)  99.6%                       bd2d511
receive latency         11 cycles (12 at 8 lanes)   bd2d511 (8 lanes: db3ac6c)
allreduce cycles        2,906                       bd2d511
coverage                lines 98.7%, branches       bd2d511
                        98.3%, no exclusions
mutants, all modules    27 of 30 (26 needed)        bd2d511
mutants, control        16 of 20 (14 needed)        bd2d511
======================  ==========================  ===============================

Mutants
-------

Both bars pass at bd2d511. At 78002e8 the all-modules draw had 24 of 30, and
four of its survivors broke the age order of the write queue in
``are_bank_sched``, either in the order of a bank's own writes or in the age of
a bank's next write against the oldest writes of the other banks. Such an
error retires a younger write ahead of an older one of another bank. Every
write still lands, and the random and bank-sorted orders of the bench never
left the queue in a state where that choice changed what the ports see.

The specification makes the order visible through the stall threshold. Each
edge retires the oldest queued write whose bank is free, and ``rx_tready``
falls while the queue holds 6 or more writes. The ``bank_sorted`` run now ends
with eight two-rank collectives (``p2_n1024_r1``) whose round-0 peer sends its
beats by bank in a fixed order, one symbol per cycle. The testbench keeps a
model of the queue rule, with the operand read 4 edges and the result write 11
edges after a beat is accepted, and fails the run if ``rx_tready`` falls in
such a round. The orders come from ``tests/cases/make_paced_orders.py``, a
beam search over the same model. They hold the model at 5 writes for most of
the round, and after an edge where writes of two banks could retire they send
operand reads on the bank that the queue is left holding, so a queue that had
retired the other write reaches 6. Each order turns the bank names by its
number. On the unchanged RTL the run reads as follows, and ``rx_tready`` never
falls.

::

    paced order 0: 512 beats in 566 cycles, queue model at 5 in 444, 70 of 139 contested edges taken to the threshold
    paced order 3: 512 beats in 558 cycles, queue model at 5 in 422, 74 of 131 contested edges taken to the threshold
    paced order 7: 512 beats in 579 cycles, queue model at 5 in 491, 69 of 156 contested edges taken to the threshold

The slice change at 306067a moved the draw, so the mutant numbers below are
those of bd2d511. The run catches 2 and 18 by ``rx_tready`` falling with the
model at 5. The former 29, a lost head in the search of a bank's next write,
is no longer drawn. A hand-made copy of it fails the same run with wrong send
and store data.

============  ========  ========
Draw          78002e8   bd2d511
============  ========  ========
all modules   24 of 30  27 of 30
control       16 of 20  16 of 20
============  ========  ========

The ``bank_sorted`` run now takes about 2 s and all twelve runs 7.1 s, inside the
40 s that the sign-off bench allows.

The survivors at bd2d511:

=======  ==================================================  ==========================================
Mutant   Place                                               Why no run catches it
=======  ==================================================  ==========================================
11       ``are_scoreboard``, lookup row bit of pointer 3     it flips the lowest address bit of a row
                                                             that the pointer has moved to, which only
                                                             a one-beat receive region compares, and a
                                                             pointer that has moved is past that
                                                             region's only row
14       ``u_cdc.u_request_sync``, output bit inverted       the edge detector's copy follows the
                                                             output, so both invert together and the
                                                             events after a reset are the same
20       ``are_bank_sched``, ``head_before``                 an age-order error like 2 and 18, which
                                                             needs bank 1's oldest write and a later
                                                             write of another bank in two particular
                                                             queue entries, a placement that the paced
                                                             orders reach only by chance
93       ``are_cdc``, snapshot acknowledge copy inverted     snapshots come more often and still whole
                                                             in a zero-delay simulation
97       ``are_early``, refill forced valid                  the buffer never fills under the
                                                             transport's contract
99       ``are_scoreboard``, retire forwarding at a load     needs a retire in bank 1 in exactly that
                                                             cycle
107      ``are_slice``, return register gate enable          extra loads that nothing reads
=======  ==================================================  ==========================================

Weaknesses
----------

* The stream rate depends on the beat order that the simulator's seed draws in
  the testbench. The workload reads 97.9% with the default seed, under the 98%
  floor, and 99.6% with seed 1, which the sign-off bench sets. Over seeds 1 to
  100 it ranged from 97.7% (seed 98, the only one under the floor) to 100.0%,
  with a mean of 99.4%. The receive side took its 512 round-0 beats in 512
  cycles in all but one run, so the figure is the send side's. Send reads have
  the lowest bank priority, so one bank falls behind the others, and at the end
  of round 0 every receive access to that bank costs a send cycle (11 cycles
  with the default seed and 2 with seed 1, counted with a probe that was not
  kept, at 08e2a2e).
* The uncovered lines are the early buffer running completely full, counter
  saturation, and a duplicate that meets its own queued write in the cycle that
  write retires.
* The paced orders are written for ``p2_n1024_r1`` and for the stage timing of
  16 lanes. If the operand read or the result write moves, the model no longer
  matches the engine, and the run fails with ``rx_tready`` falling or with the
  model at the threshold. The orders must then be written again with the new
  offsets.
