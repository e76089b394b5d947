Release bars run
================

``signoff-05`` is ``signoff run signoff/cassino_are.toml --release -j 8``,
run from the project's folder on a checkout of 7241d4a, with ``build/`` the
build of the release run ``signoff-04``: the layout of 7b3799f (``route-08``
as that clean checkout rebuilt it), with its GDS and the outputs of its
flow. It wrote to a folder of its own (``--out build/signoff-release``) and
left the release run's outputs in place. Between 7b3799f and 7241d4a only run
records, documents, pictures, comments and the list of targets of
``make signoff`` changed; the sign-off command reads none of the scripts
that differ. The run started at 22:29 and took 2 h 34 min. Its largest
process held 16.1 GB.

With ``--release`` nothing may be open. The pending lists are empty, and the
verdict is::

    SIGNOFF PASS cassino_are: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run in the project's folder, the lock check had its locked files to compare
(2 of 2), and the record check compared the run's figures with
``runs/signoff.csv``, which the release run wrote (18 of 18 within 2%; the
figures are the same). The checks that did not apply are frozen (no ECO),
antenna (the kit has no antenna rules), rebuilt (no committed view), levels
(no hardened block) and faults (none listed for the project).

============  ======  ==========  ============================================
Check         Result  Ended at    Figure
============  ======  ==========  ============================================
lock          pass    0 s         2 of 2
size          pass    75 s        2 of 2, 90,662 synthesized cells
design        pass    80 s        14 of 14
structure     pass    97 s        7 of 7
bench         pass    189 s       16 of 16
coverage      pass    260 s       3 of 3
crossings     pass    465 s       9 of 9
placement     pass    472 s       4 of 4
grid          pass    586 s       7 of 7
equiv         pass    801 s       6 of 6
rtl           pass    822 s       6 of 6
gatesim       pass    2218 s      24 of 24
mutants       pass    2424 s      2 of 2
parasitics    pass    2804 s      3 of 3
electrical    pass    2804 s      13 of 13
slack         pass    2814 s      45 of 45, setup +13.0 ps at SS, hold +0.094 ps at FF
corners       pass    2815 s      11 of 11
macros        pass    2839 s      11 of 11
lvs           pass    2966 s      7 of 7, SRAMs as black boxes
drc           pass    3174 s      3 of 3, 169 of 841 windows
exceptions    pass    7301 s      3 of 3
clocks        pass    7304 s      16 of 16
constrained   pass    7305 s      19 of 19
sdc           pass    7307 s      23 of 23
power         pass    7423 s      4 of 4, 216.94 mW
ir            pass    8124 s      2 of 2
routing       pass    9230 s      6 of 6
goals         pass    0 s         3 of 3
record        pass    0 s         18 of 18
============  ======  ==========  ============================================

The last lines of the run::

    PASS  routing      6 of 6 items passed, 9230 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=216.94 period_ns=0.667 setup_slack_ns=0.013048 hold_slack_ns=9.4e-05 timed_endpoints=1.3414e+05
    SIGNOFF PASS cassino_are: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At ``-j 8`` the run took 2 h 34 min, against 2 h 53 min for the sign-off
part of ``signoff-04`` at ``-j 4``. The two audit sessions (sdc, exceptions,
constrained, clocks) set most of its length: they ran from about 46 min to
2 h 2 min, on one thread each. The routing check's ten tiles ran last, one
after another, in the final half hour.

Beside it ran, in its first hour, probe timing sessions on the release
layout (the shift-mode timing models and the standalone constraints, two
threads each), and ``make handoff handoff-fault`` on the same routed files
in a separate folder. In its last hour a CI run of a clean checkout of
42574eb ran beside it and passed in 29 min 4 s.

Hand-off views after the run
----------------------------

The probe sessions found that the standalone constraints of the hand-off
left both clocks ideal. The committed constraints get propagated clocks from
the file that provides ``at_mean_arrival``, which the standalone file leaves
out, and its port delays hold the tree's latency, so a top reading it timed
the ports about 300 ps wrong. The standalone file now states
``set_propagated_clock`` (47ef308), and ``make handoff`` times every port
path of the routed layout with each standalone file and with the committed
constraints. On the release layout, all eight sessions together took 6 min:

==============  ==========  ===============  ===================================
Mode, corner    Endpoints   Inputs           Outputs, most slack lost
==============  ==========  ===============  ===================================
func, SS        7,853       all within 0.5   34.4 ps (limit 50.0), scan_out[15] +286.5
func, FF        7,853       all within 0.5   22.2 ps (limit 33.0), scan_out[15] +192.9
shift, SS       11,250      all within 0.5   34.4 ps (limit 50.0)
shift, FF       11,250      all within 0.5   19.6 ps (limit 33.0)
==============  ==========  ===============  ===================================

The outputs lose the clock reconvergence credit of the reference register,
within the spread of its early and late arrival, which is the check's limit.
``scan_out[15]`` in the functional mode reads more slack, since its bound is
the crossing's maximum delay, which ignores clock latency; it is named in
the check. A standalone file without its propagated clocks fails the check
(5 items), which ``make handoff-fault`` shows.

The same probes found what makes the shift-mode hold arcs of the AHB write
data larger than the engine's own timing: the case analysis of ``scan_en`` at
1. A model of the functional constraints with only that value changed shows
the same 11.9 ps on ``ahb_hwdata[28]`` at SS, and one with ``test_mode`` at 1
shows none. The size matches the scan flop's own hold time at D.

The probes went on to the abstract LEF. A routing probe of the abstract in
a small top (``scripts/top_route_probe.tcl``, run by hand at first and now
by ``make handoff`` in N) gives each of the
engine's 2,278 signal pins a top pin on the nearest track of its layer on the
die edge that it faces. With the abstract of the release build the router
drew 1,116 shorts, one at each notch pin: the obstruction covered the whole
L, including the 0.1 um strip between those pins' ends and the notch edges,
so no wire could reach them. The abstract now leaves those strips open on
the pins' layers, where the routed DEF has no wire or via (9b75b81), and the
probe routed every pin in the N orientation with no marker. Mirrored (FN,
corner 0.144 um off the 0.576 um period), the router found no access point
for 997 pins. ``pin_tracks.py`` shows why: in a mirror no corner puts the
pins of M3, M5 and M7 on their tracks at once, since the kit's tracks start
a quarter pitch from the origin; the best leaves M3 2 nm and M5 8 nm off.
The integration notes now place the engines in N only. ``make handoff``
with these changes took 10 min 51 s on the release layout and passed, and
``make handoff-fault`` failed each planted fault. The views of the release
build were made at 7b3799f, before these fixes: ``make handoff`` at 9b75b81
or later builds them again from the same routed layout.

What was not run
----------------

The DRC deck ran on 169 of the 841 windows, as sign-off draws them for a die
this size. No project fault is listed under ``[[fault]]``, so the faults check
had nothing to plant; the project's own checks each have their failing run
in ``make test`` or ``make signoff``.
