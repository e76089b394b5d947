=====================
Cassino-ARE interface
=====================

The engine has two stream ports to the transport block on the notch edges,
two DMA stream ports on the south edge, and an AHB-Lite register port with
the clocks, resets and test pins on the west edge. All stream ports are
AXI4-Stream in core_clk. A transfer takes place on a rising edge of its clock
with ``tvalid`` and ``tready`` both high. The register port is AHB-Lite in
fabric_clk. The two clocks are asynchronous.


Ports
=====

Receive (notch, east-facing inner edge)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rx_tvalid``
     - in
     - 1
     - core_clk
     - a beat is presented
   * - ``rx_tready``
     - out
     - 1
     - core_clk
     - the engine takes the presented beat
   * - ``rx_tdata``
     - in
     - 512
     - core_clk
     - 16 FP32 words, word l in bits 32l+31 to 32l
   * - ``rx_tuser``
     - in
     - 30
     - core_clk
     - sideband: tag, round code, beat index
   * - ``rx_limit_tag``
     - out
     - 16
     - core_clk
     - tag of the collective that the engine accepts now (registered)
   * - ``rx_limit_round``
     - out
     - 4
     - core_clk
     - highest round code accepted for that tag (registered)

Send (notch, north-facing inner edge)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``tx_tvalid``
     - out
     - 1
     - core_clk
     - a beat is presented
   * - ``tx_tready``
     - in
     - 1
     - core_clk
     - the transport takes the beat
   * - ``tx_tdata``
     - out
     - 512
     - core_clk
     - 16 FP32 words
   * - ``tx_tuser``
     - out
     - 30
     - core_clk
     - sideband: tag, send round code, beat index
   * - ``tx_tdest``
     - out
     - 8
     - core_clk
     - destination, the peer map entry of the round's peer

DMA (south edge)
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``dma_ld_tvalid``
     - in
     - 1
     - core_clk
     - a load beat is presented
   * - ``dma_ld_tready``
     - out
     - 1
     - core_clk
     - high in LOAD only, and at 8 lanes low for one cycle after each beat
       taken
   * - ``dma_ld_tdata``
     - in
     - 512
     - core_clk
     - segment beat, in address order
   * - ``dma_ld_tlast``
     - in
     - 1
     - core_clk
     - marks beat N-1
   * - ``dma_st_tvalid``
     - out
     - 1
     - core_clk
     - a store beat is presented
   * - ``dma_st_tready``
     - in
     - 1
     - core_clk
     - the DMA engine takes the beat
   * - ``dma_st_tdata``
     - out
     - 512
     - core_clk
     - result beat, in address order
   * - ``dma_st_tlast``
     - out
     - 1
     - core_clk
     - marks beat N-1

Host, clocks, resets and test (west edge)
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ahb_hsel``
     - in
     - 1
     - fabric_clk
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric_clk
     - byte address, of which bits 1 and 0 are ignored
   * - ``ahb_htrans``
     - in
     - 2
     - fabric_clk
     - NONSEQ or SEQ starts a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric_clk
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - fabric_clk
     - must be 2 (word)
   * - ``ahb_hburst``
     - in
     - 3
     - fabric_clk
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - fabric_clk
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric_clk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric_clk
     - previous transfer complete on the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric_clk
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric_clk
     - transfer complete
   * - ``ahb_hresp``
     - out
     - 1
     - fabric_clk
     - ERROR when high
   * - ``irq``
     - out
     - 1
     - fabric_clk
     - interrupt, level, active high
   * - ``core_clk``
     - in
     - 1
     -
     - 1.5 GHz (0.667 ns)
   * - ``fabric_clk``
     - in
     - 1
     -
     - 500 MHz (2.0 ns), asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - both
     - resets taken from the pins, bypassing the synchronizers
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs, low until the chains are stitched

The port budgets are 267 ps outside the block for the receive and send ports,
333 ps for the DMA ports and 1.0 ns for the AHB-Lite port and ``irq``, and
4.0 ns for every port in the ``shift`` mode.


Sideband
========

``rx_tuser`` and ``tx_tuser`` have the same layout.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 29:14
     - tag
     - collective tag, one more than the previous collective's, modulo 2^16
   * - 13:10
     - code
     - {phase, round}: phase 0 is reduce-scatter round r, phase 1 is
       all-gather round g
   * - 9:0
     - index
     - beat index within the round's half, 0 to H-1

