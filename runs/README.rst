Layout runs
===========

Each run is recorded by the stage it reached and the figures of its placement
report at SS, 5% OCV and ideal clocks. From ``place-02`` on, timing is read as
sign-off reads it, which is a few percent slower than the plain tables of
``place-01``. Hold is repaired later, at the clock tree. Overflow counts gcell edges
over the raw capacity in the global route of the report. The tree runs give hold
at FF, after hold repair, and their cell count is that of the cell-count check.
Up to ``route-03`` the DRC column gives the placement check's violations;
for ``route-03`` it gives the router's markers. Runs marked trial were made on scripts that were changed
before they were committed; ``cts-02`` is the tree script committed after it.

=========  =======  =========  ========  ==========  ========  ========  =====  =========  =====  =======
Run        Commit   Stage      WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Area um2   Util.  Cells
=========  =======  =========  ========  ==========  ========  ========  =====  =========  =====  =======
place-01   ad455ae  placement  -601      -148,318    +13.6     0         0      17,111     62.0%  101,011
place-02   trial    placement  -644      -349,602    n/a       n/a       0      17,554     62.6%  104,604
place-03   trial    placement  -637      -241,822    +0.3      0         0      17,728     62.9%  104,444
place-04   trial    placement  -646      -432,498    -8.1      112       0      17,531     62.6%  104,308
place-05   d24c4b2  placement  -642      -226,600    +1.9      92        0      17,691     62.8%  104,371
place-06   235c57f  placement  -646      -411,035    +1.0      399       0      17,439     62.5%  103,485
place-07   a7ec66e  placement  -194      -93,673     -17.0     0         0      17,809     63.0%  101,960
place-08   beb0a68  placement  -152      -53,888     -6.7      0         0      17,782     63.0%  101,349
place-09   75e8375  placement  -80       -17,698     -4.9      0         0      17,950     63.2%  102,386
place-10   33528b7  placement  -108      -30,145     +4.6      0         0      18,905     64.6%  108,825
place-11   42cbbac  placement  -45       -3,190      -7.1      0         0      18,983     64.7%  109,434
place-12   910fcd2  placement  +9.5      0           +2.6      0         0      18,894     64.6%  108,390
cts-01     f3a6e57  tree       -195      -157,217    -52.2     n/a       n/a    n/a        n/a    124,078
route-01   f3a6e57  global     -3,673    n/a         n/a       1         n/a    n/a        n/a    n/a
cts-02     trial    tree       -56       -9,382      -87.2     0         n/a    n/a        n/a    115,729
cts-03     trial    tree       -190      -114,961    -3.8      n/a       n/a    n/a        n/a    n/a
place-13   trial    placement  +13.5     0           -10.9     367 (a)   0      18,950     63.8%  109,036
place-14   trial    placement  +4.3      0           n/a       4 (a)     0      19,117     64.0%  109,826
place-15   trial    placement  +1.6      0           n/a       n/a       0      18,930     63.7%  108,845
cts-04     trial    tree       -237      -302,177    0.0       n/a       n/a    n/a        n/a    n/a
cts-05     trial    tree       -137      -149,622    -34.9     n/a       n/a    n/a        n/a    n/a
route-02   trial    global     -898      -951,832    -53.5     1150 (a)  n/a    n/a        n/a    n/a
place-16   68654f5  placement  -19.6     -516        -1.4      n/a       0      19,066     63.9%  108,644
cts-06     68654f5  tree       -194      -213,012    -18.3     n/a       n/a    n/a        n/a    123,485
route-03   68654f5  routed     -306      -244,217    -71.7     534 (a)   2,393  n/a        67.2%  130,469
place-17   62afc15  placement  +15.2     0           -5.2      n/a       0      18,996     63.8%  106,914
cts-07     62afc15  tree       +14.3     0           +6.0      n/a       n/a    n/a        n/a    111,050
route-04   62afc15  routed     -124      -10,197     -0.2      985 (a)   2,237  n/a        n/a    n/a
cts-08     b859df4  tree       +45.3     0           +4.8      n/a       n/a    n/a        n/a    n/a
route-05   b859df4  routed     -16.2     -50         -9.4      n/a       2,237  n/a        65.0%  113,521
cts-09     1dff34c  tree       +47.0     0           +3.5      n/a       n/a    n/a        n/a    n/a
route-06   1dff34c  routed     -5.7      -10         +1.2      n/a       2,239  19,685     65.2%  117,151
route-07   706fed4  routed     -5.5      -10         +1.2      n/a       2,239  n/a        n/a    n/a
route-08   8cc0f37  routed     +5.7      0           +3.1      n/a       0      n/a        65.1%  115,641
route-09   trial    routed     -86.2     -170        +3.1      n/a       0      n/a        n/a    110,458
route-10   trial    routed     -66.2     -130        +3.1      n/a       0      n/a        n/a    112,847
route-11   trial    routed     -62.7     -2,395      +3.1      n/a       0      n/a        n/a    110,098
place-18   trial    placement  +15.4     0           n/a       n/a       0      18,592     63.3%  100,961
route-12   trial    routed     +3.8      0           +1.9      n/a       0      n/a        n/a    108,300
place-19   trial    placement  +21.0     0           n/a       n/a       0      18,854     n/a    106,082
cts-10     trial    tree       +41.8     0           +4.7      n/a       n/a    n/a        n/a    n/a
place-20   trial    placement  +10.8     0           n/a       n/a       0      n/a        n/a    100,326
route-13   trial    routed     +8.2      0           +3.1      n/a       0      n/a        n/a    107,002
route-14   trial    routed     +6.2      0           +3.2      n/a       0      n/a        n/a    105,425
route-15   trial    detailed   -125.7    -904        -71.3     n/a       n/a    n/a        n/a    n/a
route-16   a8025da  routed     +9.4      0           +3.1      n/a       0      n/a        64.8%  105,945
route-17   trial    detailed   -27.4     -105        -8.9      n/a       n/a    n/a        n/a    n/a
route-18   trial    detailed   n/a       n/a         n/a       n/a       n/a    n/a        n/a    n/a
route-19   trial    detailed   -167.8    -2,316      -71.8     n/a       n/a    n/a        n/a    n/a
route-20   trial    routed     -0.7      -0.7        +3.4      n/a       0      n/a        n/a    105,476
route-21   0504eee  routed     +16.2     0           +5.1      n/a       0      n/a        64.3%  106,605
route-22   trial    routed     +6.5      0           +5.1      n/a       0      n/a        n/a    n/a
route-23   a5c60cf  routed     +0.6      0           +5.1      n/a       0      19,242     64.6%  107,516
route-24   600ede7  routed     +8.8      0           +5.2      n/a       0      n/a        n/a    108,147
route-25   166ded7  routed     +6.5      0           +5.2      n/a       0      19,223     64.6%  108,395
route-26   febfb3f  routed     -242.7    -16,106     +4.9      n/a       2,297  n/a        n/a    n/a
route-27   d7d43f1  routed     +9.5      0           +5.2      n/a       0      n/a        64.9%  110,068
route-28   6aae888  routed     +8.1      0           +5.4      n/a       0      n/a        64.9%  110,243
route-29   1445a84  routed     +7.6      0           +5.4      n/a       0      n/a        64.9%  110,243
=========  =======  =========  ========  ==========  ========  ========  =====  =========  =====  =======

