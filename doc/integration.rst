=============================
Cassino-ARE integration notes
=============================

The endpoint top places the engine four times, once per 800G port, each
beside its port's transport block. The engine's outline is an L inside a
290 um square, and the transport block sits in the notch at its northeast
corner and abuts both inner edges. The receive stream enters on the notch's
east-facing edge and the send stream leaves on its north-facing edge. The
two blocks face each other pin for pin with no channel between them. The
ports and what is seen at them are given in the Cassino-ARE interface
document, and the outline, pins, clocks and budgets are derived in the
Cassino-ARE specification. These notes cover what the top and the transport
block must do with them.


Placement
=========

The engine routes its signals on M1 to M7 and its grid on M8 and M9, and its
abstract obstructs the layers that it uses. The top routes no signal across
it. The engine is placed in the N orientation only, with its transport block
in the notch at its northeast, its receive edge facing east and its send
edge facing north. Its host edge then faces west and its DMA edge south.

Every signal pin of the engine stands on a track of its layer, as the kit's
tracks run in the engine. A top on the same platform keeps them on its own
tracks when the lower-left corner of the engine's bounding box lies at a
multiple of 0.576 um in x and 0.192 um in y from the top's track origin (the
common period of the M3, M5 and M7 tracks in x, and of the M4 and M6 tracks
in y). ``make handoff`` writes this for each orientation into
``pin_tracks.txt`` and fails if the N orientation has any pin off track.

A mirrored or turned engine cannot be used. The kit's tracks start a quarter
pitch from the origin on every layer, and a mirror turns that into three
quarters, which no single corner can correct on layers of different pitch at
once. On ``route-08``'s abstract the best corner leaves, in FN, 997 of the
1,582 pins on vertical layers (M3 and M5) 2 to 8 nm off their tracks; in FS,
348 of the 696 pins on horizontal layers (M4) 8 nm off; in S, both. A
routing probe of the abstract in a small top, with a top pin on the nearest
track facing each engine pin (``scripts/top_route_probe.tcl``), found no
access point for those 997 pins in FN, and routed all 2,278 pins in N with
no marker. ``make handoff`` runs the probe in N on each new abstract. A turn
by 90 degrees would also lay the pins and the M9 straps across the preferred
direction of their layers.

The pins on the notch edges stand 0.1 um inside the outline (the
``notch_pin_inset`` of the layout settings), so that their ends keep the
end-of-line spacing of M4 to M7 from anything that the transport block draws
at the edge. The abstract leaves the 0.1 um strip between those pins' ends
and the notch edges free on their layers (M4 and M6 along the receive edge,
M5 and M7 along the send edge), where the engine draws nothing. The layout's
finishing stage closes the strips to the router by routing obstructions
before its last detailed route, and the abstract check confirms that no wire
or via of the engine lies in a strip. The top's router
closes the gap with a short wire on the pin's layer from each transport pin
to the engine's. With the pin length of 0.384 um, a receive pin in the
engine's own frame has its centre at x = 188.208 um and its outer end at
188.4 um, against the edge at 188.5 um, and a send pin has its centre at
y = 173.708 um, against the edge at 174 um.

Four ports therefore stand side by side in the same orientation, for
example in two rows of two with a channel of width c between the engines
and their transport blocks beside each notch:

.. list-table::
   :header-rows: 1

   * - port
     - orientation
     - lower-left corner of the bounding box (um)
     - transport block
   * - 0
     - N
     - (X, Y)
     - notch of port 0
   * - 1
     - N
     - (X + 290 + c, Y)
     - notch of port 1
   * - 2
     - N
     - (X, Y + 290 + c)
     - notch of port 2
   * - 3
     - N
     - (X + 290 + c, Y + 290 + c)
     - notch of port 3

X and Y must be multiples of 0.576 um and 0.192 um from the top's track
origin, and the pitch 290 + c a multiple of 0.576 um (for example c = 10.096
um, a pitch of 300.096 um or 521 periods). In the engine's own frame the
host pins lie at y 2 to 112 um on the west edge and the DMA pins at x 2 to
102 um on the south edge, both near its southwest corner, so each engine's
clocks, resets, register bus and DMA streams come in from its southwest and
its streams leave to the northeast.


Pin order
=========

