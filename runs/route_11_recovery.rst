Area and power recovery
=======================

Release 1.0 (``route-08``) routed with 115,641 cells, 25,000 more than
synthesis gave, and drew 216.94 mW on the workload at TT. These runs took
added cells out at their causes, one change at a time, and judged each on the
routed layout: the first of them met timing at placement with 7,400 cells
fewer and then routed 63 ps short. Each run was built in a build folder of its
own from the synthesized netlist of the release build (the same RTL and
constraints), with the flow of the commit named or, for a trial, that flow
with the change named, which was not committed. Timing is the router's
extraction after the finishing stage, cells are those of ``make
cell-classes``, and power is sign-off's power check run alone
(``signoff run --only power``), unless a column says otherwise.

Runs
----

=========  ==========================================================  =======  =======  =======  ======  =====
Run        Flow                                                        Placed   Tree     Routed   Setup   Hold
=========  ==========================================================  =======  =======  =======  ======  =====
route-08   release 1.0 (7b3799f)                                       106,163  111,483  115,641  +5.7    +3.1
route-11   the placer keeps none of its own buffering (42bc554); hold   98,734  106,676  110,098  -62.7   +3.1
           margin -1 ps at the tree and on global routes; reset
           delay cells by removal slack
place-18   trial: route-11 with slack given to area and power          100,961  n/a      n/a      n/a     n/a
           (``set_opt_config -spend_slack 1``)
route-12   route-11, scan chains ordered again behind the tree          98,734  106,002  108,300  +3.8    +1.9
           (4c7a341), no hold repair on global routes (084c83f)
place-19   trial: the placer keeps its later trial repair only         106,082  n/a      n/a      n/a     n/a
           (``-keep_resize_below_overflow 0.2``)
cts-10     trial: route-12 with 20 ps of setup margin at placement     101,404  n/a      n/a      n/a     n/a
place-20   trial: route-12 with nets over 100 um routed on M4 to M7    100,326  n/a      n/a      n/a     n/a
route-13   route-12, setup repaired to 20 ps at the tree (17bf165)      98,734  105,964  107,002  +8.2    +3.1
route-14   trial: route-13 with every input buffered and no output      97,885  104,391  105,425  +6.2    +3.2
route-15   trial: route-14 with no buffering in the tree's setup        97,885  n/a      n/a      -125.7  -71.3
           repair (stopped after detailed routing)
route-16   route-13, outputs with the libraries' slew limit            97,751  104,945  105,945  +9.4    +3.1
           (a8025da), the release 1.1 flow
route-17   trial: route-16 with tree clusters of 32 sinks in 50 um     97,751  n/a      n/a      -114.3  n/a
           (stopped in the repair on extracted wires)
route-18   trial: route-16 with area recovery in the repair on          97,751  n/a      n/a      n/a     n/a
           extracted wires (stopped; it recovers only with slack in
           hand, and the first round had none)
route-19   trial: route-16 with the scan enable buffered by grid        97,598  n/a      n/a      -167.8  -71.8
           (stopped after detailed routing)
route-20   trial: route-16 with SDFHx3 and SDFHx4 barred from repair  100,259  104,989  105,476  -0.7    +3.4
route-21   route-20, outputs that meet logic keep their buffer          101,242  105,986  106,605  +16.2   +5.1
           (a1730b0), hold repaired to 5 ps on extracted wires
           (0504eee): the flow of main
=========  ==========================================================  =======  =======  =======  ======  =====

The trials' tree and routed columns are empty where the run stopped before
that stage; their setup and hold are those of detailed routing, before any
repair on extracted wires. ``route-16`` is the flow of a8025da, which
``make signoff`` on a clean checkout of 54556ab rebuilt (``signoff_06_release.rst``);
sign-off failed it on port buffers and 0.6 ps of hold (below). ``route-21``
is the flow of 0504eee, the same scripts as main's. All runs were made with
``route_threads`` 10 and ``layout_threads`` 6, as committed.

