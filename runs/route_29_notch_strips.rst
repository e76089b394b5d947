Notch strips closed to the router (route-29, signoff-12)
========================================================

signoff-11's ``make signoff`` stopped at the hand-off abstract check: one M4
wire of route-28 lay in an opening that the abstract leaves at the notch
pins. The finishing stage now keeps the router out of those openings
(b499310), and ``route-29`` is route-28 finished again with that stage.
signoff-12, ``make signoff`` on a clean checkout of 1445a84, gave SIGNOFF
OPEN on the goals alone, and every hand-off check passed.

Cause
-----

The pins on the notch edges stand 0.1 um inside the outline
(``notch_pin_inset``), and the abstract leaves the strip between their ends
and the edge open on their layers (M4 and M6 along the receive edge, M5 and
M7 along the send edge), so that the top's router can reach them. The
integration notes state that the engine draws nothing there. No step of the
layout enforced it: the strips are inside the die, and the router used them
like any other area. On route-28 the net of a slew buffer
(``load_slew108256``) ran up the notch edge on M3 at x = 188.397 um and
turned onto M4 at y = 185.148 um, from x = 187.245 to 188.397 um; with its
end extension the wire reached 188.409 um, 9 nm into the receive strip:

::

    FAIL  openings: 4 cells open on ['M4', 'M5', 'M6', 'M7'], 0 deeper than 0.5 um []; 1116 pins inside the outline, 0 shut in []; 1 wires or vias of the block in an opening ['M4 (187.233, 185.136, 188.409, 185.16)']

Mend
----

Before its last detailed route, the finishing stage now puts a routing
obstruction over each strip, on the layers of the pins that face it, and
the router moves any wire that lies in one (``flow/notch_strips.tcl``).
The obstructions are taken out after that route, before fill, so the
routed database and DEF carry none; the abstract states the strips itself.

Each obstruction abuts the ends of its pins. The router marks each such
pin twice, with a short and a spacing marker at the common edge (2,232
markers on route-28's database, two for each of the 1,116 pins), and cannot
change them, since pin and obstruction are both fixed. The stage counts
those markers apart and stops on any other marker at a strip:

::

    notch strips: M6 (188.400, 174.000) to (188.500, 290.000), 282 pins
    notch strips: M4 (188.400, 174.000) to (188.500, 290.000), 282 pins
    notch strips: M5 (188.500, 173.900) to (290.000, 174.000), 276 pins
    notch strips: M7 (188.500, 173.900) to (290.000, 174.000), 276 pins
    notch strips: 2232 router markers between a pin's end and its strip, 0 other markers at the strips

The router's own check after extraction, with the obstructions gone, found
no marker. ``make strips-fault`` plants a report with one pin marker and
one marker of a wire in the receive strip, and sees the check stop on the
second; ``route-ci`` and ``make signoff`` run it.

A first trial left a gap of 0.044 um beside each pin's end, so that no
obstruction touched a pin. The router then read the obstructions as wide
metal (the technology LEF sets ``USEMINSPACING OBS OFF``, and a 0.1 um strip
is wider than 0.025 um), which asks 0.072 um of spacing, and marked every
pin as before. A gap wide enough for that rule would leave room for another
net's wire beside a pin, so the strips are closed whole.

Before it was committed, the stage was run on route-28's routed database in
a scratch folder. The wire left the strip, and the abstract check of
route-28's abstract against the new DEF passed its openings item.

route-29
--------

route-29 is the flow of 1445a84 on a clean checkout. Its build took the
synthesis, placement, clock tree and routing stage of signoff-11's build,
whose inputs are the same; make ran the finishing stage and everything after
it. The finishing stage's second detailed route moved wires near the strips
as well as the one in it, which changes the router's setup figure:

=========  ========  ========  ========  =======  =======
Run        Setup     Hold      Markers   Cells    Util.
=========  ========  ========  ========  =======  =======
route-28   +8.1 ps   +5.4 ps   0         110,243  64.9%
route-29   +7.6 ps   +5.4 ps   0         110,243  64.9%
=========  ========  ========  ========  =======  =======

Setup and hold are the router's extraction after the finishing stage, the
cells those of the cell-count check, and the utilization that of the
floorplan check on the routed layout.

signoff-12
----------

signoff-12 is ``make signoff`` on a clean checkout of 1445a84, with the
build seeded as above. It took 2 h 7 min, beside a CI run for part of it.
Every project check on the routed layout passed, and the sign-off command
passed every check but the goals for placed cells and power, which the
pending list holds:

::

    PASS  slack        45 of 45 items passed, 2998 s
    PASS  drc          3 of 3 items passed, 5366 s
    PASS  routing      6 of 6 items passed, 6434 s
    OPEN  goals        4 of 6 items passed, 0 s
    SIGNOFF OPEN cassino_are (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  =========================  =====================
Check                          signoff-12 (route-29)      signoff-11 (route-28)
=============================  =========================  =====================
setup at SS                    +23.7 ps                   +23.0 ps
                               (u_scoreboard.load_plus_q  (dma_st_tready to
                               to look_bit_q)             port_data_q[65])
hold                           +0.45 ps at FF             +0.45 ps at FF
                               (u_slice_0.rx_delay_q1     (the same path)
                               to valid3_q)
power at TT                    225.06 mW                  225.06 mW
cell area                      19,458 um2                 19,458 um2
wire length                    1.6522e6 um                1.6522e6 um
=============================  =========================  =====================

After the sign-off command, make built the hand-off views and ran their
checks. Every item passed, the abstract's openings among them:

::

    PASS  openings: 4 cells open on ['M4', 'M5', 'M6', 'M7'], 0 deeper than 0.5 um []; 1116 pins inside the outline, 0 shut in []; 0 wires or vias of the block in an opening []
    top routing probe: 2278 pins of the engine in N routed, 0 markers

The Liberty check, which signoff-11 did not reach, passed on all four
views. The setup arc of ``tx_tready`` in the shift views, which failed the
check on route-25, is now within its bound; the largest setup difference is
+1.28 ps (``ahb_haddr[4]`` rise, within 1%). The standalone-constraint
check passed in both modes and at both corners, and ``make handoff-fault``
saw each hand-off check fail on its planted fault.

``runs/signoff.csv`` holds the figures that ``--record`` wrote.