The floorplan step writes the pin order with the layout's outputs, from the
same queries that place the pins. It is a table of edge, layer, x and y of
the pin's centre in um, and port name, in the engine's own frame
(orientation N). The receive pins start at the notch's inner corner and run
north, and the send pins start there and run east, each group with its
control bits first and then its buses bit by bit from bit 0. The layers and
pitches are derived in the Cassino-ARE specification under Floorplan, Pins.
The transport owner places its pins opposite, in the same order, and the top
shifts the table by the corner of each instance. A change in the
engine's pin placement is handed over as a new generated table, not edited
by hand.


Power grid connection
=====================

The engine's grid ends in M9 straps that run north-south over the whole
core, alternating VDD and VSS. The straps east of the notch's inner corner
stop at the notch. The top feeds them from above through bumps. In the
engine's own frame:

.. list-table::
   :header-rows: 1

   * - M9 strap
     - value
   * - width
     - 1.6 um
   * - pitch between straps of one net
     - 5.4 um
   * - offset of the first strap
     - 1.35 um from the core edge, which is 2.16 um inside the outline
   * - VSS strap centres
     - x = 3.51 + 5.4 k um
   * - VDD strap centres
     - x = 6.21 + 5.4 k um

Sign-off's drop analysis feeds the grid at bump footprints on these straps.
The feed points are generated from the straps of the layout for the bump
arrangement below. Each bump feeds the M9 straps of its rail that cross its
footprint (three of them), at the footprint's centre line, and bumps that
would land in the notch are left out.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres, engine frame (um)
     - footprint
     - bumps
     - feed points
   * - VDD
     - (20 + 40 i, 20 + 40 j)
     - 16 um square
     - 43
     - 129
   * - VSS
     - (40 + 40 i, 40 + 40 j)
     - 16 um square
     - 40
     - 120

This is a 40 um pitch per rail with the VSS bumps half a pitch off the VDD
bumps in both directions, as the specification assumes under Power. If the
top places its bumps at another pitch or position over an engine, or feeds
the straps from the side, the feed points must be generated again for that
arrangement and the engine's drop analysis repeated before the views are
accepted.

The specification holds the static drop inside the engine to 3% of the
supply per rail, counted from the bump footprints down to the cells and
macros. That is the engine's share. The drop in the bumps, the package and
the top's own metal adds to it. The top must hold its part to the
endpoint's limit less the engine's 3%, with the package carrying the current
of all four engines. The drop that sign-off measured inside the engine, and
the engine's power, are in the README's table of targets and results, with
the runs that made them.


Clocks
======

Each engine has its own ``core_clk`` and ``fabric_clk`` pins on its host
edge. Inside, the port delays count from the mean arrival of each clock at
the engine's port registers, not from the clock pin (the constraints take
them ``at_mean_arrival``), and the Liberty's port arcs run from the clock pin
through the engine's tree. The budgets in the Cassino-ARE specification
under Port budgets hold at the top only if the registers on the other side of
each interface are clocked at that same arrival:

.. list-table::
   :header-rows: 1

   * - engine ports
     - clock
     - registers that must see the engine's mean arrival
   * - ``rx_*``, ``tx_*``
     - core_clk
     - the transport block's stream registers
   * - ``dma_*``
     - core_clk
     - the DMA engine's stream registers
   * - ``ahb_*``, ``irq``
     - fabric_clk
     - the AHB-Lite master and the interrupt input

The top's clock tree should therefore treat each engine's clock pin as a
sink whose insertion delay is the mean arrival. Any difference between the
arrival at the top's registers and the engine's mean comes out of the top's
side of the budget. Inside the engine the port registers stay within the
specification's skew limit of their mean. On route-08, release 1.0's
layout, the project's clock check read at most 21.6 ps at SS, 17.5 ps at TT
and 15.6 ps at FF, in both modes; on route-23, the layout of main, 14.8,
15.5 and 16.1 ps.

Inside the engine, hold at FF has +0.1 ps of slack on route-08 (+2.1 ps on
route-23), after the
constraints' 8 ps hold uncertainty on each clock and their 5% on-chip
variation. A top that times the engine flat must keep those terms and the
clock pins' drive that the constraints assume (a BUFx4 on every input, the
clock pins too). A larger derate or a slower clock edge at the pins can
show hold misses inside the engine that its own timing does not have, and
shifting the clock at the pins cannot mend them, since both ends of such a
path move with it.

