Function checks
===============

The sign-off command's function checks on the RTL. Each figure names the
commit it was measured on.

======================  ==========================  ===============================
Check                   Result                      Commit
======================  ==========================  ===============================
design, bench           14 of 14, 16 of 16 items    166ded7 (signoff-09)
stream rate (workload)  99.0%, lowest of 48 orders  166ded7 (signoff-09)
stream rate (check)     98.1%, lowest of 2,048      85a5b4a
receive latency         11 cycles (12 at 8 lanes)   166ded7 (8 lanes: 85a5b4a)
allreduce cycles        2,906                       166ded7 (signoff-09)
coverage                lines 98.9%, branches       166ded7 (signoff-09)
                        98.6%, no exclusions
mutants, all modules    27 of 30 (26 needed)        166ded7 (signoff-09)
mutants, control        17 of 20 (14 needed)        166ded7 (signoff-09)
======================  ==========================  ===============================

RTL repairs
-----------

Each repair below came with a test that fails on the RTL before it and passes
after it. The tests run inside the existing runs, since the sign-off bench
allows twelve. The failing lines were read on e4d21b2.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - defect
     - test
     - line on the RTL before the repair
   * - a finished collective's last sends lost at the next START or ABORT
     - ``back_to_back``: the last six sends held past the store, then each of
       the four commands that can follow (also at 8 lanes)
     - ``tag 3: DONE_COUNT 5, STATUS 00008803 and irq 1 with 6 of its 256
       sends not yet taken``
   * - a store beat held across an ABORT ends the next STORE
     - ``backpressure``: the last beat of a two-beat store held across an
       ABORT, the next store held for 200 cycles
     - ``tag 23 not stored after 20000 cycles``
   * - ABORT, ABORT, START acted on out of order
     - ``back_to_back``: two ABORTs in consecutive transfers and a START 0 to
       2 fabric cycles later, at a random point of a load or exchange
     - ``tag 4 not stored after 8000 cycles``
   * - CTRL = 3 depends on the skew between the two request bits
     - crossing unit bench, both request bits delayed by one core cycle in
       turn
     - ``request skew 2: CTRL = 3 gives LOAD for 1 cycles, expected 21``
   * - an out-of-range index of an earlier round counted as a duplicate
     - ``errors``: indices 540, 31 and 32 of round {0, 0} and 15 and 16 of
       {0, 1} at P = 4, and 361 of {1, 0} with the receive side finished
     - ``IRQ_STATUS 00000000 irq 0 after index 540 in round {0, 0}, expected
       the error alone``
   * - the error interrupt misses a load error right after one
     - ``errors``: four load errors in back-to-back collectives, the error
       bit cleared before each START
     - ``IRQ_STATUS 00000001 irq 0 after load error 1 of a series``
   * - STATUS shows old fields in the first read of a core reset
     - ``resets``: STATUS read in every fabric cycle across core resets in
       the load, the exchange and the store
     - ``STATUS 0000aa24 in core reset, read 1 of the reset``

The send-first rule at the tail of a send round was mended once more at
85a5b4a. Its test is the stream-rate check, which runs outside the sign-off
bench since it takes 2,048 orders (``make stream-rate``, in CI): on the RTL of
15c1e08 it fails with 13 orders below 98%, the first line of its list being

::

    FAIL seed 1 tag 108: 97.0% is below 98% (rx 100.0, tx 97.0)

and on 85a5b4a it passes with 98.1% at its lowest. The run record
"Send-first rule mended and laid out" gives the measurements and the rules
tried.

The CTRL = 3 step of ``back_to_back`` passes on the old RTL as well, since a
testbench at the ports cannot skew the two request bits; the crossing unit
bench shows that case. The send peer register now resets to a constant and
loads the rank only when a start is taken. Nothing at the ports depends on it,
so no test shows the change.


Mutants
-------

Both bars pass at bd2d511 and at a5c60cf. At 78002e8 the all-modules draw had 24 of 30, and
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

============  ========  ========  ========  ========
Draw          78002e8   bd2d511   a5c60cf   166ded7
============  ========  ========  ========  ========
all modules   24 of 30  27 of 30  27 of 30  27 of 30
control       16 of 20  16 of 20  18 of 20  17 of 20
============  ========  ========  ========  ========

The ``bank_sorted`` run now takes about 2 s and all twelve runs 7.1 s, inside the
40 s that the sign-off bench allows.

The RTL repairs moved the control draw again. At a5c60cf it sets aside one
mutant (105, a slice's stage-9 valid held at 1, set aside by the check and
not proved), and its survivors are 11, 14 and 20 of the first draw and
98 and 108 of the second, the same places as 97 and 107 at bd2d511:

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
98       ``are_early``, refill forced valid                  the buffer never fills under the
                                                             transport's contract
108      ``are_slice``, return register gate enable          extra loads that nothing reads
=======  ==================================================  ==========================================

The scoreboard's new output moved its part of the control draw at 85a5b4a,
which drew a new mutant, 100: the row compare of a retiring write inverted
in the released bit of the second row of bank 1's next send region, as the
pointers load for a new round. It survives in signoff-08 and signoff-09, and
no better test was written for it, which is listed as a weakness. It changes
that bit only when a write of bank 1 retires in the cycle before the
pointers load and that row is not yet written; the runs reach the end of a
send round ahead of the receive side only in ``send_ahead``, whose ascending
order has written the row by then.

Weaknesses
----------

* The sign-off bench reads the stream rate over the workload's 48 round-0
  orders, and the stream-rate check over 2,048. Over 20,480 orders (160 seeds)
  9 read below 98% at b396dc0, the lowest 96.8%, so the goal is missed for
  random orders (README, the specification's Bench figures, and the pending
  list's row ``stream_rate``). Each of them has one bank taking most of the
  receive stream's beats near the end of round 0.
* The paced orders of ``bank_sorted`` model the write queue without send
  reads, and the send-first rule takes the tail bank from queued writes, so
  their ``rx_tready`` check ends at the tail of the send round, seen at the
  send port and judged 16 cycles late. The queue rule in the tail itself is
  checked by no model; the paced orders drop ``rx_tready`` in 0 to 34 cycles
  of that tail.
* Control mutant 100 survives (above) with no better test; a round whose
  sends end while a random-order receive still writes bank 1 would be needed.
* The ``back_to_back`` step that writes CTRL = 3 in IDLE also passes on the
  RTL before the crossing repair, since the ports cannot skew the two request
  bits. The crossing unit bench covers that case.
* An ABORT written after the store ends but before the last held sends leave
  still drops them. The collective is not done at that point, so the abort
  rule applies.
* The uncovered lines are the early buffer running completely full, counter
  saturation, and a duplicate that meets its own queued write in the cycle that
  write retires.
* The paced orders are written for ``p2_n1024_r1`` and for the stage timing of
  16 lanes. If the operand read or the result write moves, the model no longer
  matches the engine, and the run fails with ``rx_tready`` falling or with the
  model at the threshold. The orders must then be written again with the new
  offsets.