(a) Tracks over the adjusted capacity at 10% held back, all with free raw
tracks; from ``place-13`` on the global routes hold back 10% of each layer, so
these counts are not comparable with the earlier rows. ``place-14``'s count is
that of a global route of the placed design alone. ``route-03`` gives the count
after the repair on global routes, timing on extracted wires after the
finishing stage, and the utilization of the routed-layout check.

Records:

* ``place_01_first_netlist.rst``: the first placement of the synthesized netlist.
* ``place_02_setup_repair.rst``: setup repair, and why it stopped early.
* ``place_03_port_strips.rst``: port registers fenced beside their pins.
* ``place_04_port_resets_and_notch.rst``: port reset copies, the raw-reset bound, and the receive strip clear of the early buffer.
* ``place_05_adders_and_scan.rst``: the synthesis margin on the adder stages, scan stitching and buffers on long chain hops.
* ``place_06_control_paths.rst``: the control paths shortened in the RTL; placement meets the clock.
* ``cts_01_first_tree.rst``: the first clock trees, the SRAM hold conflict, and global routing.
* ``cts_02_sram_window.rst``: the SRAM write window, the registered queue head, the receive strip.
* ``route_03_first_routed.rst``: the first layout of the committed flow routed in detail, to GDS.
* ``signoff_01_first_routed.rst``: the first whole sign-off run, on ``route-03``.
* ``route_04_grid_and_aim.rst``: the power grid across the SRAMs, the scan enable's buffer tree, the fabric_clk delay chain, the timing aim and the tree's setup margin (``route-04``, ``route-05``).
* ``signoff_02_whole_run.rst``: the second whole sign-off run, on ``route-03``, and the sign-off checks run on ``route-04`` and ``route-05``.
* ``route_06_closure.rst``: M2 rails, held port buffers, the fabric reset delay, more rounds of repair on extracted wires, the slew repair and the edits on the routed design (``route-06``, ``route-07``).
* ``signoff_03_whole_run.rst``: the third whole sign-off run, the first to finish, on ``route-06``, and the checks run on ``route-07``.
* ``route_08_closure.rst``: notch-edge pins inside the outline, spaced macros, rails clear of the SRAMs, SRAMs as black boxes in the GDS, the slew margin and the margin of repair on extracted wires (``route-08``), and two trials without the placer's own buffering (``route-09``, ``route-10``).
* ``signoff_04_release.rst``: the release run, ``make signoff`` on a clean checkout, which rebuilds ``route-08``.
* ``signoff_05_release_bars.rst``: ``signoff run --release`` on the release layout, and the hand-off's standalone constraints mended after it.
* ``route_11_recovery.rst``: area and power recovery for release 1.1: the placer's own buffering left out, the scan chains ordered again behind the tree, hold repaired on extracted wires, reset delay cells by removal slack, the tree margin and the output port buffers (``route-11`` to ``route-21``).
* ``signoff_06_release.rst``: the release 1.1 run, ``make signoff`` on a clean checkout, which rebuilt ``route-16`` and failed sign-off, and what the flow does now.
* ``route_23_repairs.rst``: the output port rule mended on ``route-21``, and the repaired RTL laid out (``route-22``, ``route-23``).
* ``signoff_07_repairs.rst``: ``make signoff`` on a clean checkout of the repaired RTL, which rebuilt ``route-23`` and gave SIGNOFF OPEN on two goals.
* ``route_24_send_first.rst``: the send-first rule mended, the stream rate over 2,048 and 20,480 random orders, the rules tried, and the layout (``route-24``); ``signoff-08`` on it, whose hold miss at FF on input ports led to ``route-25``, and ``signoff-09``, the clean-checkout run of ``route-25``.
* ``route_27_bank_sorted.rst``: the send-first tail held to the last 16 sends for bank-sorted rounds, the receive-rate check of ``bank_sorted``, the layout that did not close on 12 um slice channels (``route-26``) and the one on 14 um channels (``route-27``), ``signoff-10`` on it, and ``route-28`` with the hold lead on the fabric-to-core copies.
* ``route_29_notch_strips.rst``: the notch strips closed to the router in the finishing stage, after an M4 wire of ``route-28`` failed the hand-off abstract check; ``route-29`` and ``signoff-12`` on it.
* ``verification.rst``: the sign-off function checks (bench, coverage, mutants) and their survivors.

