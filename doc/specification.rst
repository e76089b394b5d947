=========================
Cassino-ARE specification
=========================

Cassino-ARE is the allreduce engine of one 800G port of the scale-out
training endpoint. The endpoint carries four of them, so the block is hardened
once and placed four times. The engine is rank R of P ranks (P a power of two
from 2 to 64) and runs a halving-doubling allreduce on FP32 data. It holds a
local segment of up to 64 KB (1,024 beats of 512 bits), exchanges halves of it
with its peers through the port's transport block, and adds the received
values into its local copy with 16 FP32 adders. Each cycle of core_clk (1.5 GHz) one
512-bit beat is received, reduced and written, and one beat is sent, which is
768 Gb/s in each direction. The host loads the segment and stores the result
over two DMA streams and programs the engine over AHB-Lite.

The ports and registers, and what is seen at them, are given in the Interface
document. The transport and the endpoint top find their part in the
Integration notes. The cases that the review of this plan worked through are
listed in the Design review.


Function
========

A collective has n = log2 P reduce-scatter rounds followed by n all-gather
rounds. In reduce-scatter round r the engine exchanges with peer R xor 2^r.
It sends the half of its current region that it gives up and adds the half
that the peer sends into the half that it keeps. After n rounds the engine
owns N/P beats of fully reduced data. All-gather replays the rounds in
reverse. In each round the engine sends everything that it owns so far and
writes the half that it receives without adding.

Each phase moves N(1 - 1/P) beats in each direction. For P = 8 and a 64 KB
segment that is 512 + 256 + 128 = 896 beats in reduce-scatter and as many in
all-gather, 1,792 beats each way.

Every lane is an IEEE binary32 adder with these rules, so results are
bit-exact against the reference model:

* Rounding is to nearest, ties to even.
* Subnormal inputs, and results below the smallest normal, are flushed to zero
  of the same sign.
* Any NaN operand, and the sum of opposite infinities, gives the canonical
  quiet NaN 0x7FC00000.
* An exact zero sum is +0 unless both operands are -0.

A beat holds 16 FP32 words. Word l occupies bits 32l+31 to 32l and is added
by lane l.

The number of lanes is the parameter ``LANES`` of ``cassino_are``, 16 by
default. The value 8 is accepted: each slice then has two adders and reduces
its 128 bits in two halves over two cycles, so a beat takes two cycles
(384 Gb/s). The choice between them is made by the rule under `Size and the
LANES rule`_.


Buffer layout and remap
=======================

Addresses and rounds
--------------------

The segment has N = 2^m beats, where m is set by the segment size register and
lies between n and 10. A beat's buffer address a has m bits, and the bits at m
and above are zero.

A round is named by a 4-bit code {phase, round}. Phase 0 is reduce-scatter
round r and phase 1 is all-gather round g, so the codes of one collective
increase in time order, from {0, 0} to the last code {1, n-1}. Both phases use
the split round r', which is r in reduce-scatter and n-1-g in all-gather. A
round splits the current region on bit k = m-1-r' and moves H = 2^k beats
each way.

The receive address of a beat with index i in a round is built as follows:

* The bits above k are fixed by the rounds already done, a[m-1-j] = R[j] for
  j < r'.