Placement buffering
-------------------

``global_placement -timing_driven`` weights nets by timing, and by default it
also kept the buffers and sizes of two trial repairs made on rough places,
at overflows of 0.3 and 0.18: 14,534 cells on ``route-08``, 8,963 of them
inverters. With ``-keep_resize_below_overflow 0`` placement ended at 98,734
cells and setup +18.5 ps, against 106,163 and +4.5 ps. Keeping only the later
trial (``place-19``) kept 7,300 of them.

The repair after placement then buffered what breaks a limit: 5,975 buffers
on 3,247 nets (``route-11``). ``scripts/repeater_nets.tcl`` follows each back
to the net that it serves:

==================================================  =====  =========
Nets, by their driver and span                      Nets   Repeaters
==================================================  =====  =========
scan enable (31,643 pins)                               1        905
core_rst_n to its synchronizer and port copies          1         19
DMA load data to the send port, 200 um and more       459        945
other nets over 200 um (logic, the slices'            630      1,355
broadcast and queue controls)
nets of 50 to 200 um                                2,026      2,588
nets under 50 um                                      139        183
all                                                 3,256      5,995
==================================================  =====  =========

These are nets that break the libraries' slew or load limits at their
length, and the repeaters stay. Routing the 1,893 nets over 100 um on M4 to
M7, whose wires have a fraction of the resistance of M2 and M3, was meant to
plan them by distance and layer (``place-20``). The repair still put in
5,914 buffers, and setup repair needed 3,540 more for +10.8 ps: the layer
range did not shorten the repeater plan, and it was left out.

``route-11`` then routed at -62.7 ps, with 117 ends short, 73 of them in
the lanes of slices 0 and 2. Their launching flops drove wires that the
router led round: 17.7 fF and 227 ps of slew at ``stage2_q[19]`` of slice 0,
lane 2, whose loads stand 22 um away. Without the placer's buffers the tree
stage also found the clock gates' enables 310 ps short (``route-12``), where
``route-08``'s were 65 ps short.

Scan chains behind the tree
---------------------------

On ``route-08`` 2,428 of the 6,775 hold cells stood on scan hops. A hop
between two flops of one leaf of the tree meets hold by about 30 ps at FF
(clock to QN against the scan input's hold time and the 8 ps of hold
uncertainty); a hop between leaves whose clocks arrive apart does not.
``flow/scan_reorder.tcl`` runs in the tree stage before hold repair. It keeps
each chain's flops and ends and orders the rest leaf by leaf, avoiding a next
leaf whose clock comes more than 15 ps later. On ``route-16`` the leaf changes
along the chains fell from 13,744 to 2,004, for 2% more stitching wire, and 196
hold cells stand on scan hops. The old hop buffers and buffers that drove scan
inputs alone (267) go, and 108 hop buffers come back on hops over 20 um. The
chain file of the routed netlist is written by the tree stage, and
``make signoff`` checks and shifts the routed chains with it.

Hold cells
----------

``make hold-classes`` times every hold cell on the extracted wires at SS and
FF in both modes, and ``scripts/hold_summary.py`` sums them by path class and
by the stage that put them in. A cell is spare where the slack through it is
larger than its own delay in every table.

=============  =========  ==========  =====  =========  ==========  =====
Class          route-08   of which    spare  route-16   of which    spare
                          routing                       routing
=============  =========  ==========  =====  =========  ==========  =====
scan hop       2,428      801         2,089  196        11          126
crossing       1,255      974         1,242  563        0           100
functional     741        577         714    202        3           195
SRAM input     822        77          135    785        0           220
input port     1,170      0           32     1,332      235         232
output port    84         84          84     0          0           0
all            6,500      2,513       4,296  3,078      249         873
=============  =========  ==========  =====  =========  ==========  =====

On ``route-21``, whose repair on extracted wires aims at 5 ps, the classes
hold 153 cells on scan hops, 507 on crossings, 263 functional, 923 on SRAM
inputs and 1,261 on input ports: 3,107 in all, 179 of them from the repair on
extracted wires.

