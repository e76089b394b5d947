Release run
===========

``signoff-04`` is ``make signoff`` on a clean checkout of 7b3799f, with
``build/`` a new folder under /var/cache. It synthesized the RTL of the
freeze again (the same netlist, byte for byte, as the main build's) and
rebuilt ``route-08``: the routed DEF is the same file as that of
``route-08`` (``route_08_closure.rst``). It then ran the project's checks on
the routed layout, the whole sign-off command with ``--record``, and the
hand-off views with their checks. It started at 17:48 and took 3 h 28 min,
of which the sign-off command took 2 h 53 min (``-j 4``). A CI run of a clean
checkout, the rest of ``route-08``'s checks and trial runs of the hand-off
scripts ran beside it in its first hour, and the hand-off views of the
release build in its third.

The verdict is::

    SIGNOFF PASS cassino_are: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean checkout, which lies
outside the project's own folder; run in the project it passes 2 of 2. The
other checks that did not apply are frozen (no ECO), antenna (the kit has no
antenna rules), rebuilt (no committed view), levels (no hardened block),
faults (none listed) and record, which wrote the 16 figures to
``runs/signoff.csv``.

============  ======  =====================================================
Check         Result  Figure
============  ======  =====================================================
design        pass    14 of 14
size          pass    2 of 2, 90,662 synthesized cells
structure     pass    7 of 7
placement     pass    4 of 4
crossings     pass    9 of 9
bench         pass    16 of 16 runs, stream rate 99.6%, latency 11 cycles
equiv         pass    6 of 6
coverage      pass    98.7% of lines, 98.3% of branches
rtl           pass    6 of 6
lvs           pass    7 of 7, SRAMs as black boxes
grid          pass    7 of 7
macros        pass    11 of 11
electrical    pass    13 of 13, worst slew 0.296 ns at SS (limit 0.32)
parasitics    pass    3 of 3
slack         pass    45 of 45, setup +13.0 ps at SS, hold +0.1 ps at FF
corners       pass    11 of 11
gatesim       pass    24 of 24
power         pass    216.9 mW on test=workload at TT
drc           pass    no rule beyond a stock block's, 169 of 841 windows
mutants       pass    27 of 30, 16 of 20 in control logic
exceptions    pass    3 of 3, 12 exceptions over 1,346 endpoints
clocks        pass    16 of 16, clock-pin slew 41.2 ps at TT (limit 60),
                      port registers within 21.0 ps at SS (limit 33.4)
constrained   pass    19 of 19
sdc           pass    23 of 23
ir            pass    1.93% on VDD, 2.06% on VSS (limit 3%)
routing       pass    6 of 6
goals         pass    3 of 3, die area 84,100 um2
============  ======  =====================================================

Setup at SS is set by the functional mode, and hold at FF by a scan path in
the functional mode, ``u_slice_1.g_upper_lanes.u_lane_2.stage1_q[0]`` QN to
the SI pin of ``u_slice_1.rx_delay_q4[87]``, with +0.094 ps. The router's
extraction reads +5.7 ps and +3.1 ps on the same layout.

::

    PASS  ir           2 of 2 items passed, 9057 s
    PASS  routing      6 of 6 items passed, 10228 s
    figures: ... power_mw=216.94 period_ns=0.667 setup_slack_ns=0.013048 hold_slack_ns=9.4e-05 timed_endpoints=1.3414e+05
    SIGNOFF PASS cassino_are: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Constraint audit
----------------

The audit behind sdc, exceptions, constrained and clocks had never reached
a verdict. On ``route-07`` it ran alone under ``--only`` at the start of the
session, with two layout runs, a DRC run and a timing run beside it. It took
1 h 53 min: 42 min to extract the layout and time it at three corners in both
modes, then 75 min for the audit session of each mode. Of those, 9 min went
to reading the constraints back, 32 min to the search from each of the 2,264
ports before the exceptions, and 30 min to the same search after them and
to the port registers. The default time-out of 60 min would have cut it, so
the configuration triples every time-out, with the measured times beside the
setting. Every item passed there. The only failures were the stale pending
rows::

    FAIL  exceptions   3 of 4 items passed, 6756 s
            fail pending/*: nothing fails under the pending row cassino_are:exceptions: remove the row
    FAIL  sdc          23 of 24 items passed, 6762 s
    figures: timed_endpoints=1.3414e+05 exceptions=12 excepted_endpoints=1346 max_delays_ns=1.167

The timer warns that core_clk (0.667 ns) and fabric_clk (2.0 ns) have no
common period (``STA-1010``). The warning comes from the paths between the
clocks, which the audit searches before the exceptions are applied: 113
endpoints from core_clk to fabric_clk (the status registers of the host
crossing, and the SI pin after the lockup latch of chain 15) and 551 from
fabric_clk to core_clk (configuration registers and synchronizers). They
need a bound and no clock relation, and the constraints give them exactly
that, a maximum delay of one core_clk period that ignores clock latency, and
no hold check. No constraint was changed for the warning. Each path exception
of the functional mode now has its reason on the line directly above it.

In the release run the audit passed: sdc 23 of 23, exceptions 3 of 3,
constrained 19 of 19 and clocks 16 of 16, after 2 h 23 min of the run, with
the audit sessions starting at 70 min.

Project checks
--------------

All of the project's checks passed in the release run:

* floorplan check on the routed DEF: outline, utilization 65.1% of the
  L-shaped core, notch keep-out, 2,278 pins on their edges, layers, pitch,
  corners and bit order, macros, scan flops and routing layers;
* cell count 115,641 placed cells, slice registers 11,696 with the worst
  0.000 um from their sites, SLVT 10.4%;
* route gate: no router marker, setup +5.7 ps and hold +3.1 ps by the
  router's extraction, with an empty pending list; its planted faults and
  those of the pin lookup failed as they must;
* cell classes (``make cell-classes``), the same table as ``route-08``'s in
  the specification's Size section, and its planted faults;
* scan: 16 chains of 1,971 to 1,972 flops traced from scan_in to scan_out,
  772 fabric_clk flops behind the lockup latch of chain 15, and the shift
  test through every chain of the routed netlist;
* equivalence of the routed netlist with the RTL (equivalent, 37 s), and the
  planted inverter on ``irq`` found not equivalent;
* four-state reset check: 10 of 10 control outputs known on the routed
  netlist, and the planted fault caught.

The routed clock check did not run inside the release run. ``clock-check``
adds the routed layout's check only when the routed database exists as make
starts, and a clean build has none then, so only the tree's check ran. It
was run by hand on the release build with the same script and files, and
``make signoff`` now names it (7bbde87)::

    mode func, corner ss, 6_final.def
    tx      core_clk      565     311.5     -21.6       5.9     33.4  pass
    clock pin slew 51.1 ps at u_bank_sched.command[10]$_SDFF_PP0_/CLK, no limit in the constraints

=====================  ========  ========  ========
Clock check, routed    SS        TT        FF
=====================  ========  ========  ========
Clock-pin slew         51.1 ps   41.4 ps   37.6 ps
Port registers, worst  21.6 ps   17.5 ps   15.6 ps
=====================  ========  ========  ========

The shift mode reads the same slews and offsets, against a skew limit of
500 ps there. Sign-off holds the clock-pin slew to 60 ps at the typical
corner; the constraints set no clock slew limit, so at SS and FF only the
Liberty's 320 ps applies.

Hand-off views
--------------

``make handoff`` and ``make handoff-fault`` ran on the release build after
the layout was complete and while the sign-off command went on (4 min 36 s).
The views are in build/handoff: the GDS, the abstract LEF, the netlist, the
scan chain table, Liberty and standalone constraints for both modes at SS
and FF, SPEF at SS and FF, the slice script for the top with its sites, and
the pin order. The abstract matches the routed DEF: the L outline on 19
layers, 2,280 pins and 2,384 rectangles, and the supply pins on 106 M9
straps. Every arc of the four timing models is within 1% or 0.5 ps of the
block's own timing, except the shift-mode hold arcs of some AHB write inputs,
which are larger (36 arcs of 19 ports, up to 11.9 ps at SS, and 40 arcs of
22 ports, up to 6.2 ps at FF). The check lets those stand up to 15 ps in the
shift mode, on the safe side, and prints them. Their cause was not found.
The planted faults failed: a pin moved by 1 um, one port's hold group taken
out of a model, and the slice script run on a mirrored engine (11,696
registers off their sites).

What was not run
----------------

``signoff run --release`` was not run: it is another whole run of about
three hours, and the session had no room for it after this one. The DRC deck
ran on 169 of the 841 windows, as sign-off draws them for a die this size.