* Bit k is R[r'] in reduce-scatter, because R receives the half that it keeps,
  and the inverse of R[r'] in all-gather.
* The bits below k are the index, a[k-1:0] = i[k-1:0].

The send address is the same with bit k inverted. The peer of a round is
R xor 2^r', and an index is in range when it is below H. The remap is only a
concatenation of rank bits and index bits, so it costs a mux per address bit.

Worked example
--------------

For P = 8, N = 1,024 and R = 5 (binary 101), n = 3 and m = 10:

.. list-table::
   :header-rows: 1

   * - round
     - peer
     - split bit k
     - receives
     - sends
   * - reduce-scatter 0
     - 4
     - 9
     - 512 to 1023
     - 0 to 511
   * - reduce-scatter 1
     - 7
     - 8
     - 512 to 767
     - 768 to 1023
   * - reduce-scatter 2
     - 1
     - 7
     - 640 to 767
     - 512 to 639
   * - all-gather 0
     - 1
     - 7
     - 512 to 639
     - 640 to 767
   * - all-gather 1
     - 7
     - 8
     - 768 to 1023
     - 512 to 767
   * - all-gather 2
     - 4
     - 9
     - 0 to 511
     - 512 to 1023

After reduce-scatter the engine owns addresses 640 to 767. Note that the last
reduce-scatter round and the first all-gather round have the same peer.

Take index 37 in reduce-scatter round 1. Bit 9 is R[0] = 1, bit 8 is
R[1] = 0 and the low 8 bits are 37, so the address is 512 + 37 = 549.

Banks and slices
----------------

The sixteen 256x128 macros form four banks of four. A bank holds 256 beats,
one beat per row across its four macros, and the row is a[9:2]. The bank is a
fold of the address:

   bank = a[1:0] xor a[3:2] xor a[5:4] xor a[7:6] xor a[9:8]

The fold spreads both sequential and strided orders over the four banks. For
address 549 (binary 10 0010 0101) the fold gives 01 xor 01 xor 10 xor 00 xor
10 = 00, so the beat is in bank 0, row 137. Addresses 512 to 515 go to banks
2, 3, 0 and 1, and so do addresses 512, 516, 520 and 524.

Macro column c of every bank holds bits 128c+127 to 128c of the beat. Column
c, its four macros (one per bank) and lanes 4c to 4c+3 form slice c, so no
data bit leaves its slice between the macros and the adders.

The early buffer is a separate store of 64 beats in the two 64x256 macros,
which hold the low and the high 256 bits of a beat.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - unit
     - module
     - contents
   * - receive port
     - ``are_rx``
     - skid and receive registers, sideband and duplicate checks, round
       classification, receive limit
   * - early buffer
     - ``are_early``
     - two 64x256 macros (64 beats), tag table, replay
   * - round sequencer
     - ``are_seq``
     - phase machine, receive and send round codes, remap, peer map,
       configuration capture
   * - scoreboard
     - ``are_scoreboard``
     - one flop per beat, retired-write counter, send release
   * - bank scheduler
     - ``are_bank_sched``
     - bank grant per cycle, control of the 8-entry write queue
   * - slice logic (4)
     - ``are_slice``
     - per-bank address and enable registers, read mux, operand and result
       registers, write queue data, received-data delay, the slice's adders
   * - FP32 adder (16)
     - ``are_fp32_add``
     - one lane, operand register and four further stages
   * - send port
     - ``are_tx``
     - 8-entry send FIFO, read issue, sideband, destination from the peer map
   * - DMA
     - ``are_dma``
     - load writes in order, store reads through an 8-entry FIFO
   * - host registers
     - ``are_regs``
     - AHB-Lite slave, register file, interrupt, in fabric_clk
   * - crossings
     - ``are_cdc``
     - command toggles, status snapshot, readiness of each domain
   * - wrappers
     - ``are_sram_256x128``, ``are_sram_64x256``, ``are_clock_gate``,
       ``are_sync``, ``are_reset_sync``
     - kit macros, clock gate and synchronizer cells

The cell and flop estimate of each unit is under `Size and the LANES rule`_.


Memory scheduling
=================

Each bank serves one access a cycle. During reduce-scatter three streams
compete for the four banks:

* the operand read (O) of a received beat at E4, which cannot wait because
  the received data is already in the pipeline
* the result write (W) of a beat from the result register at E11 (E12 at 8
  lanes)
* the send read (S), from four per-bank send pointers

The bank scheduler grants every access three edges ahead, so the O of the
beat leaving E1 and the W of the beat leaving E8 (E9 at 8 lanes) are decided
in the same cycle. The command is registered in the scheduler and again in
the slices beside the macros, which for an O is at E2 and E3.

The grant in each cycle and bank is, in order of priority: O, then W, then
one entry of the write queue (the oldest whose bank is free), then S. A W
that finds its bank taken by an O enters the 8-entry write queue. Queued
writes go ahead of sends because a write that waits also holds back the
round barrier. S takes one free bank whose send pointer holds a released
beat, the one furthest behind if there are several. Load writes and store
reads are single streams in LOAD and STORE, and all-gather has no operand
read (the received value is written as it is).

The tail of a send round is the exception. O, W and a queued write take at
most three banks, so S always finds a free bank while three or four banks
still hold a send of the round. The last rows of a round, however, lie in one
or two banks, and the receive stream's O and W can keep exactly those banks
busy for ten cycles or more. So when two banks or fewer still hold a send of
the round, released or not, and the round has 16 sends or fewer left, we
register the one furthest behind as the send-first bank. In the next cycle
its S goes ahead of the write queue at any queue level, which adds no entry.
It goes ahead of W too while the queue holds 4 entries or fewer, and, once
the send-first S has been refused its bank in four cycles in a row, while the
queue holds 7 or fewer. A W that loses its bank to the send-first S enters
the write queue, as it does after an O. Only an O still comes first.

The tail is told by the banks that still hold a send, not by those with a
released one: in a later round a bank whose rows wait for their release
would otherwise start a tail in the middle of the round, and its S would keep
the bank from the queued writes until the receive side is held. The
send-first bank comes from four flops, like the W bank, the queue tests read
the registered count, and a 3-bit count of refused cycles sits beside them,
so the grant adds one input to its busy and queue terms and a select in the
send pick.

The tail waits for the last 16 sends because a send-first S costs the receive
side an access on its bank. A receive stream that keeps one bank busy in
every cycle, as the bank-sorted order below does, can leave 40 or more sends
of the round on that bank. Taken first, they would hold the receive side for
as many cycles and bring its rate below half, while they cost nothing once
the stream has moved on to the next bank. So the rule takes at most 16
accesses from the receive side in a round. The stream-rate figures of random
orders (Bench figures) are the same with and without this limit.

The wait of the send-first S is bounded at any queue level. After four
refused cycles only an O can refuse it. An O on its bank brings a W on it
seven cycles later, which the S displaces into the queue, and while the S
waits no queued write of its bank retires. A run of such O fills the queue to
the hold level, and the hold stops them.

While the write queue holds 6 or more entries, no O is granted. A
reduce-scatter beat at E1 then stays there, the beats behind it back up from
the receive register into its two-entry skid queue, and ``rx_tready`` falls.
A beat that is to be dropped or parked still leaves, because it needs no
place at E1. From E2 on the pipeline keeps moving, and an empty slot
enters E2 in each cycle of the hold. No write enters the queue then, except
one that the send-first S displaces, and one queued write retires in each
cycle in which its bank is free of the pipeline's W and of the send-first S.
The hold is registered from the count that the queue will have after the
cycle's grants, and a W is queued in the same cycle as the O or send-first S
that takes its bank. An O is granted only below 6 entries, so it takes the
queue to 6 at most, and the send-first S displaces a W only at 7 entries or
fewer, so the queue never holds more than its 8 entries. An all-gather beat
makes no O and is never held.

A random arrival order should not stall the stream. The worst legal order is
bank-sorted, in which a run of beats all map to one bank. Each beat then needs
an O and a W on the same bank, so the receive rate halves, but no result is
lost.

A scoreboard bit is set when the beat's write retires into the SRAM, never
when it is only queued. Note that no address is written while a pending send
still needs its old value. In a round the receive and send regions are
disjoint halves, a later round receives only inside the earlier round's
receive region, and a peer sends an all-gather beat only after it has
received our reduce-scatter send of the same address.


Receive classification
======================

A beat is classified at E1, during reduce-scatter and all-gather only, by its
tag, its round code and its index. The tag is compared with the current tag
modulo 2^16: with d = (current - tag) mod 2^16, the tag is equal for d = 0,
older for 1 <= d <= 32767 and newer otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - beat
     - outcome
     - counter
   * - equal tag, receive code, index in range, bit clear, not in flight
     - reduced (reduce-scatter) or copied (all-gather)
     -
   * - equal tag, receive code, bit set or address in flight
     - dropped
     - DUPLICATES
   * - equal tag, earlier code, index in range
     - dropped (that round is complete)
     - DUPLICATES
   * - equal tag, later code with round < n, index in range
     - parked in the early buffer, or held at E1 while it is full
     -
   * - equal tag, round >= n, or index out of range
     - dropped
     - ERRORS
   * - older tag
     - dropped
     - STALE
   * - newer tag
     - dropped
     - ERRORS

A beat is in flight when its address is at E2 to E10 (E11 at 8 lanes) or in
the write queue. The check against the beats in flight matters because the
scoreboard bit is only set with the write, 11 cycles after a beat is accepted
(12 at 8 lanes). A copied beat in all-gather uses the same pipeline slots and
latency as a reduced one.

The early buffer keeps any later round of the current collective, because a
peer can be more than one round ahead. Ranks outside R's sub-cube progress
without R. When the buffer holds a beat whose code equals the receive code,
that beat is read (one cycle) and injected at E1 ahead of the receive port,
which holds for that cycle. Replayed beats are classified like received ones.

``rx_tready`` is low in idle, load and store, during a core reset, while a
beat is held at E1 for the write queue, during a replay cycle, and while a
later-round beat waits at E1 for a free early-buffer entry.


Receive limit
=============

The engine tells the transport which beats it accepts now, with two
registered outputs. ``rx_limit_tag`` is the current tag (0 after reset, the
started collective's tag from the start on, held after the collective ends).
``rx_limit_round`` is the last code {1, n-1} while more than 6 early-buffer
entries are free. It is the receive code while 6 or fewer are free, and in
IDLE and LOAD.

The transport presents a beat only if its tag is older than
``rx_limit_tag`` (the engine accepts and drops it), or if its tag is equal
and its code is not above ``rx_limit_round``. The round limit applies only to
the equal tag. A newer tag is held back by the transport.

The margin of 6 entries covers the limit's loop. The beat that leaves 6
entries free is classified at E1, the limit register changes on the next
edge, and the transport may still present beats that it chose before it saw
the new value. At most four later-round beats can then reach E1: those in the
skid and receive registers and two on the wire. The rest of the contract
(presented beats stay presented, peers kept apart, round order per peer, tags
increasing by one per collective) is in the Interface document under
Transport contract. The message model in Protocol models checks the loop with
its delay.


Round barrier and send release
==============================

Rounds are numbered in time order, seq = r in reduce-scatter and n + g in
all-gather. The receive code advances when the round's retired-write count
reaches H, and the whole scoreboard is then cleared. After the last round the
receive side has finished.

The send side keeps a separate round code. It starts at {0, 0} when reduce-scatter
begins and advances when all H beats of its round have been issued. Rounds
are sent in strict order, so each peer receives this engine's beats in round
order, also across the turn from reduce-scatter to all-gather, where the peer is the
same. Within a round the order is free: each bank has a send pointer that
moves up by row.

A beat of send code s at address a is released by the difference between the
send and receive rounds:

.. list-table::
   :header-rows: 1

   * - seq(s) - seq(rx)
     - release
   * - 0 or less
     - in full
   * - 1
     - when a is outside the receive region of the receive code, or its
       scoreboard bit is set
   * - 2 or more
     - never
   * - receive side finished
     - in full

The middle row lets round r+1 start as soon as its first beats are reduced,
so the send stream does not stop at each barrier. The third row settles a
case that the plan first left open. Take P = 8, N = 1,024 and rank 2,
whose round-0 peer, rank 3, is slow. Rank 2 sends its round-0 half (512 to
1023) to rank 3 at once. If rank 3 happens to deliver addresses 0 to 255
first, rank 2 can finish its round-1 sends (0 to 255 to rank 0) while still
in receive round 0. Its round-2 region (384 to 511) then has scoreboard bits
set by round-0 writes, which hold sums of ranks 2 and 3 only. Releasing them
would send partial sums to rank 6. The rule above holds them until the
receive side reaches round 1.

A send region that is behind the receive round is released in full, so a send
stalled by ``tx_tready`` is not stranded when the scoreboard is cleared.
The send FIFO (8 entries) issues a read only when it has room for every read
in flight. The engine leaves all-gather, and the store begins, when the last
send has been issued and the last write has retired. Sends that are still in
the send FIFO or on the port then drain during the store.


Phases and commands
===================

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - code
     - phase
     - work
   * - 0
     - IDLE
     - waits for a start
   * - 1
     - LOAD
     - beats 0 to N-1 are taken from ``dma_ld`` and written in order
   * - 2
     - REDUCE_SCATTER
     - n rounds received, reduced and sent
   * - 3
     - ALL_GATHER
     - n rounds received, copied and sent
   * - 4
     - STORE
     - beats 0 to N-1 read in order onto ``dma_st``, ``tlast`` on the last

A start is taken only in IDLE. It copies the rank, P, N, the tag and the peer
map into core_clk, clears the counters, the scoreboard and the early buffer,
and enters LOAD. A start that arrives in another phase waits until the engine
is idle. The fabric side keeps the configuration registers stable while a
start is pending, so the sequencer samples them directly when it takes the
start.

LOAD takes exactly N beats. ``dma_ld_tlast`` must come with beat N-1 and only
then, otherwise the load error flag is set and the collective goes on. The
phase field shows the receive side during the exchange, and ALL_GATHER lasts
until the last send is issued and the last write retired. STORE ends when its
last beat and the last send of the collective have both been taken at the
ports, so a send held by ``tx_tready`` keeps the engine in STORE. The engine
then returns to IDLE and DONE_COUNT increments.

An abort moves the engine from any phase to IDLE at once and flushes all
internal state. A beat already presented on ``tx`` or ``dma_st`` stays
presented until it is taken, and nothing follows it. Taking a store beat held
this way does not end the next collective's store. A start that is pending
when the abort arrives is taken in IDLE afterwards.


Resets and crossings
====================

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain (``are_reset_sync``). All other flops take the synchronized reset
synchronously, since scan flops have no asynchronous reset. The stream and
bus outputs are gated by the synchronizer output itself, so no port accepts
or offers a transfer in the cycle that a reset asserts. In ``test_mode`` the
synchronizer is bypassed and the raw reset drives the domain.

A fabric reset alone leaves a running collective alone. The host registers
return to their reset values, a start that was pending is dropped, and the
host must program the engine again. DONE_COUNT belongs to the core and is not
cleared, and the first status snapshot after the reset only sets the
interrupt baseline, so no done interrupt is raised for old completions.

A core reset alone ends the collective. The fabric side shows the core in
reset, refuses START and ABORT, cancels a command that was still unanswered
and flags it as lost, and keeps its registers. The port behaviour of both
cases is in the Interface document under Resets.

Handshakes
----------

Configuration and commands cross from fabric_clk to core_clk, and the status
word crosses back, by toggle handshakes in ``are_cdc``. The configuration
itself is a qualified crossing: it is stable while a start is pending, and it
is captured only while the sequencer is idle. Each status snapshot also holds
a flag for the error events since the previous one. The core sets the flag on
an event and clears it when a snapshot takes it, so no event is lost when a
start clears the fields that show it.

A reset of one domain must not be taken as a request by the other. Each
domain therefore sends the other a not-ready indication, asserted from its
reset until the end of its settle window after release (4 fabric_clk
cycles on the fabric side and 8 core_clk cycles on the core side). The core
window is longer in core cycles because the fabric needs up to three of
its cycles to see a core reset. The rules are:

* A receiver copies an incoming toggle instead of acting on it while the other
  side is not ready and during the receiver's settle window. Its synchronizer is then
  full of values sent after the reset, so a toggle that was 1 on the other
  side does not look like a new request.
* A sender that sees the other side not ready cancels its unanswered request.
  On the fabric side a cancelled command sets the lost flag in STATUS, and on
  the core side the snapshot is simply sent again.
* A sender does not toggle while its not-ready indication is asserted. A
  command accepted in that window waits and is sent when the window ends.
* A toggle passes two more receiving-clock stages than the readiness
  indication (four against two). Both crossings are bounded by
  ``set_max_delay -ignore_clock_latency`` of 0.667 ns. A toggle that a reset
  changed can therefore reach the receiver's logic no earlier than the
  indication that explains it, even if its wire is one receiving period
  shorter and its synchronizer resolves one cycle earlier.

Commands leave the fabric side in the order in which they were written. A
start toggle waits until every abort written before it, or in the same write,
has been acknowledged, so the core has acted on those aborts before it sees
the start. An abort written while a start waits there moves one fabric_clk
cycle after the start's toggle. The two request bits therefore never change
in the same fabric cycle, and the fabric cycle between them (three core
cycles) is more than the skew that their synchronizers can add.

Minimum reset length
--------------------

Each reset must be held for at least 8 ns (4 fabric_clk and 12 core_clk
cycles) with both clocks running. The length is set by the slowest chain that
a reset must complete while asserted, which is the other domain seeing it and
acting on it:

.. list-table::
   :header-rows: 1

   * - step
     - core reset, seen by the fabric
     - fabric reset, seen by the core
   * - not-ready register set at the next edge of its clock
     - 0.67 ns
     - 2.0 ns
   * - crossing, bounded by the max delay
     - 0.67 ns
     - 0.67 ns
   * - two synchronizer stages
     - 4.0 ns
     - 1.33 ns
   * - one cycle to act (cancel, show, copy)
     - 2.0 ns
     - 0.67 ns
   * - total
     - 7.33 ns
     - 4.67 ns

Within 8 ns every pipeline in the reset domain is also cleared, because every
valid and state flop is reset on the first edge and the datapath holds no
state that outlives its valid. The same 8 ns give at least one edge of each
clock in ``test_mode``, where the raw reset drives the flops. A synchronizer
that resolves one cycle late delays the other side's view by one of its
periods, but the not-ready indication stays asserted through the settle window
after release, so the other side still sees it and the outcomes stay those
listed in the Interface document.


Pipeline and latency
====================

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - stage
   * - E0
     - receive register at the notch edge, with a two-entry skid queue
       behind it
   * - E1
     - decode, remap, bank, round, tag and duplicate checks, with the replay
       mux in front
   * - E2
     - bank command register in the bank scheduler, with the row and enables
       of every bank (O grant)
   * - E3
     - bank command registers in each slice, beside the macros
   * - E4
     - SRAM read
   * - E5
     - bank read mux into the operand register, with the received data
       delayed to match
   * - E6 to E9
     - adder stages
   * - E10
     - result register in the slice, from which the write goes straight to
       its bank when the bank is free and into the write queue otherwise
   * - E11
     - SRAM write

The requirement is at most 12 cycles from the receive register to the buffer
write, uncontended, because the transport's credit pool for the engine is
sized to it.

.. list-table::
   :header-rows: 1

   * - LANES
     - latency
     - spare stages within 12
   * - 16
     - 11 cycles
     - 1
   * - 8
     - 12 cycles
     - 0

Spare stages may be spent only on distribution registers (the address and
enables from E1 to the banks, and the received data to the west slices).
Without them the pipeline takes 10 cycles at 16 lanes, which leaves room for
two, and one of them is spent on the bank command. The bank scheduler sits at
the hub and registers the command for all four banks in its ``command`` register
at E2. Each slice registers it again beside its macros at E3 (``bank_addr_q``,
``bank_ce_q``, ``bank_we_q`` and the read and write-queue selects), so the
command has a whole cycle to cross from the hub to the slices. The register in
the scheduler is the extra stage. To meet the operand read, each slice delays
the received data through ``rx_delay_q1`` to ``rx_delay_q5`` (E1 to E5).

At 8 lanes the second half of a slice's 128 bits leaves the adders one cycle
after the first. The result register takes the low half at E10 and the high
half at E11, and the macros have no write mask, so the row is written at E12.
At 16 lanes one more distribution stage can still be added, and at 8 lanes
none. Note that a stage added for both settings takes 8 lanes to 13 cycles.

The send path is the S grant, the two command registers, the SRAM read, the
slice read mux into the return register, the send FIFO and the port register,
about 6 cycles. The engine measures its latency in the LATENCY register, as
the Interface document describes.


Floorplan
=========

Outline
-------

The die is a square of side S with the northeast corner (0.35 S wide and 0.4 S
high) removed for the port's transport block, which abuts both inner edges.
The core area is therefore

   core = S^2 - 0.35 S x 0.4 S = 0.86 S^2

The area to place at 62% utilization is the standard cells after repair plus
the macros:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - standard cells after repair (estimate, see below)
     - 18,600 um2
   * - 16 x fakeram_256x128, 16.72 x 84 um
     - 22,472 um2
   * - 2 x fakeram7_64x256, 33.25 x 46.8 um
     - 3,112 um2
   * - total
     - 44,184 um2

The standard-cell figure comes from the unit estimate: about 27,000 scan flops
at 0.365 um2 (SDFHx1) give 9,850 um2, about 64,000 other cells at an average
0.09 um2 give 5,760 um2, and timing and hold repair add about 20%.

Then 0.86 S^2 = 44,184 / 0.62 = 71,264 um2, so S = 288 um. The notch is
101 um wide and 115 um high, and its inner corner is at (187, 173). These
figures are estimates. The outline is fixed at RTL freeze from the area that
synthesis and placement measure.

The derivation takes the core to be the whole outline. A margin m between die
and core removes about 4 S m (the L has the perimeter of its bounding box),
so with the 2.16 um margin of the floorplan, 0.86 S^2 - 8.64 S = 71,264 and
S = 293 um. At S = 288 um the same margin raises the utilization to about
64%.

At RTL freeze (306067a) the floorplan measures 17,561 um2 of cells with
scan flops, 300 um2 of taps and 25,584 um2 of SRAMs, 43,446 um2 in all. With
the margin, S = 290 um gives an L-shaped core of 69,839 um2 and 62.2%
utilization, so the outline is fixed at S = 290 um, a bounding box of
290 x 290 um with the notch's inner corner at (188.5, 174). Placement and its
repair bring the first layout to 64.4%, and the tree, hold cells and routing
repair to 67.2%.

The die is drawn as a rectilinear polygon with six corners. If a stage fails
on it, the bounding box is used instead with full placement and routing
blockages over the notch, and the run record says so.

Macros and slices
-----------------

The 256x128 macros have their pins on M4 along one vertical edge. M4 is
horizontal and on-grid only, so a macro turned by 90 degrees has no pin
access and only R0, MX, MY and R180 are used. Within a slice only R0 and MY
are used, so bit i sits at the same height in all four macros.

A slice is a block of four standing macros, two facing pairs side by side,
each pair's pin edges facing a 14 um channel. It measures
4 x 16.72 + 2 x 14 = 95 um by 84 um. The channels hold the registers that
face the macro pins (address and enables, read mux and operand register,
result register and write data). The adders sit on the slice's open side.

::

    y
   290 +--------+--------------------------+
       |        |               +-------+  |
       | slice 1|  lanes of     | early |  |rx     notch
       |        |  slice 1      | buffer|  |rx  (transport)
   200 +--------+               +-------+  |rx
       |        |  lanes of                |
       | slice 0|  slice 0                 +----tx---tx----+ 173
       |        |          receive hub, sequencer,         |
   116 +--------+          scoreboard         send port    |
       | DMA, registers,                                   |
       | crossings         lanes of slices 2 and 3         |
    84 |             +---------------------+---------------+
       |             |      slice 2        |    slice 3    |
     0 +--dma--dma---+---------------------+---------------+
       0             98                   193             290  x

Slices 2 and 3 stand in one row along the south edge at its east end (x 98 to
290, y 0 to 84), with their channels opening north onto their lanes.
Slices 0 and 1 are stacked along the west edge (x 0 to 97, y 116 to 284,
slice 0 below) with their lanes to the east, and the outer pair's wires reach
the lanes on M6 over the inner pair. The receive port, the sequencer and the
scoreboard sit at the notch's inner corner. The two early-buffer macros stand
one above the other against the north edge, their pins facing a strip of
receive logic along the notch edge, clear of the lane corridors. The send port is below the notch, and the DMA, the
host registers and the crossings fill the southwest corner, where both macro
arms end.

A slice script gives each register of the lane and buffer-facing pipelines a
site in a column aligned with its macro pin, in bit order, so the column
wiring does not cross itself. A project check holds every such
register within 1 um of its site on the routed database.

Pins
----

Signals route on M1 to M7, and M8 and M9 carry the power grid. Pins sit at
0.192 um on each of two layers (four M4 or M5 tracks, three M6 or M7 tracks),
with 2 um clear at every corner. The DMA pins add M3 at 0.144 um (four M3
tracks). An edge takes horizontal layers if it is vertical and vertical
layers if it is horizontal.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - length needed
     - length available
   * - notch, east-facing (receive)
     - 564
     - M4, M6
     - 282 x 0.192 + 4 = 58 um
     - 0.4 S = 115 um
   * - notch, north-facing (send)
     - 552
     - M5, M7
     - 276 x 0.192 + 4 = 57 um
     - 0.35 S = 101 um
   * - south (DMA)
     - 1,030
     - M3, M5, M7
     - 1,030 / 17.4 per um = 59 um
     - 100 um (x 2 to 102), west of slice 2
   * - west (host, clocks, resets, test)
     - 132
     - M4, M6
     - 66 x 0.192 = 13 um
     - 110 um (y 2 to 112), below slice 0

The south edge takes 1/0.144 + 2/0.192 = 17.4 pins per um. The south and
west windows already keep 2 um from the corner. Every edge fits, the tightest
being the DMA window and the send edge with 41 and 44 um to spare. The total is 2,278 pins.
The pin order is written by the floorplan step and handed to the transport
owner, as the Integration notes describe.


Clocks
======

Clock structure
---------------

core_clk enters on the west edge and a trunk carries it to the centre of the
L, near (129, 130). The tree builder starts from the trunk's end and builds
the whole tree, so gated and free branches are balanced together. The SRAM
clock pins hang on the register tree. The port registers of the stream
interfaces are not gated, and their skew from the mean arrival must stay
within 5% of the period (33 ps). It is checked at the clock-tree stage.

Clock gates (``are_clock_gate`` around ICGx1, test enable on ``scan_en``) gate
the pipeline stage groups, the write-queue entries and the FIFO entries by
their valid or load enable. fabric_clk drives only the host registers and the
fabric half of the crossings in the southwest corner, and has a small
separate tree. A chain of buffers ahead of that tree brings the fabric
registers to the mean arrival of the core registers at FF. Both clocks run in
phase in the shift mode, where the configuration copies from fabric_clk into
core_clk are timed for hold, and a fabric tree 230 ps ahead of the core tree
missed hold there by up to 189 ps. The chain takes about 18 buffers.

Stage budget
------------

Setup is closed at SS (0.63 V, 100 C) with 5% OCV on cells and nets and
20 ps of setup uncertainty. Hold is closed at SS and FF with 8 ps. The logic
budget of a register-to-register stage at 0.667 ns is:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 667
   * - setup uncertainty
     - -20
   * - OCV on the clock branches below the trunk (5% of about 80 ps, twice)
     - -8
   * - setup of the capturing flop (SDFHx1, LVT, SS)
     - -30
   * - left for clock-to-Q and logic, late-derated by 5%
     - 609 / 1.05 = 580
   * - clock-to-Q (SDFHx1, LVT, SS, 40 ps clock slew, 6 fF)
     - -90
   * - logic and wire per stage, at SS
     - 490

The SRAM views are typical only, so their arcs carry a 10% derate and every
figure that rests on them is an estimate. The read stage from E4 to E5 keeps
(609 - 1.1 x 218) / 1.05 = 351 ps after the 218 ps access, for the bank mux
and the wire to the operand register. The stage from E3 to E4 keeps
(667 - 20 - 8 - 1.1 x 50) / 1.05 - 90 = 466 ps after the 50 ps setup of the
macro inputs, for the address and enable fan-out from the slice's command
registers to its four macros.

The write data reaches each macro from a register through one 2:1 mux,
either the result register or the queue head register. The queue head is
picked a cycle early, from the scheduler's command before the slice
registers it, and an entry that loads at the same edge is read as the result
it takes. With a queue read mux in front of the macros, the delay cells that
their 50 ps of hold needs at FF left those paths short of setup at SS.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers, and a
port register may sit up to the skew limit from that mean. With the same
derates, the path inside the block gets:

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside
     - pin to register (input)
     - register to pin (output)
   * - receive, send
     - 267 ps
     - 400 ps
     - (400 - 20 - 33 - 30) / 1.05 = 302 ps
     - (400 - 20 - 33) / 1.05 - 90 = 240 ps
   * - DMA
     - 333 ps
     - 334 ps
     - (334 - 20 - 33 - 30) / 1.05 = 239 ps
     - (334 - 20 - 33) / 1.05 - 90 = 178 ps
   * - AHB-Lite (fabric_clk)
     - 1.0 ns
     - 1.0 ns
     - (1000 - 20 - 100 - 30) / 1.05 = 810 ps
     - (1000 - 20 - 100) / 1.05 - 90 = 748 ps

The port registers sit at their edges, so each budget is mostly wire and one
buffer. The receive and send budgets are the tightest, and they are the
reason the port registers are not gated.


Test
====

Every flop is a scan flop except the reset synchronizer stages. The
27,000 flops form 16 chains of about 1,700, balanced within 1%. The fabric_clk
flops sit on a separate chain segment behind a lockup latch. In the ``shift``
mode both clocks run at 10 ns with ``scan_en`` high, and the port budget is
4.0 ns. ``test_mode`` selects the raw resets so that the tester controls them.
``scan_out`` is driven low until the chains are stitched after synthesis.

Sign-off holds ``scan_en`` constant in both modes, so its paths are never
timed, but its slew is. The layout flow therefore leaves ``scan_en`` free in
its constraints and untimed, which gives the net a buffer tree, and it repairs
the shift paths for hold in the functional mode.


Power
=====

M8 and M9 carry the power mesh. M9 straps 1.6 um wide run north-south at a
5.4 um pitch, alternating VDD and VSS, with via stacks down to the M1 rails
wherever they cross a rail of their net. M8 straps 0.288 um wide run
east-west over every tenth rail of each net, so one strap of either net
every 2.7 um. An M8 strap does not stop at a macro: it runs on across it, so
that the M9 straps over a column of macros are joined to the bumps on either
side. Over each macro, M5 straps 0.312 um wide at a 5.4 um pitch join the
macro's M4 supply stripes and meet every third M8 strap of their net.

Static IR drop is held to 3% of the supply on each rail, which is 21 mV at the
typical 0.7 V. Each 256x128 macro is taken at 4 mW and each 64x256 macro at
2 mW, all accessed every cycle, on top of the power that their views give.
Sign-off put each 256x128 macro at 8.3 mW in all, about 12 mA, which is
150 mW of the 223 mW of the block. The macro arms are the densest regions.

Sign-off feeds the grid at bump footprints on the M9 straps. We assume a bump
pitch of 40 um per rail unless the endpoint top owner gives another, which is
one feed per rail for every 1,600 um2, about 45 per rail over the L. The VSS
bumps sit half a pitch off the VDD bumps in both directions, and each bump's
footprint is taken as 16 um square, so a bump feeds the three M9 straps of its
rail that cross it.

The first grid had M8 straps 21 um apart that stopped at the macro edges, and
M9 straps 0.8 um wide. A column of macros then drew its current along the M9
straps to the far ends of the column, and sign-off read a drop of 35% on VDD
and 44% on VSS at the west macros (route-03 in the run records). A drop
analysis of the floorplan with sign-off's layer resistances, its feed points
and the placed cells read 305 mV on that grid and 16 mV (2.2%) on the grid
above. The drop above the bumps belongs to the endpoint top, as the
Integration notes describe.

SLVT cells are limited to 28% of the cell count, and LVT is unrestricted.


Size and the LANES rule
=======================

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 16 lanes
     - flops, 16 lanes
     - cells, 8 lanes
   * - receive port
     - 2,500
     - 1,100
     - 2,500
   * - early buffer
     - 3,000
     - 1,500
     - 3,000
   * - round sequencer (peer map included)
     - 2,000
     - 700
     - 2,000
   * - scoreboard
     - 4,000
     - 1,100
     - 4,000
   * - bank scheduler
     - 1,500
     - 200
     - 1,500
   * - slice logic (4)
     - 12,000
     - 6,800
     - 12,000
   * - FP32 adders
     - 48,000
     - 4,800
     - 24,000
   * - send port
     - 6,500
     - 5,000
     - 6,500
   * - DMA
     - 6,500
     - 5,100
     - 6,500
   * - host registers
     - 1,000
     - 800
     - 1,000
   * - crossings
     - 300
     - 250
     - 300
   * - SRAM input hold buffers (about 5 per macro input)
     - 3,500
     -
     - 3,500
   * - total
     - 90,800
     - 27,350
     - 66,800

The estimate is about 91,000 cells and 27,000 flops, against the owner's
figure of 82,000. At 8 lanes the adders lose 24,000 cells (26%), and the beat
rate halves.

LANES stays at 16 while the synthesized count is at most 110,000 cells, which
is what sign-off handles on one level on this machine. Fewer lanes are
considered only above that. The distance from 82,000 is not the criterion. A
4% growth of the 16-lane design (to about 94,600) would put it 12,600 from
82,000 against 12,300 for the 8-lane design, and that rule would pick 8 lanes
and miss the throughput floor (stream rate at least 98%). If LANES ever has
to go to 8, the throughput goal becomes a listed miss.

The first synthesized netlist had 87,072 cells (run ``place-01``, commit
ad455ae), and the netlist of run ``place-12`` (commit 910fcd2) has 90,636
cells and 31,072 registers, as the Layout runs record them. Both counts are
well below 110,000, so LANES stays at 16.


Cells added by the layout
-------------------------

The estimate above counts synthesized cells. The layout adds scan, port,
repair, clock and hold cells, and the placed count is what the floorplan must
hold. The table gives the classes of ``route-08``, the layout of release 1.0,
and of ``route-23``, the layout that main's flow builds from the repaired RTL,
as ``make cell-classes`` counts them from instance names.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0, routed
     - route-23, placed
     - route-23, after the tree
     - route-23, routed
     - added by
   * - synthesized cells
     - 90,662
     - 90,935
     - 90,935
     - 90,935
     - synthesis
   * - scan-hop buffers and the lockup latch
     - 141
     - 78
     - 126
     - 126
     - scan stitching, and the chains ordered again behind the tree
   * - port buffers
     - 1,720
     - 1,647
     - 1,647
     - 1,647
     - port buffering at placement
   * - placement and repair buffers
     - 14,578
     - 3,489
     - 3,434
     - 3,443
     - timing-driven placement (release 1.0) and setup repair
   * - rebuilt and cloned logic
     - 1,756
     - 716
     - 1,893
     - 1,893
     - setup repair
   * - clock trunk, tree and fabric_clk delay chain
     - 1,913
     -
     - 1,846
     - 1,846
     - clock tree stage
   * - hold cells
     - 6,775
     - 15
     - 3,022
     - 3,657
     - hold repair at the tree and on extracted wires
   * - slew and load repair
     - 1,270
     - 5,185
     - 5,158
     - 5,858
     - electrical repair
   * - reset delay cells, tie cells and routed edits
     - 21
     - 11
     - 13
     - 18
     - tree and finishing stages
   * - removed from synthesis
     - -3,195
     - -986
     - -1,907
     - -1,907
     - buffers and logic that repair rebuilt
   * - placed cells
     - 115,641
     - 101,090
     - 106,167
     - 107,516
     -

So the engine at 16 lanes holds about 107,500 placed cells, not 82,000:
90,900 from synthesis and about 16,600 that the layout adds, where release
1.0 added 25,000. Release 1.0's timing-driven placer kept buffers of its own
trial repairs (14,534 cells, 8,963 of them inverters), and hold repair on
global routes added cells that the extracted wires did not need. The flow of
release 1.1 leaves both out, orders the scan chains leaf by leaf of the clock
tree, puts a reset delay cell only where removal asks for one, and buffers a
scan flop's long wire rather than sizing the flop up. What it adds are repairs
that limits call for: slew and load buffers on long nets (the scan enable's
tree among them), setup buffers once the tree's skew shows, a buffer on each
port whose net meets logic or whose driver is a gate, and hold cells on the
input ports and the SRAM inputs, whose constraints and 50 ps of hold call for
them. The goal of 105,000 placed cells is missed by 2,516 (the Layout runs
record the attempts, ``route-11`` to ``route-21``, and the repaired RTL,
``route-23``). The utilization of the routed layout is 64.6% of the L-shaped
core, within the 70% that the outline allows.

Bench figures
=============

The workload run (8 ranks, 64 KB, peers played by the model, no
backpressure) runs one whole collective and then round 0 of 47 more. The
beats of each round come in random order. The first collective and every
second one after it have round 0 first, and the others interleave the peers'
queues at random. A collective after the first is ended by an ABORT as soon
as its 512 round-0 beats have been received and sent, which keeps the run
short. The run prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - definition
   * - ``stream_rate_pct``
     - the lower of the receive and send rates over reduce-scatter round 0,
       each as beats moved at that port over the cycles from its first to its
       last round-0 beat, and the lowest of that over the 48 orders (at least
       98)
   * - ``rx_write_latency_cycles``
     - the LATENCY register after the first collective, the largest
       receive-register-to-write latency of a beat that was not held,
       queued or replayed (at most 12)
   * - ``allreduce_cycles``
     - cycles of the first collective from the start to the last all-gather
       write
   * - ``power_from_ns``, ``power_to_ns``
     - the times of the first collective's START write and last store beat,
       between which the power analysis reads the activity

Forty-eight orders show a miss that comes once in a hundred orders only
about two times in five, so the stream-rate check (``make stream-rate``) runs
the same workload at 16 seeds of 128 orders each: 2,048 round-0 orders, half
with the peers interleaved and half with round 0 first. It reports the lowest
rate and fails on any order below 98%. The figure that stands against the
goal is the lowest over the largest such run, 160 seeds or 20,480 orders:

.. list-table::
   :header-rows: 1

   * - measurement
     - lowest
     - orders below 98%
     - commit
   * - workload run of the sign-off bench, 48 orders
     - 99.0%
     - 0
     - b396dc0
   * - ``make stream-rate``, 2,048 orders
     - 98.1%
     - 0
     - b396dc0
   * - ``make stream-rate STREAM_SEEDS=160``, 20,480 orders
     - 96.8%
     - 9
     - b396dc0

So the goal of at least 98% is missed for random orders, and the miss
stands on the pending list. Each of the nine
orders has one bank taking most of the receive stream's beats near the end of
round 0: that bank then needs more accesses than the cycles left, and the
send-first rule only decides whether the receive or the send side waits.

The sign-off bench measured the other figures at b396dc0 as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - commit
   * - ``rx_write_latency_cycles``
     - 11 (12 at 8 lanes)
     - b396dc0 (8 lanes: a5c60cf)
   * - ``allreduce_cycles``
     - 2,906
     - b396dc0
   * - ``power_from_ns``, ``power_to_ns``
     - 356.3, 2,977.8
     - b396dc0


Protocol models
===============

The ordering rules above (the receive limit and its loop, the tag comparison,
round order per peer, the write queue, the duplicate check and the release
rule) were model-checked in Murphi before the sequencer RTL was written
(commit b7c82a5). A message model covers the ranks, the transport and the
limit's delay, and a pipeline model follows one engine cycle by cycle with
its tables. The stated rules passed every run on the models' reduced sizes,
and the three variants built to fail (release by scoreboard bits alone, a
write queue stall at 8 and a limit that never falls) failed as expected.
The pipeline model predates the bank command stage. The runs, what they
settle and leave out, and why their results are expected to hold for the
current pipeline are given in the Protocol models document.
