Rails, port buffers, reset delay and slew repair
================================================

``route-06`` is the committed flow at 1dff34c, built in the main build from
synthesis through the GDS merge (``make synth place early checks route-ci``,
then ``make finish gds``). A clean checkout of the same commit passed
``.ci/run`` in 43 min 15 s with the same figures. The changes answer the
misses that sign-off found on ``route-05``. ``route-07`` (706fed4) adds edits
on the routed design for the misses of the whole sign-off run on ``route-06``
(``signoff_03_whole_run.rst``).

Drop on the rails
-----------------

On ``route-05`` the worst drop (3.38% on VDD, 3.63% on VSS) was at clock leaf
buffers and the cells beside them. Their current ran along the 18 nm M1 rails
to stacks 5.4 um apart. The grid now has M2 rails on the M1 rails, as the
platform's own grid does, joined by V1 arrays along their whole length
(``flow/grid.tcl``). The M9 straps, and so the bump sources, are unchanged.

Port buffers and the fabric reset
---------------------------------

Sign-off found no buffer on ``rx_tvalid`` and ``tx_tready`` on ``route-05``,
which we took for the work of setup repair. The placement stage now holds
the net between a port and its buffer (1,720 nets), so the buffer can be
resized but not removed. That did not mend the two ports: they never had a
buffer (``signoff_03_whole_run.rst``), and ``route-07`` adds one in the
finishing stage. The first
try held every port net. That also held the 558 inputs that go straight to a
port register with no buffer, so hold repair could not pad them, and the tree
stage ended at -54.9 ps of hold (``rx_tdata`` into ``u_rx.port_data_q``).
Only nets that meet a buffer are held now.

In shift mode the tester releases ``fabric_rst_n`` against a fabric
register's clock pin, and the synchronizer's clock comes about 50 ps later.
The tree stage puts two HB4xp67 cells before the two reset pins of the
synchronizer. The router's timing reads 88 ps through them at FF, and the
functional bound on that path is 500 ps.

Repair on extracted wires
-------------------------

On ``route-05`` the repair after detailed routing stopped after its second
round, still gaining (setup -65 ps, then -16 ps)::

    Round 2 kept: setup slack -16.247, total -49.642, hold slack -9.427, pins at or over limits 197.
    The rounds end short of the target (setup, hold, limits), since all were made.

It now gets up to eight rounds and a hold margin of 3 ps. On ``route-06`` the
first extraction after detailed routing already read -5.7 ps of setup and
+1.2 ps of hold, with 179 pins over the slew limit. The tool made four more
rounds and undid each one: they buffered the slow nets and lost 37 to 128 ps
of setup.

The slow nets are long, detoured wires in the crowded queue area of slice 2
(x 124 to 179 um, y 47 to 90 um), driven by small cells that setup repair put
in, such as an HB1xp67 on 28 um of wire (17 fF) and an INVx1 on 45 um (25 fF).
The finishing stage now resizes the driver of each net over the limit to at
least twice its drive, and places, routes and extracts the change in place.
Two passes resized 49 drivers:

======================  ==============  ================
Figure (router)         route-05        route-06
======================  ==============  ================
setup at SS             -16.2 ps        -5.7 ps
total negative slack    -49.6 ps        -9.6 ps
hold at FF              -9.4 ps         +1.2 ps
pins over slew limit    177, 74% over   8, 9% over
router markers          2,237           2,239
cells (count check)     113,521         117,151
utilization (routed)    65.0%           65.2%
SLVT share              11.8%           9.3%
======================  ==============  ================

The eight pins that are left sit on two nets whose wire alone is over
44 fF, one of them driven by a BUFx16f already. A larger driver does not help
there. A ``repair_design`` pass on the same database put in 394 buffers,
overflowed global routing by 1,728 tracks and lost 80 ps of setup, so it was
not used.

Edits on the routed design (route-07)
-------------------------------------

The whole run on ``route-06`` failed removal in shift by 17 ps at a port
reset copy of ``core_rst_n`` and found the two inputs without a buffer. Both
are mended in the finishing stage, on the routed database, before the slew
repair: a BUFx3 on each of the two inputs and an HB4xp67 before each of the
six ``core_rst_n`` reset pins of the synchronizer and the port reset copies.
The hook places and routes them in place, so the rest of ``route-06`` stays
as it was. Where a slow net's driver is already the largest, a buffer now
goes at the middle of its late loads::

    routed edits: buffers on 2 inputs (rx_tvalid tx_tready)
    routed edits: 6 delay cells before core reset pins
    slew eco: after the edits, setup -5.7 ps, hold 1.2 ps, router markers 2239
    slew eco: pass 1, 158 pins over the limit, 48 of 49 drivers resized
    slew eco: pass 2, 8 pins over the limit, 0 of 2 drivers resized
    slew eco: buffers on 2 wires, 1 pins over the limit, setup -5.5 ps, hold 1.2 ps, router markers 2239

The router's extraction then reads setup -5.5 ps, hold +1.2 ps and one pin
over the slew limit. Sign-off reads setup +9.9 ps and hold +1.7 ps with no
miss, and 2 pins over the slew limit at SS.