The repair on global routes read hold worse than extraction: of its cells on
``route-08``, 2,238 saw 20 ps or more once extracted. It is left out
(``global_hold_repair`` 0), and the tree stage's repair stops padding ends
that meet hold (a margin of -1 ps). The repair on extracted wires then put in
249 cells for its 3 ps. The input ports and the SRAM inputs keep theirs: the
constraints give the inputs a hold budget of 0 ps against the registers' mean
clock arrival, and the SRAMs need 50 ps of hold at every corner.

Reset delay cells
-----------------

The finishing stage now reads ``flow/reset_slack.tcl`` on the routed
database, with sign-off's constraints, and puts a delay cell before a core
reset pin only where its removal slack in shift falls short of 10 ps. On
``route-16`` none did (17.1 ps at FF was the least before the edits), so no
cell went in. On ``route-21`` four pins had -10.6 to +7.8 ps at FF and got
one cell each, and two had 85 ps and more. The same script on the finished
layout (``make resets``) gives, on ``route-21``, in ps:

======================================  ==========  ==========  ==============  ==============
Pin (RESETN)                            Bound, SS   Bound, FF   Removal, SS     Removal, FF
                                        (func)      (func)      (shift)         (shift)
======================================  ==========  ==========  ==============  ==============
``u_core_reset.sync_q[0]``              +344.2      +412.8      +72.9           +30.4
``u_core_reset.sync_q[1]``              +326.1      +406.0      +87.0           +40.1
``g_port_reset[0].u_port_reset.copy_q``  +244.9      +352.0      +165.7          +90.2
``g_port_reset[1].u_port_reset.copy_q``  +253.1      +353.2      +155.2          +85.1
``g_port_reset[2].u_port_reset.copy_q``  +330.6      +416.3      +79.8           +29.1
``g_port_reset[3].u_port_reset.copy_q``  +295.0      +397.8      +115.0          +46.0
======================================  ==========  ==========  ==============  ==============

The functional mode has no removal check on core_rst_n (its constraints set
a false path for hold from it), and recovery in shift has over 5.5 ns in hand
at every pin. On ``route-16`` the bound kept 150.5 ps or more at SS and
removal 17.1 ps or more at FF.

Tree margin and port buffers
----------------------------

The tree stage repaired setup to 40 ps in hand since ``route-05``, when hold
cells on global routes took setup back on the SRAM write selects. Without
those, 20 ps routed at +13.8 ps after the repair on extracted wires
(``route-13``), with 1,300 cells fewer than ``route-12``.

Port buffering leaves out ports whose outside the constraints give. The
outputs had a delay and a load but no slew limit, so each of the 1,138 got a
buffer behind its port register, which stands beside the pin. ``route-14``
buffered the inputs alone (``buffer_ports -inputs``), which also buffered the
544 inputs that the default leaves out. ``route-16`` keeps the
default and gives the outputs the libraries' 320 ps limit in the flow, the
limit that sign-off's electrical check applies: 214 outputs kept a buffer and
583 inputs have one, as before. Detailed routing read setup -74.2 ps and 213
pins at or over the slew margin; nine rounds of repair on extracted wires
brought it to +9.2 ps, and the finishing stage's slew edits resized eight
drivers.

Trials not taken
----------------

* ``place-18``: slack given to area and power at placement. 100,961 cells,
  18,592 um2 and +15.4 ps, against 98,734, 18,641 um2 and +18.5 ps.
* ``cts-10``: 20 ps of setup margin at placement put 2,670 more cells in
  at placement (101,404), and the run was not routed.
* ``route-15``: no buffering in the tree stage's setup repair. Detailed
  routing read -125.7 ps.
* ``route-17``: sink clusters of 32 in 50 um in place of 24 in 40 um took the
  core tree from 1,925 to 1,431 cells, but its skew rose from 43.5 to 51.1 ps
  and its slew at a register from 47.5 to 62.9 ps at SS, and routed setup
  fell to -114.3 ps in the first round of repair.
