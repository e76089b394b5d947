Protocol models
===============

We checked the round protocol with two Murphi models before the sequencer RTL was written. The
message model (``model/murphi/messages.m``) plays four ranks that exchange beats through the
transport, with the receive limit and its delays. The pipeline model (``model/murphi/pipeline.m``)
follows one rank cycle by cycle through the receive pipeline, the bank scheduler, the write queue,
the scoreboard and the send side. Both are checked with rumur. ``make model`` builds and runs
every configuration in the table below and fails if a run does not give its expected verdict. It
runs outside CI and needs the Debian package ``rumur``.

Data is abstract in both models. A beat carries the set of ranks whose inputs it sums, held as a
bit-set, because the order of additions is not at issue. A reduce asserts that the operand and the
received set are disjoint, so a contribution counted twice is an error at the write, and a missing
one shows up in the final check that every beat holds every rank.

Runs
----

All runs use four threads and a limit of 300 s. The time is wall-clock on the build machine.

=================  ===========================================  ==========  ======  ==========================================
run                configuration                                states      time    verdict
=================  ===========================================  ==========  ======  ==========================================
messages           P = 4, N = 4, two collectives, early buffer  11,381,391  212 s   pass
                   of 2 with the limit falling at 1 free
messages_late      one collective, early buffer of 1, limit     2,456,425   51 s    deadlock (expected)
                   never falls
pipeline           P = 8, N = 8, rank 2, two banks, one         3,005,676   86 s    pass
                   duplicate, the stated release rule
pipeline_weak      as pipeline, release by scoreboard bits      367,774     5 s     beat sent without its complete partial
                   alone                                                            sum (expected)
pipeline_burst     P = 2, N = 32, rank 1, one bank, ascending   6,647,499   89 s    pass
                   order, queue stall at 6
pipeline_burst8    as pipeline_burst, queue stall at 8          3,989       0 s     write queue overflow (expected)
=================  ===========================================  ==========  ======  ==========================================

The rules as the specification states them passed every check. Both deliberately weakened rules
failed, and so did the limit without its threshold. No rule had to be changed.

Message model
-------------

Each rank holds its buffer, scoreboard, write count, receive and send codes, the early buffer and
the registered limit (``rx_limit_tag``, ``rx_limit_round``). Each directed link between partners is
a FIFO, so one peer's beats arrive in the order they were sent, and the transport picks for each
receiver among the heads of its links. A head that is outside the limit stays where it is while the
other link moves, which is how the transport keeps peers apart. A chosen beat is held at the port
until it is taken and is never withdrawn.

One rule is one core clock of one rank. The rank first replays an early-buffer entry of the
receive code, or else classifies the beat at its port (reduce or copy, park, or wait when the early
buffer is full). The transport then chooses the next beat against the limit it sampled, and the
limit register is loaded from the new state. A send is a separate rule, so a rank's send side can
run at any speed against its receive side, which covers backpressure on ``tx``. Ranks step in any
interleaving, so every rank can stall for any time, including the single stalled rank of the
design review.

Each collective starts with the rank's buffer holding only its own input. The load, store and idle
phases are folded into a start step (new tag, receive code rs0, ``rx_tready`` low) and a step that
opens the port. The second collective starts as soon as the first has stored, so fast ranks send
second-collective beats to ranks that are still in the first.

Checks:

* A beat that the receiver's state does not expect is an error: a stale or newer tag, a code
  already finished, or a beat whose scoreboard bit is set.
* Every beat sent carries exactly the sum of its sender's sub-cube for that round (all ranks in
  all-gather).
* A link never carries a lower code behind a higher one of the same tag.
* When reduce-scatter ends every owned beat holds all four ranks, and when all-gather ends every
  beat does. The early buffer is empty at the end of each collective.
* Every run ends with all collectives done. There is a rest rule enabled only then, and rumur's
  stuttering deadlock check flags every other state in which no step changes anything.

Tags are compared modulo 4 in the model instead of 2^16. A rank cannot finish collective k + 1
before its partners have started it, so the tags present at any time differ by at most one, and
only the differences -1, 0 and +1 occur. Modulo 4 tells these apart exactly as modulo 2^16 does
(one older, equal, newer). The first collective has tag 3 and the second tag 0, so the wrap is
covered, and the limit's reset tag 0 equals the second tag, which is harmless because no rank
can reach the second collective before every rank has started the first.

Receive limit scaling
~~~~~~~~~~~~~~~~~~~~~

The threshold must cover every later-round beat that can still arrive after the park that brings
the free count down to it. In the model the limit register is loaded at the end of the cycle of
that park, and the transport's next choice already sees it. The only beat chosen under the old
limit is the one waiting at the port, so the model's margin is one beat. We use an early buffer of
2 entries with the limit falling at 1 or fewer free, which is the design's 64 and 6 scaled to the
model's loop.

In the RTL the same count is longer. After the park that leaves 6 free, later beats can still sit in
the receive register and its skid queue, at E1, and at the port, and the transport can present the
beats it chose before it sampled the lowered limit. The threshold of 6 holds only while these add up
to 6 or fewer, so the RTL must keep the delay from the park to ``rx_limit_round`` at one register
and the integration notes must keep the transport's choice delay at one cycle.

