Layout runs
===========

Each run is recorded by the stage it reached and the figures of its placement
report at SS, 5% OCV and ideal clocks. From ``place-02`` on, timing is read as
sign-off reads it, which is a few percent slower than the plain tables of
``place-01``. Hold is repaired later, at the clock tree. Overflow counts gcell edges
over the raw capacity in the global route of the report. The tree runs give hold
at FF, after hold repair, and their cell count is that of the cell-count check.
No run has been routed in detail yet, so the DRC column gives the placement
check's violations. Runs marked trial were made on scripts that were changed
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
=========  =======  =========  ========  ==========  ========  ========  =====  =========  =====  =======

Records:

* ``place_01_first_netlist.rst``: the first placement of the synthesized netlist.
* ``place_02_setup_repair.rst``: setup repair, and why it stopped early.
* ``place_03_port_strips.rst``: port registers fenced beside their pins.
* ``place_04_port_resets_and_notch.rst``: port reset copies, the raw-reset bound, and the receive strip clear of the early buffer.
* ``place_05_adders_and_scan.rst``: the synthesis margin on the adder stages, scan stitching and buffers on long chain hops.
* ``place_06_control_paths.rst``: the control paths shortened in the RTL; placement meets the clock.
* ``cts_01_first_tree.rst``: the first clock trees, the SRAM hold conflict, and global routing.
* ``verification.rst``: the sign-off function checks (bench, coverage, mutants) and their survivors.

Cells are counted by the placement summary, except for ``place-06``, whose figure is
that of the cell-count check (its summary counts 103,027). ``place.png`` shows
``place-12``.
