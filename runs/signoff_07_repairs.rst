RTL repairs run
===============

``signoff-07`` is ``make signoff`` on a clean checkout of a5c60cf, with
``build/`` a new folder under /var/cache. It synthesized the repaired RTL,
rebuilt ``route-23`` (the same routed figures as in
``route_23_repairs.rst``), ran the project's checks on the routed layout,
the whole sign-off command with ``--record`` (``-j 4``), the power and clock
tree reports and the hand-off views with their checks. The sign-off
command took 1 h 40 min, to the end of its last check (mutants, at 6,003 s).
The checkout stood in a folder with no lock beside it, so sign-off's lock
check had nothing to compare. The same check, run on main at 8b7f761, whose
signoff/ and tb/ are those of a5c60cf, passed 3 of 3 items.

The verdict is OPEN: every check passed but the goals, and the two goals
that miss are on the pending list.

::

    PASS  electrical   13 of 13 items passed, 2103 s
    PASS  slack        45 of 45 items passed, 2117 s
    PASS  gatesim      24 of 24 items passed, 4206 s
    PASS  power        4 of 4 items passed, 4776 s
    PASS  ir           2 of 2 items passed, 5316 s
    PASS  drc          3 of 3 items passed, 5330 s
    PASS  routing      6 of 6 items passed, 5805 s
    PASS  mutants      2 of 2 items passed, 6003 s
    OPEN  goals        4 of 6 items passed, 0 s
            fail power_mw: 224.33 (at most 210)
            fail placed_cells: 1.0752e+05 (at most 1.05e+05)
    SIGNOFF OPEN cassino_are (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==========================  ================================  ==========================
figure                      signoff-07 (route-23)             signoff-04 (route-08)
==========================  ================================  ==========================
setup at SS                 +1.6 ps                           +13.0 ps
hold                        +2.1 ps at FF in shift,           +0.1 ps at FF
                            +4.2 ps at FF in func
IR drop                     2.12% VDD, 2.07% VSS              1.93% VDD, 2.06% VSS
placed cells                107,516                           115,641
cell area                   19,241.6 um2                      19,609.7 um2
power at TT                 224.33 mW over the first          216.94 mW over the whole
                            collective                        run
stream rate                 99.0%, lowest of 48 orders        99.6%, one order
coverage                    98.9% lines, 98.4% branches       98.7% lines, 98.3% branches
mutants                     27 of 30, 18 of 20                27 of 30, 16 of 20
==========================  ================================  ==========================

The worst setup path at SS runs from dma_st_tready to a store port
register (``u_dma.port_data_q[448]``), and the worst hold path at FF from the
rank register of the host block to the sequencer's copy, in the shift mode.
The router read setup 1.0 ps lower and hold 3.0 ps higher than sign-off.

Power is now read between the first collective's START write and its last
store beat (356.3 to 2,977.8 ns), which the workload run prints, since the
run goes on with round 0 of 47 more orders. Release 1.0's figure was read
over its whole run, which idles before the start. The two figures are not
comparable, and the power goal of 210 mW was set against the second. A
power check run alone on ``route-23``, with the window from the start of the
run to the last store beat, read 217.75 mW, against 214.71 mW on
``route-21`` and 216.94 mW on ``route-08``.

The project's checks on the routed layout passed: floorplan, cell count
within the pending row, slice registers (worst 0.000 um), SLVT share (9.4%),
the router gate (no markers, setup +0.6 ps, hold +5.1 ps), the clock check at
SS, TT and FF in both modes (clock-pin slew 48.2 ps at SS, port registers
within 16.1 ps of the mean), the scan check and the shift of all 16 chains,
equivalence of the routed netlist, and the four-state reset check (10 of 10
outputs known). The hand-off views were built, and the abstract, pin track,
routing probe (2,278 pins, no marker), Liberty and standalone SDC checks
passed. The Liberty check, which failed on route-16's views, passed on all
four.

Not run: ``signoff run --release``, since two goals are open.