* ``route-18``: area recovery in the first round of repair on extracted
  wires (``-recover``) acts only where setup has over 1% of the period in
  hand; after detailed routing it had none.
* ``route-19``: one BUFx8 in each 10 um square of the scan enable's pins (421
  buffers, up to 210 pins each). Repair added 348, so the tree had 769
  buffers at placement against 906. Detailed routing read setup -167.8 ps and
  hold -71.8 ps, and the run was stopped.
* ``route-20``: SDFHx3 and SDFHx4 barred from every repair. Placement ended
  with 2,508 more cells, but the tree and routing stages added 4,730 and 487
  against 7,194 and 1,000, and it routed
  with 105,476 cells and 214.38 mW (Power by class), at -0.7 ps of setup and
  +3.4 ps of hold by the router's extraction after the finishing stage. It
  was measured after the release run had started; ``route-21`` takes it.

Cells by class
--------------

=================================  ========  ========  ========
Class                              route-08  route-16  route-21
=================================  ========  ========  ========
scan-hop buffers and lockup latch  141       95        134
port buffers                       1,720     797       1,681
placement and repair buffers       14,578    4,265     5,277
rebuilt and cloned logic           1,756     1,533     1,135
clock trunk, tree and fabric chain 1,913     1,881     1,857
hold cells                         6,775     3,126     3,205
slew and load repair               1,270     5,302     4,217
reset delay cells, tie cells and   21        15        19
routed edits
removed from synthesis             -3,195    -1,731    -1,582
routed cells                       115,641   105,945   106,605
=================================  ========  ========  ========

The placer's own buffers are gone; about 4,200 setup buffers come in at the
tree stage, when the clock gates' enables and the lanes meet the tree's
skew, and the slew and load repair after placement buffers what the placer
used to. ``route-21`` buffers again the outputs that meet logic, and puts
buffers where repair had sized scan flops up.

Power by class
--------------

Sign-off's per-instance power at TT on the workload, by ``make
power-classes``, in mW:

=====================================  ========  ========  ========  ========  ========
Class                                  route-08  route-12  route-16  route-20  route-21
=====================================  ========  ========  ========  ========  ========
SRAM models                            76.76     76.71     76.70     76.68     76.67
registers                              35.10     35.93     36.97     35.70     35.73
clock gates                            0.52      0.52      0.60      0.61      0.52
clock tree and trunk                   13.85     13.41     13.57     12.74     13.11
placement and repair buffers           9.32      4.10      3.38      3.26      3.79
slew and load repair                   1.16      5.22      5.40      4.60      3.90
port buffers                           0.90      0.89      0.20      0.20      0.86
hold cells                             0.53      0.37      0.34      0.30      0.42
rebuilt logic, scan hops, other added  0.51      0.39      0.36      0.18      0.38
synthesized logic                      10.28     11.48     12.58     12.11     11.33
SRAM access (specification)            68.00     68.00     68.00     68.00     68.00
total                                  216.94    217.03    218.11    214.38    214.71
=====================================  ========  ========  ========  ========  ========

Taking buffers out took their own power with them, but the switching power
of the wires they drove moved to the cells that now drive those wires: the
synthesized logic and the slew repair. Without the placer's buffers, repair
also sized up the registers that drive long wires. ``route-16`` has 948
SDFHx4 and 1,391 SDFHx2 scan flops against 112 and 721 on ``route-08``, at
3.00 and 1.93 uW each on the workload against 1.07 uW for an SDFHx1, so the
registers draw 1.9 mW more, and the total rose by 1.2 mW. ``route-20``
barred the two largest scan flops from repair, so that a register that drives
a long wire gets a buffer instead: its registers draw 35.70 mW, its clock
tree came out with 1,751 cells instead of 1,881, and it routed with 105,476
cells and 214.38 mW, 2.6 mW under release 1.0, but at -0.7 ps of setup by
the router's extraction after the finishing stage; sign-off's slack check
read setup +13.5 ps and hold -0.7 ps at FF on an input port. It came too
late for release 1.1's run, and ``route-21`` takes it. 72.6 of the 76.7 mW of the
SRAM models is their clock pins, 4.03 mW each, since every SRAM is clocked
every cycle; with the specification's 68 mW of access and the registers'
35 to 37 mW, 176 mW follows the RTL's clocking, which the layout does not
change. ``route-21``, the flow of main, reads 214.71 mW, 2.2 mW under release
1.0; the goal of 210 mW stands in the pending list.