Pipeline model
--------------

The model follows rank 2 of P = 8 with N = 8, so the rounds have 4, 2 and 1 beats. It keeps the
pipeline's registers and the buffer's banks, with these scaled sizes:

=====================  ===================================  =====================================
item                   design                               model
=====================  ===================================  =====================================
banks                  4, XOR fold of a[9:0]                2, parity of the address (1 in burst)
beats in flight        E2 to E10, 9 stages (10 at 8 lanes)  3 stages
operand read to write  E4 to E11, 7 cycles (8 at 8 lanes)   2 cycles
write queue            8 entries, stall at 6                8 entries, stall at 6
early buffer           64, limit at 6 free                  3, limit at 2 free
send FIFO              8                                    2
=====================  ===================================  =====================================

In the design the bank scheduler decides every access three edges ahead. The operand read of the
beat leaving E1, the result write of the beat leaving E8 (E9 at 8 lanes), one queued write and the
send read are decided together, and the operand read is made at E4 and the result write at E11 (E12
at 8 lanes). The model has no such lead. A beat leaves E1 into the first of its three stages, makes
its operand read there in the next cycle, and writes from the last stage. Each cycle the bank of the
operand read is taken first. The result in the last stage writes if its bank is free and otherwise
enters the write queue. The oldest queued write whose bank is still free retires next, and the send
read takes the lowest remaining bank whose pointer holds a released beat. A write sets its
scoreboard bit and counts toward the round when it retires, and the round advances in the cycle the
count reaches the half size. E1 classifies against the code at the start of the cycle and checks the
address against the three stages, the write queue and the scoreboard, as the design checks it
against E2 to E10 (E11 at 8 lanes), the write queue and the scoreboard. The early buffer is read one
cycle ahead of E1 and holds the port meanwhile.

The models were written before the bank command stage was added, and the pipeline model still
encodes the shorter pipeline. Its stages are labelled E2 (operand read) to E9 (result) in the
source, and their depth of 3 is scaled from the 8 stages of that pipeline, in which the operand read
was made at E2, the result written at E9 and the scoreboard bit set 10 cycles after acceptance. In
the current pipeline a beat is in flight from E2 to E10 and its bit is set 11 cycles after
acceptance (12 at 8 lanes). The models have not been changed or run again for it. We expect their
results to carry over, for three reasons. The operand read and the result write of a beat are still
7 cycles apart at 16 lanes (E2 to E9 then, E4 to E11 now), so the same bank collisions occur. The
duplicate check still covers a beat from the time it leaves E1 to its write, which is what the
model's stages stand for at any depth. The queue margin of the RTL is tighter than the model's, as
described below.

The peers are the environment. Each peer sends its rounds in order, any index order within a round
(ascending in the burst runs), within the registered limit, with gaps of any length, and may inject
one duplicate of a beat it has already sent in its current round. A peer's all-gather beat waits
until this rank has issued the reduce-scatter beat that it depends on. ``tx_tready`` is free in
every cycle except in the burst runs.

Checks are no write queue overflow, no contribution counted twice, every sent beat equal to its
round's partial sum when it is read from the buffer, codes on ``tx`` never decreasing, every beat
complete at the end, and the end reached from every state (as in the message model).

Two configurations cover what one small model cannot. The main run (P = 8, N = 8, two banks) has
the collision cases: an operand read, a queued write and a send read on one bank, a duplicate
while the first copy is in flight, beats of later rounds, and round advances with sends held back
by ``tx_tready``. The queue cannot fill there, because a round ends only when its writes have all
retired and the largest round has 4 beats. The burst runs (P = 2, N = 32, one bank, tx always ready)
stream 16 beats of one bank back to back, which fills the queue as the bank-sorted order of the
design review does.

Write queue margin
~~~~~~~~~~~~~~~~~~

In the model a beat may leave E1 while the queue count at the start of the cycle is below the stall,
and it makes its operand read in the next cycle. A beat let through at count 5 is followed by a push
in the same cycle, from the read of the beat ahead of it, and by one more when its own read meets
the next result on its bank, so the queue peaks at 7 with the stall at 6. With the stall at 8 the
same sequence pushes a ninth entry, which ``pipeline_burst8`` shows. A stall at 7 would still fit,
so 6 leaves one spare entry in the model.

The RTL is one entry tighter. Its hold is also set from the count at the start of the cycle, but
the operand read of the beat leaving E1 and the result write that it displaces into the queue are
decided in the same cycle, so no push follows once the hold is set. The RTL's queue peaks at 6 with
two spare entries, and the model's margin covers it.

Send release
~~~~~~~~~~~~

``WEAK_RELEASE`` replaces the release rule of the specification (Round barrier and send release) by
the plan's first wording, in which a beat of a later send round is released as soon as its
scoreboard bit is set. ``pipeline_weak`` fails with that rule and ``pipeline`` passes with the
stated one (send code at or behind the receive code released in full, one ahead by the bits of the
receive region, further ahead not released).