H is N >> (r'+1), where r' is r in reduce-scatter and n-1-g in all-gather.
On the send port, tag is the current tag, code the send code, and index the
low k bits of the send address. How index maps to a buffer address is given
in the Cassino-ARE specification under Buffer layout and remap.


Streams
=======

Receive
-------

The engine takes beats only in REDUCE_SCATTER and ALL_GATHER. It classifies
each beat as the specification lists under Receive classification. Seen at
the port, every accepted beat has one of these outcomes: it is reduced or
copied into the buffer, it is parked until its round comes, or it is dropped
and counted in DUPLICATES, STALE or ERRORS. No beat is refused for its
content. ``rx_tready`` falls only for the reasons given there, and a beat
presented while it is low stays presented.

Send
----

In each send round the engine presents H beats, one for every index from 0
to H-1, in an order that is free. All beats of a round are presented before
any beat of the next, so the destination sees one engine's beats in round
order. ``tx_tdest`` is PEER_MAP entry R xor 2^r'. The data of a reduce-scatter
beat is the engine's current value of that address, reduced over all earlier
rounds. The data of an all-gather beat is final.

DMA load and store
------------------

In LOAD the engine takes exactly N beats and writes them to addresses 0 to
N-1 in order. ``dma_ld_tlast`` is expected with beat N-1 and only then. A
``tlast`` on another beat, or none on beat N-1, sets the load error flag, and
the load still takes N beats. In STORE the engine presents N beats from
addresses 0 to N-1 in order, with ``dma_st_tlast`` on the last. The
collective is complete when that beat and every send beat of the collective
have been taken. Only then does STATUS show IDLE, DONE_COUNT increment and the
done interrupt rise.


Transport contract
==================

The engine accepts beats at one beat per cycle and does not refuse one for its
content, but its early buffer is finite. The transport must keep these rules:

* A presented beat is never withdrawn. ``tvalid``, ``tdata`` and ``tuser``
  stay unchanged until the beat is taken.
* The transport presents a beat only if, by the limit that it sampled, the
  beat's tag equals ``rx_limit_tag`` and its code is not above
  ``rx_limit_round``, or its tag is older than ``rx_limit_tag``.
* Tags compare modulo 2^16. With d = (``rx_limit_tag`` - tag) mod 2^16, the
  tag is older for 1 <= d <= 32767 and newer for d >= 32768. Older tags are
  presented, and the engine takes and discards them. Newer tags are held. The
  round limit applies only to the equal tag.
* The limit's loop is two cycles. A beat is presented at each edge at which
  ``rx_tvalid`` is high with it. If the limit registers change at edge t,
  every beat that the transport first presents after edge t+1 must lie within
  the new limit. A beat first presented at or before edge t+1 may lie within
  the old one, and the engine takes it.
* Beats of different peers are kept apart, so a held beat of one peer does not
  block a beat of another.
* The beats of one peer are delivered in the order in which that peer sent
  them. Peers send in round order, so this keeps each peer's rounds in order.
* The host gives each collective the tag of the previous one plus one, modulo
  2^16, and continues the sequence across aborts and resets. A tag is not
  reused while beats carrying it may still wait in the transport.

``rx_limit_tag`` is 0 after a core reset, the started collective's tag from
the start on, and it keeps that value after the collective ends.
``rx_limit_round`` is the last code {1, n-1} while more than 6 early-buffer
entries are free. It is the receive code while 6 or fewer are free, in IDLE
and in LOAD. The receive code is {0, 0} after a core reset and after a start,
and it stays at the last code from the end of all-gather to the next start.
An abort leaves it unchanged.

For example, with the limit at tag 7 and code {0, 1}, the transport may
present tag 7 beats of codes {0, 0} and {0, 1} and any beat of tags 6, 5 and
so on, and holds tag 7 beats of later codes and beats of tag 8. At the wrap,
with the limit at tag 65535, tag 0 is newer and is held, and tag 65534 is
older and is presented.


Registers
=========

The register port decodes ``ahb_haddr[11:2]``. Registers are accessed as
32-bit words only.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x41524501
     - engine identifier
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] START, [1] ABORT (write 1 to act, reads 0)
   * - 0x008
     - STATUS
     - RO
     - 0
     - [2:0] phase, [3] start pending, [4] abort pending, [5] core in
       reset, [6] load error, [7] command lost, [11:8] receive code,
       [15:12] send code
   * - 0x00C
     - CONFIG
     - RW
     - 0
     - [5:0] rank, [10:8] log2 P, [19:16] log2 N
   * - 0x010
     - TAG
     - RW
     - 0
     - [15:0] tag of the next collective
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] done, [1] error
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - [0] done, [1] error
   * - 0x01C
     - DONE_COUNT
     - RO
     - 0
     - [15:0] collectives completed since the core reset
   * - 0x020
     - DUPLICATES
     - RO
     - 0
     - [15:0] beats dropped as duplicates
   * - 0x024
     - STALE
     - RO
     - 0
     - [15:0] beats dropped for an older tag
   * - 0x028
     - ERRORS
     - RO
     - 0
     - [15:0] beats dropped as invalid
   * - 0x02C
     - LATENCY
     - RO
     - 0
     - [7:0] largest uncontended receive-to-write latency, in cycles
   * - 0x030
     - CYCLES
     - RO
     - 0
     - [23:0] core cycles of the last or running collective
   * - 0x100 to 0x13C
     - PEER_MAP
     - RW
     - 0
     - 64 entries of 8 bits, entry k in word k/4, bits 8(k mod 4)+7 to
       8(k mod 4)

