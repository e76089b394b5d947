Release 1.1 run
===============

``signoff-06`` is ``make signoff`` on a clean checkout of 54556ab beside the
lock, with ``build/`` a new folder under /var/cache. It synthesized the RTL
of the freeze again and rebuilt ``route-16``: the routed DEF is the same
file as that of ``route-16`` (``route_11_recovery.rst``). It then ran the
project's checks on the routed layout and the whole sign-off command with
``--record``. It started at 08:43, and the sign-off command started at 10:00
(``-j 4``), after the flow, the GDS and the project's checks. A CI run of a
clean checkout, the hand-off views of the same build, three trial layouts and
their power and slack checks ran beside it.

The run did not sign release 1.1 off. By the time this record was written, sign-off had failed three checks:

::

    FAIL  lock         2 of 3 items passed, 0 s
            fail pending: 1 pending rows are not on the locked list: routed_cells
    FAIL  electrical   12 of 13 items passed, 3276 s
            fail port_buffers: 14 ports meet logic with no buffer or pad between: rx_tready, scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 9 more
    FAIL  slack        43 of 45 items passed, 3286 s
            fail hold/func/FF: -0.000634 ns (at least 0), u_slice_2.g_upper_lanes.u_lane_2.stage4_q[29]$_DFF_P_/QN to u_slice_2.result_q[93]$_DFF_P_/D; 2 of 65404 endpoints miss, by 0.000979 ns in all
            fail hold/shift/FF: -0.000634 ns (at least 0), u_slice_2.g_upper_lanes.u_lane_2.stage4_q[29]$_DFF_P_/QN to u_slice_2.result_q[93]$_DFF_P_/D; 2 of 65925 endpoints miss, by 0.000979 ns in all

Of its later checks, these had passed when this record was written (2 h 25
min into the sign-off command): drc 3 of 3, exceptions 3 of 3, constrained
19 of 19, clocks 16 of 16, sdc 23 of 23, macros 11 of 11, mutants 2 of 2 and
power 4 of 4. IR, routing and goals were still running, and their results
are not in it.
With the failures above the verdict cannot be a pass. The power goal would
stand open under its row (``route-16`` reads 218.11 mW by the power check
run alone, ``route_11_recovery.rst``).

Causes and what the flow does now
---------------------------------

* Lock. The locked pending list lets the project list items of
  ``cassino_are`` alone, and the project's row for its cell goal,
  ``routed_cells``, had a key of its own. The goal is now a sign-off goal on
  the ``placed_cells`` figure as well, and its row is
  ``cassino_are:goals:placed_cells``, which the project's cell-count check
  reads too.
* Port buffers. ``route-16`` gave the outputs the libraries' slew limit in
  the flow, so that port buffering left them to repair, and 14 of them then
  met logic on the routed layout with no buffer between. Sign-off wants one.
  In the synthesized netlist most output ports are driven by an inverter
  whose net also feeds logic, so the flow now gives the slew limit only to
  outputs whose net meets no logic (registers' data and scan inputs aside):
  45 of 1,138. The other 1,093 keep their buffer, as on ``route-08``.
* Hold. Sign-off read hold at FF 3.7 ps below the router's extraction on a
  lane-to-result path of slice 2 (-0.6 against +3.1 ps). The repair on
  extracted wires now aims at 5 ps.

Each is in ``route-21``, together with the two largest scan flops barred
from repair (``route-20``). ``route-21`` went through sign-off's slack,
electrical and power checks alone: slack passed (setup +19.7 ps, hold
+1.3 ps), power read 214.71 mW, and electrical failed on one output,
``tx_tvalid``, whose net met no logic at placement and did after repair
(``route_11_recovery.rst``). A whole run of it, and ``signoff run --release``,
are still to do.

Project checks
--------------

The project's checks on ``route-16`` passed, but for the cell goal, which
stood open under its pending row:

* floorplan check on the routed DEF: outline, utilization 64.8% of the
  L-shaped core, notch keep-out, 2,278 pins on their edges, layers, pitch,
  corners and bit order, macros, scan flops and routing layers;
* cell count 105,945 placed cells, over the goal of 105,000 and within its
  row; slice registers 11,696 with the worst 0.000 um from their sites;
  SLVT 18.4%;
* route gate: no router marker, setup +9.4 ps and hold +3.1 ps by the
  router's extraction; its planted faults and those of the pin lookup failed
  as they must;
* clock check in both modes at SS, TT and FF: port registers within 17.1 ps
  of their mean at SS (limit 33.4 ps), clock-pin slew 36.7 ps at TT;
* cell classes, hold classes and the core reset slack (``route_11_recovery.rst``);
* scan: 16 chains of 1,971 to 1,972 flops traced in the chain file of the
  tree stage, and the shift test through every chain of the routed netlist;
  the planted open chain failed as it must;
* equivalence of the routed netlist with the RTL (equivalent, 42 s), and the
  planted inverter on ``irq`` found not equivalent;
* four-state reset check: 10 of 10 control outputs known on the routed
  netlist, and the planted fault caught.

Hand-off views
--------------

``make handoff`` on the same build wrote the views. The abstract, pin track,
routing probe and standalone SDC checks passed, and ``make handoff-fault``
failed each check on its planted fault. The Liberty check failed on the setup
arcs of ``rx_tvalid`` and ``tx_tready`` in both modes (the models larger by
up to 19.6 ps at SS) and on the recovery arcs of ``core_rst_n`` in the shift
mode (by up to 215 ps at SS), all on the safe side; the cause was not found
(integration notes, Hand-off views). Its port timing script first stopped on
a port net whose capacitance is a range, which e94d6e0 mends; the views were
checked with it.