Counterexamples
---------------

Each scenario below is the shortest trace rumur found, written so that a testbench run can replay
it at the design's sizes.

Send two rounds ahead (``pipeline_weak``)
  P = 8, rank 2 (model N = 8; at N = 1,024 the same holds with 512, 256 and 128 beats per round).
  ``tx_tready`` is high throughout. Rank 3 sends its round-0 beats slowly, one every other cycle at
  N = 1,024. Beats of later rounds from ranks 0 and 6 may arrive and are parked.

  1. Rank 2 issues all its round-0 sends, which are released in full.
  2. Rank 3's round-0 beats for addresses 3, 0 and 1 retire in that order (a duplicate of address 0
     is dropped on the way), so their scoreboard bits are set while the receive code is still rs0.
  3. The round-1 send region (addresses 0 and 1 in the model) is released by those bits, both beats
     are sent to rank 0, and the send code moves to rs2 with the receive code at rs0.
  4. The round-2 send beat at address 3 has its rs0 bit set. Under the weak rule it is read and
     sent to rank 6 holding ranks 2 and 3 only, where ranks 0, 1, 2 and 3 are required.

  Under the stated rule step 4 waits until the receive code reaches rs1 and the round-1
  contributions have been written. A testbench run passes if no rs2 beat leaves rank 2 before its
  receive code reaches rs1.

Write queue at threshold 8 (``pipeline_burst8``)
  One bank, one peer streaming reduce-scatter beats of that bank back to back, ``tx_tready`` high.
  From the third beat on, every result meets the operand read of a later beat on the same bank, so
  one entry is pushed each cycle and none can retire. The count reaches 8 while a granted read is
  already in the first stage, and the result it meets is the ninth push. At P = 8, N = 1,024 the
  design review's bank-sorted round 0 (all bank-0 beats first, no gaps) is the same case. The RTL's
  queue stops at 6 there, and ``test=bank_sorted`` checks that no result is lost.

Limit without a threshold (``messages_late``)
  P = 4, N = 4, one collective, an early buffer of one entry and a limit that stays at the last code.

  1. Rank 1 sends its two round-0 beats to rank 0. Rank 0 takes the one for its address 1, and the
     transport then presents rank 2's beats first, which it may.
  2. Rank 0 sends its round-1 beat (address 1), which is released by that scoreboard bit, to rank 2.
     Rank 2, already done with round 0 against rank 3, completes round 1 and sends its round-1 and
     all-gather-0 beats to rank 0.
  3. Rank 0, still in round 0, parks the round-1 beat and fills its early buffer. The all-gather
     beat is at the port and waits, and rank 1's remaining round-0 beat can never be taken.

  At the design's size this is the design review's case of a peer several rounds ahead filling the
  64 entries. A testbench run with rank 1 of P = 4 held back and rank 2 streaming must end with
  every collective complete and no stall of the port.

What the models leave out
-------------------------

* The message model with N = 8 (4 and 2 beats per round) did not finish in 300 s (more than
  60 million states), so the checked run has N = 4, one and two beats per round. At N = 4 at most
  two beats can be early at one rank, so a limit that falls one beat too late (2 entries, falling at
  0 free) cannot overflow. Only the limit without a threshold was shown to fail.
* rumur's liveness properties proved far too slowly at these sizes, so completion is checked as
  described above. This relies on the models having no cycles other than idle steps, which holds
  because every step that changes the state moves a beat forward or settles the limit register.
* The message model completes a write at classification, so it has no write queue, and its E0 and
  E1 are one register. The pipeline model has a single E0 register (no skid) and lets the transport
  choose at acceptance, so it does not repeat the limit's loop.
* The pipeline model does not send beats with a wrong tag, a finished collective or an index out
  of range, so the ERRORS and STALE paths are not exercised. Its duplicates come from the current
  round of a peer only.
* LANES = 8 (two cycles per beat), load, store, abort, resets and the counters are not modelled.
* The burst runs fix the index order and keep ``tx_tready`` high, and have no duplicates.

Decisions taken for the models
------------------------------

The specification does not state these points. Where the RTL does otherwise, it is said here.

* The operand grant is made at E1 from the queue count at the start of the cycle. The RTL does the
  same, but decides the read and the write it displaces in one cycle (see Write queue margin).
* The send read takes the lowest free bank whose pointer holds a released beat. The RTL takes the
  free bank whose pointer is furthest behind, the lowest on a tie, so the four pointers drain
  evenly.
* A per-bank send pointer stops at its first unsent beat, released or not, and the other banks'
  pointers go on.
* All-gather beats are not held by the queue stall, because they make no operand read and their
  results never meet one.
* E1 sees the write that retires in the same cycle as in flight, so a duplicate of it is dropped.
* The round advances in the cycle its last write retires, and a beat classified in that cycle is
  judged against the old code (parked, then replayed).
* A peer's all-gather beat needs only this rank's matching reduce-scatter beat to have been read for
  sending, which allows more than a real peer can do.
* The receive limit in idle after a collective carries the old tag and the last code.