Unmapped offsets read 0 and ignore writes. Unused bits read 0.

Fields
------

The phase codes are 0 IDLE, 1 LOAD, 2 REDUCE_SCATTER, 3 ALL_GATHER and
4 STORE. The phase, the load error, the two round codes and the registers
from DONE_COUNT to CYCLES come from the core as a status snapshot, which is
sent continuously across the clock crossing, so they lag the core by a few
cycles. While the core is in reset, and until the first snapshot after a
fabric reset, they read 0.

Start pending, abort pending, core in reset and command lost are the fabric
side's own. Start pending is high from an accepted START until the core takes
it. Command lost is set when a core reset cancels an unanswered START or
ABORT, and cleared by the next accepted START or ABORT.

IRQ_STATUS.done is set when a snapshot shows DONE_COUNT changed from the
previous snapshot. IRQ_STATUS.error is set for every error event in the core,
which is ERRORS changing to a non-zero value or the load error flag being set.
The core sends each event with the next snapshot, so the bit is set even when
a start clears ERRORS and the flag before a snapshot has shown them. The first
snapshot after either reset only sets the baseline and raises neither bit.
Writing 1 to a bit clears it. ``irq`` is registered, and high while some bit
is set in both IRQ_STATUS and IRQ_ENABLE.

DUPLICATES, STALE, ERRORS, LATENCY, CYCLES and the load error are cleared by
a start and by a core reset. The three drop counters and CYCLES stop at their
maximum. DONE_COUNT wraps, and only a core reset clears it.

The configuration is valid when log2 P is 1 to 6, log2 N is log2 P to 10,
and the rank is below P. A read returns the value written by the transfer
just before it.

Bus behaviour
-------------

A CTRL write takes zero or one wait state, and every other transfer completes
with zero wait states. An ERROR response takes two cycles (``ahb_hreadyout``
low with ``ahb_hresp`` high, then both high), and the refused transfer has no
effect.
These transfers get an ERROR response:

* any transfer whose ``ahb_hsize`` is not a word
* START or ABORT while STATUS shows the core in reset
* START while a start is pending
* START while the configuration is invalid
* a write to CONFIG, TAG or PEER_MAP while a start is pending

A CTRL write with both bits set is refused if either command would be.

START and ABORT act in the order in which they are written. A CTRL write with
both bits set is an ABORT followed by a START, so the ABORT acts first and
the START is then taken in IDLE. A START written after an ABORT stays pending
until the core has acted on that ABORT. For example, when ABORT, ABORT and
START are written in consecutive transfers during a collective, the
collective ends and the START's collective then runs to the end. An ABORT
written after a START acts after it, with the outcomes given under Abort or
start during traffic.


Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address
or resource, or says that the order is free.

Operand read, queued write and send read on one bank
----------------------------------------------------

The bank grants the operand read, then the pipeline's write, then one queued
write, then the send read. At the tail of a send round (two banks or fewer
still hold a send of the round, and 16 sends or fewer are left) the send read
of the bank furthest behind goes ahead of the queued writes at any queue
level, and ahead of the pipeline's write while the write queue holds 4
entries or fewer, or 7 or fewer once that send has been refused its bank in
four cycles in a row. Only the operand read then comes first. At the ports
this shows only as timing. No result is lost or written twice, the order of beats within a send round is
free, and ``rx_tready`` falls while the write queue holds 6 or more entries. A send of
round r+1 reads an address only after its round-r write has retired, and no
write reaches an address whose old value a pending send still needs.

A duplicate beat
----------------

Of two beats with the same tag, code and in-range index, the first to reach
E1 is used. The other is dropped and counted once in DUPLICATES, whether it
comes while the first is in the pipeline, in the write queue, already
written, or after the round has ended. Both are taken at the port. If the
first copy was parked, either copy may be used.

A beat of a later round or another collective
---------------------------------------------

A beat of the current tag and a later round (round below n, index in range)
is taken and parked. It is reduced when its round comes, exactly as if it had
arrived then. While the early buffer is full it waits at E1 and ``rx_tready``
falls. A beat of an older tag is taken and counted in STALE. A beat of a newer
tag, or with a round of n or more, or an index not below the H of its round,
breaks the contract or the sideband rules. It is taken and counted in ERRORS,
and the error interrupt is raised.

