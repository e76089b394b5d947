Router markers, DRC, slew and timing correlation
================================================

``route-08`` is the flow of 8cc0f37 with the stage-input lookup of ab6f4a0,
built in a build folder of its own from the synthesized netlist of the main
build (``make finish``, 16 min on 10 threads beside other runs). It answers
four of the classes that ``route-07`` left open. ``route-09`` and ``route-10``
are two trials on top of it that tried to take out cells with no function.
Neither was taken, and the release flow is that of ``route-08``.

Router markers
--------------

The router's own check counted 2,239 markers on ``route-07``. 2,232 were the
ports on the two notch edges. Their shapes ran up to the outline, and the
router counts the notch as an obstruction, so each pin touched it
(``Short``) and broke its end-of-line spacing. That is a real fault at the
top too, since the transport block abuts both edges. The pins now stand
0.1 um inside the outline (``notch_pin_inset``), in the same order and on
the same tracks. Five were M4 spacings between the obstructions of
back-to-back banks, which stood 20 nm apart because a bank's 16.72 um is not
a whole number of sites. Wide M4 needs 72 nm, and the banks now keep at
least ``macro_gap`` (0.1 um) apart. The last two were M2 end-of-line
keep-outs where a VSS rail ended 30 nm from bank 0 of slices 0 and 1. The
SRAM grids now cut the rails at a halo, and the rails end 0.54 um from the
macros, where the end caps of the channel rows stand.

::

    route-07   DRT-9950 2232 violations lie between ports or fixed metal and a notch of the die
               violation type: Metal Spacing  srcs: inst:u_slice_3.u_bank_1.u_macro inst:u_slice_3.u_bank_2.u_macro
               violation type: Lef58EolKeepOut  srcs: net:VSS inst:u_slice_0.u_bank_0.u_macro
    route-08   slew eco: after the edits, setup 5.6 ps, hold 3.1 ps, router markers 0

DRC
---

The 584 M4.S.2 markers of ``route-06`` lay 24 nm inside the pin edge of
SRAMs, at the y of a signal pin whose track also holds a supply stripe of the
SRAM's LEF (``we_in`` at 82.992 um beside the VSS stripe at 82.944 to
83.040 um, for example). The stripe starts 24 nm from the pin, against a
tip-to-tip rule of 40 nm. Both shapes are the kit's abstract. The GDS merge
drew the SRAMs from their LEF pins, which made them cells with metal, so
sign-off did not take them as black boxes and counted the abstract's own
spacing. The merge now leaves them as empty cells (9290304). Sign-off then
draws their pins itself and judges spacing to them.

On ``route-08`` the deck found no rule beyond a stock block's, on 169 of the
841 windows; only the stale pending row failed::

    FAIL  drc          3 of 4 items passed, 3452 s
            fail pending/rule/M4.S.2: nothing fails under the pending row cassino_are:drc:rule/M4.S.2: remove the row
            note: 167593 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 618 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128

Slew
----

On ``route-07`` sign-off read 0.339 ns at ``wire_buffer44139/A`` and
0.322 ns at ``load_slew36621/A`` in slice 2. The first net ran from a
BUFx16f in the channel between banks 0 and 1 to a load in the channel
between banks 2 and 3, 38 um apart across the back-to-back banks 1 and 2.
Its route was 262 um long (116 um on M5, 97 um on M4, 41 um on M6), with
6.2 kohm and 45 fF. Over the banks only M6 runs east to west, and the
channels of slice 2 were the most crowded part of the die by horizontal
tracks (global-route congestion report), so the router took the wire round
them. The global-route repair had kept the net under the limit on its
estimate, and the finishing stage's buffer at the middle of the wire mended
the far load only.

Repair now keeps 10% of the slew limit in hand, both at global route and in
the repair on extracted wires (``slew_margin``). On ``route-08`` the router
finds no pin over the limit, and sign-off's worst is 0.296 ns at SS
(``load_slew39241/A``), in both modes.

Timing correlation
------------------

The router's extraction read setup 15 ps below sign-off's on ``route-07``.
The repair on extracted wires now aims 5 ps above zero
(``routed_setup_margin``).

==========================  ============  ============
Figure                      ``route-07``  ``route-08``
==========================  ============  ============
Router markers              2,239         0
Setup, router (SS)          -5.5 ps       +5.7 ps
Hold, router                +1.2 ps       +3.1 ps
Setup, sign-off (SS)        +9.9 ps       +13.0 ps
Hold, sign-off (FF)         +1.7 ps       +0.1 ps
Slew, sign-off (SS)         0.339 ns      0.296 ns
DRC rules beyond stock      1 (route-06)  0
Routed cells                117,161       115,641
SLVT share                  9.3%          10.4%
==========================  ============  ============

Sign-off's setup figure at SS is set by the functional mode, its hold figure
at FF by a scan path in the functional mode,
``u_slice_1.g_upper_lanes.u_lane_2.stage1_q[0]`` QN to the SI pin of
``u_slice_1.rx_delay_q4[87]``, with +0.094 ps. The release run's record
names the paths of the final figures.

Trials that took out cells
--------------------------

The cell classes of ``route-07`` (``make cell-classes``) showed that the
timing-driven placement buffers nets on its own (13,804 ``rebuffer`` cells
routed) and that hold repair at global route adds about 5,100 hold cells,
most of which see over 20 ps of hold slack once the wires are extracted.

``route-09`` placed with that buffering off (``-keep_resize_below_overflow 0``)
and left hold to the repair on extracted wires. Placement gave 98,734 cells
against 106,163, and setup +18.5 ps against +4.5 ps. Routed, the router read
setup -86.2 ps: ``core_rst_n`` reached a port reset copy in 586 ps against
its 500 ps bound, through a chain of slew buffers, two hold cells and the
finishing stage's delay cell. ``route-10`` kept hold repair at global route.
It read +7.8 ps before the finishing stage and -66.2 ps after it, on the same
reset path (530 ps), with 112,847 cells against 115,641. Both trials lose the
bound at the finishing stage's delay cells, which were sized on ``route-06``
for a removal miss that the repair now mends on its own. Making those cells
depend on the removal slack that they are meant to mend is the next step.
Neither trial went to sign-off.

What was not run
----------------

On ``route-08`` sign-off ran slack, electrical, routing, drc and lvs. The
whole run is that of the release (``signoff_04_release.rst``).
