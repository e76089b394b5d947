Third whole sign-off run, on route-06, and checks on route-07
=============================================================

``signoff-03`` is ``signoff run signoff/cassino_are.toml -j 4 --record`` on
``route-06`` (flow at 1dff34c, configuration and pending list unchanged
since 89740b7). Beside it ran two CI runs of clean checkouts, the project's
clock, scan and reset checks on the routed layout, two trial finishing
stages and, in its last 30 minutes, the checks on ``route-07``. It finished in 2 h 40 min and wrote its figures to
``runs/signoff.csv``. The verdict is SIGNOFF FAIL::

    SIGNOFF FAIL cassino_are (not signed off): 20 passed; failed: ir, drc, slack,
    electrical, sdc, constrained, exceptions; open: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Most of the failures are pending rows of ``route-05`` under which nothing
fails any more. The new misses are a removal at a port reset copy, two
inputs without a buffer, two slow pins, one DRC rule and the constraint
audit, which timed out.

============  ======  =====================================================
Check         Result  Figure or first failing item
============  ======  =====================================================
lock          pass    2 of 2
size          pass    2 of 2
design        pass    14 of 14
structure     pass    7 of 7
coverage      pass    98.7% of lines, 98.3% of branches
bench         pass    16 of 16 runs; stream rate 99.6%, latency 11 cycles
placement     pass    4 of 4
crossings     pass    9 of 9
equiv         pass    6 of 6
grid          pass    7 of 7
rtl           pass    6 of 6
parasitics    pass    3 of 3
corners       pass    11 of 11
lvs           pass    7 of 7
macros        pass    11 of 11
gatesim       pass    24 of 24
mutants       pass    90% of all mutants, 80% in control logic
power         pass    216.0 mW (144.7 mW in the SRAMs)
routing       pass    6 of 6, no marker
goals         pass    2 of 2
slack         fail    removal in shift -14.3 / -16.0 / -16.7 ps at SS / TT /
                      FF, ``core_rst_n`` into
                      ``g_port_reset[2].u_port_reset.copy_q``; setup +9.8 ps
                      and hold +1.8 ps at FF in the functional mode
electrical    fail    port_buffers (``rx_tvalid``, ``tx_tready``); slew at SS,
                      2 pins, worst 0.326 ns against 0.32 ns
ir            fail    only on its stale rows: 1.37% on VDD, 2.04% on VSS
drc           fail    M4.S.2, 584 markers, first at (259.05, 85.16); 169 of
                      841 windows
sdc           error   the constraint audit had not finished after 60 min
exceptions    error   the same audit
constrained   error   the same audit
clocks        open    the same audit, under its pending row
============  ======  =====================================================

Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels (no hardened block) and faults.

What the run showed
-------------------

The port buffers had not been removed by setup repair, as the record of
``route-05`` supposed. Under the timing aim ``buffer_ports`` leaves out every
port that has a delay and a driver, so 558 of the 1,140 input bits have no
buffer. Nearly all of them go straight to a port register or a scan input,
which sign-off accepts. ``rx_tvalid`` and ``tx_tready``
also fan out into logic. The removal miss moved from the fabric reset, whose
delay cells now give it +26 ps at FF, to ``core_rst_n``: in shift it is
released against a core register's clock pin, and a port reset copy whose
clock comes later missed by 17 ps while the core synchronizer met by 1 ps.

The constraint audit ran on one thread and was stopped at its time-out. Its
log repeats that the 0.667 ns of ``core_clk`` and the 2.0 ns of
``fabric_clk`` have no common period (``STA-1010``). The configuration now
triples every time-out (``patience = 3``).

route-07
--------

``route-07`` is the flow at 706fed4, whose finishing stage buffers the two
inputs, puts one delay cell before each of the six ``core_rst_n`` reset pins
of the synchronizer and the port reset copies, and buffers the middle of the
two slow wires, all in place on the routed design. It was built by CI's
``.ci/run`` in a clean checkout (passed in 44 min 49 s), with the GDS merged
afterwards. The checks that these edits can change were run on it with
``--only slack,electrical,lvs`` (36 min):

=====================  ========================  ========================
Item                   route-06 (signoff-03)     route-07
=====================  ========================  ========================
setup/func/SS          +9.8 ps                   +9.9 ps
hold/func/FF           +1.8 ps                   +1.7 ps
removal/shift          -16.7 ps at FF            pass (hold +1.7 ps at FF)
port_buffers           2 ports                   pass
slew/func/SS           2 pins, worst 0.326 ns    2 pins, worst 0.339 ns
slew/func/TT, FF       pass                      1 pin, 0.333 / 0.331 ns
lvs                    pass                      pass
=====================  ========================  ========================

The buffer at the middle of the slowest wire mended its far load but left
its own input at 0.339 ns: the driver's wire to it is still over 40 fF.

With the pending list of ``route-07`` (8e00504), ``--only slack,electrical``
ended OPEN: slack passed 45 of 45 items, and the electrical misses are the
listed slew rows.

The project's checks on ``route-07`` pass: 16 scan chains shift in the
routed netlist, 10 of 10 control outputs are known after reset, the slice
registers sit on their sites (worst 0.000 um), and the clock check reads
41.2 ps of clock-pin slew at TT and port registers within 18.2 ps of their
mean (limit 33.4 ps) in both modes at SS, TT and FF.

The constraint audit was started again on ``route-07`` with the tripled
time-out (``--only sdc,exceptions,constrained,clocks``). Its timing runs took
28 min. The audit itself had run for 46 min without a verdict when this
record was written: its table had a first entry for each of 2,264 ports and
a second for 464 of them. The same ``STA-1010`` warnings fill its log. Not
run on
``route-07``: drc, routing, ir, power and the rest of the whole command. The
DRC figure above is that of ``route-06``.