Abort or start during traffic
-----------------------------

An ABORT moves the engine to IDLE a few cycles after the write completes (the
crossing delay). Beats taken before then are processed or dropped, and from
then on ``rx_tready`` and ``dma_ld_tready`` stay low. A beat already
presented on ``tx`` or ``dma_st`` stays presented until it is taken, and
nothing follows it. A store beat held this way belongs to the aborted
collective, and the DMA engine must take it and discard it. It comes ahead of
the next collective's store, which still presents its own N beats with
``dma_st_tlast`` on beat N-1. Beats that the transport still holds for the
aborted tag are drained as stale in the next collective, whose tag is one
more. A load beat that the DMA engine presented stays presented, and the next
LOAD would take it as beat 0, so the host must cancel its DMA transfer before
the next START. DONE_COUNT does not change.

A START during a collective is accepted and stays pending (STATUS.start
pending high). The engine takes it when it returns to IDLE, after its STORE
or after an ABORT. A second START while one is pending gets an ERROR
response, and so does a write to CONFIG, TAG or PEER_MAP. An ABORT does not
cancel a pending start. If the start is still waiting when the abort acts, the
engine takes it in IDLE right after. If the engine was idle, it takes the start
at once and the later ABORT ends that collective.

An AHB write during a core reset
--------------------------------

START and ABORT get an ERROR response while STATUS shows the core in reset.
Writes to CONFIG, TAG, PEER_MAP, IRQ_STATUS and IRQ_ENABLE complete normally,
because those registers belong to the fabric domain. Around the edge of the
core reset the order is free: a START written while the fabric has not yet
seen the reset is accepted and then cancelled, which sets command lost, and
one written after gets an ERROR response. One of the two always happens, and
the core does not take a start that was written before its reset.


Resets
======

Both resets are active low and asserted asynchronously. Each must be held for
at least 8 ns with both clocks running. The specification derives this length
under Resets and crossings. The resets may be asserted alone or together, in
any order.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - core reset alone
     - fabric reset alone
   * - ports in reset
     - ``rx_tready``, ``dma_ld_tready``, ``tx_tvalid`` and ``dma_st_tvalid``
       are low from the cycle the reset asserts. ``rx_limit_tag`` is 0 and
       ``rx_limit_round`` is {0, 0}.
     - ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` are low from the cycle
       the reset asserts, and an address phase waits.
   * - running collective
     - It is lost, and the engine restarts in IDLE.
     - It continues and completes.
   * - other domain
     - STATUS shows the core in reset and its status fields read 0. An
       unanswered START or ABORT is cancelled and command lost is set. The
       fabric registers keep their values.
     - A start waiting in the core is dropped. The core is otherwise
       undisturbed.
   * - after the reset
     - The engine is idle, and the counters, DONE_COUNT and the scoreboard
       are 0. SRAM contents are undefined.
     - Every register is at its reset value, and the host programs the
       engine again. Status fields read 0 until the first snapshot.
   * - first cycle after
     - The stream ports stay idle, since the engine is in IDLE. STATUS shows
       the core in reset for at most 8 fabric_clk cycles after
       ``core_rst_n`` rises.
     - ``ahb_hreadyout`` rises 2 or 3 fabric_clk edges after
       ``fabric_rst_n`` rises, and a transfer presented before that waits
       and then completes. A START accepted then is passed to the core when
       the fabric's settle window ends.

A stream beat that the other side presented when a core reset asserted stays
presented, as the contract requires, and is taken by the next collective (the
transport's beats as stale, the DMA engine's as the first load beat). The DMA
engine must therefore be reset or flushed together with the core.


Latency and counters
====================

The engine measures its receive latency. Each beat carries its age in
cycles from its capture in the receive register (E0). When its row is written
into the SRAM, LATENCY takes the larger of its value and the age, for every
beat that waited neither in the receive port's skid queue nor at E1, did not
pass through the write queue, and was not replayed from the early buffer. The
expected value is 11 at 16 lanes and 12 at 8 lanes, and the limit is 12. Reading LATENCY after a collective
therefore checks the pipeline depth without a probe inside the block.

CYCLES counts core cycles from the cycle in which the start is taken to the
last all-gather write, and holds its value until the next start. An abort
stops it. It counts the load too. For P = 8 and 64 KB the stream alone needs
1,024 load beats and 1,792 received beats, so CYCLES is at least 2,816 plus
the pipeline depth.

The workload run of the testbench reads LATENCY for the figure
``rx_write_latency_cycles``, and takes ``stream_rate_pct`` and
``allreduce_cycles`` from what it sees at the ports, as the specification
defines them under Bench figures.