The mean arrival belongs to the routed layout, so it is not repeated here.
``make handoff`` writes it into the hand-off SDC of each mode, beside the
port delays that count from it, from the same layout as the Liberty. Take
the figure from the views that come with the layout in use.

In the functional mode the two clocks are asynchronous and the top need not
relate them. In the shift mode both come from the tester at 100 MHz and must
reach each engine's two clock pins in phase. The shift constraints launch
both at the same instant at the pins and time the paths between them,
including the lockup latch on chain 15, and the engine's fabric tree is
delayed to match its core tree.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and released through synchronizers inside the engine. The top can therefore
assert and release them at any time and need not time them against either
clock in the functional mode. Each engine has its own pair, and either reset
may be asserted alone or both together. A low pulse shorter than the minimum
length is not allowed, and the reset nets must therefore be free of
glitches. What the
engine does in each case is given in the Cassino-ARE interface document under
Resets, and the top's part is this:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - the top must
   * - every reset
     - hold it for at least the length given in the Cassino-ARE
       specification under Resets and crossings, Minimum reset length, with
       both clocks running. If a clock is stopped, the length counts from
       the time it runs again.
   * - core reset, alone or with the fabric reset
     - reset or flush the port's DMA engine at the same time. A load beat that
       the DMA engine presented stays presented through the reset, and the
       next LOAD would take it as beat 0.
   * - fabric reset alone
     - have the host program the engine again before the next START. The
       running collective continues.
   * - ``test_mode`` high
     - drive both resets from the tester. They then reach the flops without
       the synchronizers and are timed like the other inputs of the shift
       mode.

The transport block needs no action on a core reset. The beats that it
presented stay presented and are drained as stale in the next collective, as
long as the host keeps the tag sequence of the Interface document's
Transport contract.


Test
====

Every flop of the engine except the reset synchronizer stages is on one of
16 scan chains, from ``scan_in[i]`` to ``scan_out[i]`` on the host edge. The
constraints time two modes, functional and shift, as the Cassino-ARE
specification describes under Test. No separate capture mode is timed.

.. list-table::
   :header-rows: 1

   * - pin
     - functional
     - shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``core_clk``, ``fabric_clk``
     - 1.5 GHz and 500 MHz, asynchronous
     - 100 MHz each, in phase
   * - ``core_rst_n``, ``fabric_rst_n``
     - from the top's reset logic
     - from the tester
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - unused
     - chain data

``scan_en`` also opens the clock gates. Sign-off holds it constant in each
mode and times no path from it, and the tester must let it settle at the
flops before the next clock edge after it changes.