Clock tree
----------

``make clock-tree`` on the routed netlists (core_clk; fabric_clk has 774
sinks behind its delay chain and a tree of 40 cells):

=============================  ==============================  ==============================
                               route-08                        route-16
=============================  ==============================  ==============================
sinks                          30,797, 22,089 behind one gate  30,797, 22,089 behind one gate
cells from the pin to a sink   10 or 11                        9 to 11
tree buffers                   1,858: 1,152 BUFx4f, 430 BUFx8,  1,826: 1,063 BUFx4f, 530 BUFx8,
                               259 BUFx12f, 17 BUFx16f         216 BUFx12f, 17 BUFx16f
clock gates by depth           7 to 10                         8 to 10
sinks per leaf net             median 20, at most 24           median 20, at most 24
=============================  ==============================  ==============================

The 99 clock gates stand at depth 8 to 10 of 11, and the buffers below them,
which stop with their gates, are most of the tree: 1,599 of the 1,826 stand at
level 10 or deeper. Moving gates nearer the root would mean cloning them,
since each gate serves the registers of one enable. A tree with fewer,
larger leaves (``route-17``) broke the skew and the slew that the clock check
holds.

Sign-off of route-16, and route-21
----------------------------------

``make signoff`` on a clean checkout rebuilt ``route-16`` and failed
sign-off (``signoff_06_release.rst``): 14 output ports met logic with no
buffer between, hold at FF missed by 0.6 ps on two endpoints (3.7 ps below
the router's reading), and the lock refused the project's own row for the
cell goal. ``route-20``'s slack check read setup +13.5 ps and hold -0.7 ps at
FF, on an input port. ``route-21`` keeps the buffer on every output whose net
meets logic (1,093 of 1,138; in the synthesized netlist most outputs are
driven by an inverter that also feeds logic), repairs hold to 5 ps on
extracted wires, and bars the largest scan flops as ``route-20`` does. It
routed with 106,605 cells, setup +16.2 ps and hold +5.1 ps by the router.
Sign-off's checks on it alone:

::

    PASS  slack        45 of 45 items passed, 2042 s
    figures: period_ns=0.667 setup_slack_ns=0.019665 hold_slack_ns=0.001327
    FAIL  electrical   12 of 13 items passed, 2039 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_tvalid
    PASS  power        4 of 4 items passed
    figures: power_mw=214.71

Setup is +19.7 ps at SS (``dma_st_tready`` to a DMA port register) and hold
+1.3 ps at FF in the shift mode (+2.8 ps in the functional mode), against
+13.0 and +0.1 ps on release 1.0. The worst slew is 289 ps at SS. One output,
``tx_tvalid``, still meets logic with no buffer between: its net met no logic
at placement, when the flow decides, and did by the end, after repair. Power
is 214.71 mW, 2.2 mW under release 1.0 and 4.7 mW over the goal.

What was not run
----------------

Sign-off's power check ran on ``route-12``, ``route-16``, ``route-20`` and
``route-21``, and its slack and electrical checks on ``route-20`` and
``route-21``; no other trial went to sign-off. ``route-16`` went through the
whole run of ``signoff_06_release.rst``. No whole run, IR, DRC, LVS or
constraint audit was made on ``route-21``, and no hand-off views. The hold
and reset tables are the project's scripts on the router's extraction.