Cells are counted by the placement summary, except for ``place-06``, whose figure is
that of the cell-count check (its summary counts 103,027), and for the tree and
routed rows, which give the cell-count check. From ``place-17`` on, the timing aim
of the layout tool reads as sign-off does (``route_04_grid_and_aim.rst``), so the
figures are not comparable with the earlier rows. ``route-04`` and ``route-05``
give the router's extraction after the finishing stage. ``route-05`` was made in a
scratch checkout whose tree script differed from b859df4 in comments only.
``route-06`` and ``route-07`` give the router's extraction after the finishing
stage; ``route-06``'s area is sign-off's cell area. ``route-07`` differs from
``route-06`` only by the edits of its finishing stage. ``signoff.csv`` is
written by ``signoff run --record``; it holds the figures of ``signoff-12``,
the run on ``route-29``; those of ``signoff-11`` (``route-28``),
``signoff-09`` (``route-25``), ``signoff-07`` (``route-23``) and
``signoff-04``, the release run on ``route-08``, are in its history.
``route-25``'s area is sign-off's cell area. ``signoff-06`` failed and its figures were
not committed.
``route-08`` to ``route-10`` give the router's extraction after the finishing
stage. ``route-08`` was built from the synthesized netlist of the main build at
the scripts of 8cc0f37 with the pin lookup of ab6f4a0, which adds no cell;
``route-09`` and ``route-10`` are trials on it whose scripts were not committed
(``route_08_closure.rst``). ``route-11`` to ``route-21``, ``place-18`` to
``place-20`` and ``cts-10`` were built from the same synthesized netlist
(``route_11_recovery.rst``). The routed rows among them give the router's
extraction after the finishing stage and the cell-count check; the rows
marked detailed were stopped and give detailed routing's slack before any
repair on extracted wires; ``route-18`` was stopped during that repair.
``route-16``'s scripts are those of a8025da, and ``route-21``'s those of
0504eee. ``route-22`` and ``route-23`` were built from their own synthesis of
the repaired RTL, ``route-22`` at ea0b388 without the send-first rule, and
give the router's extraction after the finishing stage, as do ``route-24``
and ``route-25``, each built from its own synthesis; ``route-23``'s area is
the sum of its cells' outlines, fill and taps left out. ``route-26`` is main's
flow on a clean checkout of febfb3f, and ``route-27`` was built from
``route-26``'s synthesized netlist on a scratch branch whose scripts differ
from d7d43f1 in a comment only; both give the router's extraction after the
finishing stage, ``route-26``'s markers those of its DRC report, and
``route-27``'s utilization that of the floorplan check on the routed layout.
``route-28`` is main's flow at 6aae888 from ``route-27``'s synthesis,
placement and tree; its figures are read as ``route-27``'s are.
``route-29`` is main's flow at 1445a84 from ``route-28``'s synthesis,
placement, tree and routing stage, whose inputs are the same; only its
finishing stage ran again, and its figures are read as ``route-27``'s are.
``place.png`` shows ``place-12``; ``route.png`` and ``floorplan.png`` show
``route-29``.