Chains 0 to 14 hold core_clk flops only. Chain 15 holds core_clk flops, then
the lockup latch ``scan_lockup_15``, then every fabric_clk flop, and ends on
a fabric_clk configuration register that drives ``scan_out[15]``. The latch
is clocked by core_clk and open while core_clk is low. The first fabric_clk
flop behind it therefore still takes the old bit at the shared edge. Each
chain starts on a core_clk flop near the scan pins, and all but chain 15 end
on one. A flop passes its bit on from its inverting output, which inverts the
shifted value at each flop. The latch and the buffers on long hops do not
invert. Placement stitches each chain through a region of the die. From
release 1.1's flow on, the clock tree stage orders each chain's flops again,
leaf by leaf of the tree, so that a hop seldom crosses between leaves whose
clocks arrive apart; release 1.0's chains keep the order of placement. The
order of the flops along a chain is that of the routed netlist and of the
chain description below. On route-08 (release 1.0) the chains hold 1,971 or
1,972 flops each and on route-23 1,973 or 1,974, and all 16 shift in the
routed netlist (the project's scan check).

``make handoff`` writes a chain description with the other views. It gives
each chain's ports, length and clock segments, and the lockup latch on
chain 15.


Transport contract in practice
==============================

The rules that the transport must keep are those of the Cassino-ARE
interface document under Transport contract. The transport keeps one queue
per peer, in the order that peer sent its beats, and in practice does the
following in every cycle:

1. It samples ``rx_limit_tag`` and ``rx_limit_round``. Both are registered
   outputs of the engine.
2. For each peer queue it looks at the head beat, which is eligible if the
   limit that it sampled allows it.
3. If no beat is presented, it may present one eligible head, chosen by any
   arbitration among peers. If none is eligible, ``rx_tvalid`` stays low.
4. A presented beat stays on the port, unchanged, until ``rx_tready`` is high
   at a clock edge. It is not swapped for another beat.

A head that is not eligible blocks only its own peer's queue. Beats of a newer
tag wait in their queue until the engine starts that collective. Beats of an
older tag are presented, and the engine takes them at full rate during an
exchange and discards them, which drains what an abort or a reset left
behind.

The contract lets the transport act on a new limit one cycle late, and the
engine's margin of 6 early-buffer entries is sized to that loop. A deeper
pipeline in the transport, from sampling the limit to presenting the beat,
is not allowed without a new margin.


Credit pool
===========

The engine gives no credits back. Uncontended, a beat is written into the
segment buffer at most 12 cycles after its receive handshake, as the
specification gives under Pipeline and latency, so the transport may release
the beat's buffer credit 12 cycles after the handshake. To keep one beat a
cycle flowing, the pool for each engine must then hold

   C >= 12 + t

credits, where t is the transport's delay in cycles from a credit's
release to the next beat that it allows. With t = 2 the pool needs 14. At 8
lanes the engine takes one beat every two cycles, so the same pool is more
than enough.

Under contention (a bank-sorted order, a full write queue, a full early
buffer or a replay) the write comes later, but ``rx_tready`` is then low, so
the transport cannot have more beats accepted than the engine can hold.


Hand-off views
==============

At the block's tapeout drop the endpoint top receives the views below.
``make handoff`` writes them into ``build/handoff/`` from the routed layout of
the flow, without running the flow again, and then checks the abstract and
every Liberty file. Until the block is signed off, the views come from its
best routed layout, and the README says which.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``cassino_are.gds``
     - the merged layout of one engine, with the kit's cell layouts. The
       SRAMs have no layout in the kit and are empty cells, to be filled
       with the memory's own layout at the top
   * - ``cassino_are.lef``
     - the abstract: the pins, the VDD and VSS straps on M9, and
       obstructions on every layer that the engine uses
   * - ``cassino_are_MODE_CORNER.lib``
     - timing of the ports, one file for each mode (``func``, ``shift``)
       and corner (``ss``, ``ff``)
   * - ``cassino_are.v``
     - the routed netlist with its 16 scan chains
   * - ``scan_chains.txt``, ``scan_chains.tsv``
     - each chain's ports, length, clock segments and lockup latch, and
       every element of every chain in shift order
   * - ``cassino_are_CORNER.spef``
     - parasitics of the routed layout
   * - ``cassino_are_MODE_CORNER.sdc``
     - the constraints of each mode, standalone
   * - ``slice_top.tcl``, ``slice_sites.txt``
     - the slice placement of the lane and buffer-facing registers, for a
       rebuild at the top
   * - ``pin_order.txt``
     - the generated table described under Pin order
   * - ``pin_tracks.txt``
     - for each orientation, the corner that puts the most pins on the top's
       tracks and how far the others miss (see Placement)
   * - ``MANIFEST.md5``
     - checksums of the files above

The kit's technology LEF has no overlap layer, so the abstract states the L
through its obstructions. ``SIZE`` gives the 290 um bounding box, and on
every layer the obstruction covers exactly the L, so the notch is free for
the transport block on all layers, less the 0.1 um strips along the notch
edges on the layers of the notch pins (see Placement), which the file's head
lists. The engine draws
nothing on Pad, which therefore has no obstruction and stays free for the
bumps on the M9 straps. A comment at the head of the file lists the corners
of the outline.

Each Liberty file is written in a session of its own corner, from the
extracted layout and the committed constraints without their driving cells.
The setup and hold arcs of the inputs hold the engine's 5% on-chip
variation. The clock-to-output and input-to-output arcs do not, because the
top's own derate applies to them. All arcs count from the clock pins and
include the engine's clock tree, whose latency the files also give as clock
tree paths. Arcs through the SRAMs rest on their typical-only views and are
estimates, as the header of each file says. Two differences from the
engine's own timing are known:

* In the functional mode the arcs of ``core_rst_n`` and ``fabric_rst_n``
  are plain recovery checks. The engine's constraints bound those wires by a
  500 ps maximum delay instead, since both resets are asynchronous (see
  Resets). The top should constrain them the same way.
* In the shift mode the hold arcs of some AHB write inputs (``ahb_hwdata``
  and ``ahb_hwrite``) are larger than the engine's own timing, by up to
  5.2 ps at SS and 2.3 ps at FF on ``route-23`` (one arc of
  ``ahb_hwrite``; 11.9 and 6.2 ps over 18 and 20 ports on ``route-08``).
  This is on the safe side.
  The trigger is the case analysis of ``scan_en`` at 1: on ``route-08`` a
  model written from the functional constraints with only that value
  changed shows the same 11.9 ps on ``ahb_hwdata[28]`` at SS, and one with
  ``test_mode`` at 1 shows none. The size matches the
  library hold time of the scan flop at the end of the path (-12.4 ps at
  SS), which the model appears to leave out while the engine's own timing
  counts it. Why other inputs that end on scan flops keep their arcs was not
  found. The check of the views allows up to 15 ps there, in the shift mode
  only.

The standalone constraints do without ``at_mean_arrival``, which comes with
the sign-off command and which the top does not have. Each port delay is
written as a number against the clock pin, and a comment beside it names the
register that the delays count from and its early and late clock arrival.
Since that arrival differs between corners, each corner has its own file.
The file propagates both clocks through the engine's tree
(``set_propagated_clock``), which the committed constraints leave to the
file that provides ``at_mean_arrival``; without it the port delays, which
hold the tree's latency, would be timed against ideal clocks and be wrong by
about 300 ps. Against the committed constraints on ``route-23``, paths from
the inputs read the same slack within 0.5 ps at every endpoint. The output
checks lose the clock reconvergence credit that the reference register gave
them, so they read up to 35.9 ps less slack at SS (``ahb_hrdata[11]``) and
20.4 ps at FF in the functional mode (34.4 and 22.2 ps on ``route-08``). One
output reads more: ``scan_out[15]`` in the functional mode, by 286 ps at SS
and 193 ps at FF, as on ``route-08``.
It is launched by fabric_clk and bounded by the crossing's maximum delay,
which ignores clock latency, so its committed output delay counts from the
clock source while the standalone number holds the reference register's
arrival. The port carries no functional data in that mode.

The extraction rules hold one process model, so the two SPEF files come from
the same extraction and differ only in the numbering of some internal nodes.

The slice script runs on the top's database after the engine's cells are in
it. It finds the registers of one instance by its path and either places
them at their sites or checks that each stands within 1 um of its site:

.. code-block:: tcl

   set slice_instance u_port_2/u_are
   set slice_origin {1000.0 500.0}
   set slice_orient N
   set slice_action place
   source handoff/slice_top.tcl

The origin is the lower-left corner of the engine's bounding box in the top,
and the orientation is N, the only one allowed under Placement. Where the top holds the
engine as a placed block of that path, its location and orientation are
used and the two settings can be left out.

``make handoff`` checks the abstract against the routed DEF (outline, the
strips open at the notch pins and the engine's metal kept out of them, and
every pin with its layer and rectangle), checks that every pin is on track
in the N orientation and that the routing probe reaches every pin in N with
no marker, compares every port arc of each
Liberty file with the engine's own timing of the same mode and corner,
within 1% or 0.5 ps, and times every port path of the routed layout with
each standalone file and with the committed constraints. That last check
wants both clocks propagated, the same endpoints, the same slack from the
inputs within 0.5 ps, and at the outputs no more slack and at most the
reference register's spread of early and late arrival less (44.9 ps at SS
on ``route-23``, 50.0 ps on ``route-08``), with ``scan_out[15]`` in the functional mode named as the
one exception. ``make handoff-fault`` shows that the checks and the slice
script fail on a moved pin, an obstruction closed over the notch pins (the
abstract check and the routing probe), a pin
4 nm off its track, a missing arc, a mirrored placement and a standalone
file without its propagated clocks.


Estimates
=========

The SRAM macros have typical views only. At SS and FF their timing arcs
carry a 10% derate, and their power is that of the view plus the access
power that the specification assumes under Power. Every figure that rests on
them is an estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - rests on
   * - slack of the paths into and out of the SRAMs (address and enables,
       write data, the read stage), in both modes at SS and FF
     - the SRAM timing arcs
   * - any Liberty arc that passes through an SRAM
     - the SRAM timing arcs
   * - the engine's power, and the SRAM share of it
     - the SRAM power
   * - the static drop inside the engine
     - the engine's power
   * - the top's bump and package drop, in so far as it uses the engine's
       power
     - the engine's power
