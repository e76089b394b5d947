Second whole sign-off run and checks on the new layouts
=======================================================

``signoff-02`` is ``signoff run signoff/cassino_are.toml -j 4 --record`` on the
layout of ``route-03``, at the configuration of 4313ecc with the routing and
drop rows of 26cc4a4 added to the pending list. It did not finish. After 2 h 33 min the kernel stopped it for
want of memory, while three other sign-off runs and two layout runs shared the
machine, so it gave no verdict and wrote no line to ``runs/signoff.csv``. The
machine allows one whole run at a time, and we broke that rule.

============  ======  ==================================================
Check         Result  Figure or first failing item
============  ======  ==================================================
lock          pass    2 of 2
size          pass    2 of 2
design        pass    14 of 14
structure     fail    only on its stale pending row: the 10 unread AHB-Lite
                      inputs are now listed under [[allow]]
bench         pass    16 of 16 runs
coverage      pass    3 of 3
grid          pass    7 of 7
crossings     fail    only on its stale pending row: ``scan_out[15]`` now
                      has its crossing entry
equiv         pass    6 of 6
placement     pass    4 of 4
rtl           pass    6 of 6
gatesim       pass    24 of 24
macros        pass    11 of 11
parasitics    pass    3 of 3
corners       pass    11 of 11
power         pass    4 of 4
drc           open    3 of 8 rules; M4.S.2 (616), V1.S.3 (565), M8.L.1 (8),
                      V8.S.1-2 (5), M6.S.2 (4), on 169 of 841 windows
mutants       pass    2 of 2
ir            open    35.24% on VDD (247 mV at ``u_slice_1.u_bank_1``),
                      44.38% on VSS
============  ======  ==================================================

Not finished: slack, electrical, lvs, routing, clocks, levels, goals, faults
and record. The routing check had been run alone on the same layout before
(41 min): 111 router markers and 75 shorts, all on M6 where the lanes of the
west slices cross the inner macros. The sdc, constrained and exceptions
checks passed in the early run of CI on the placed ``route-05``.

Checks on route-04 and route-05
-------------------------------

The changes of ``route_04_grid_and_aim.rst`` were then checked on the new
layouts with ``--only``, each in a run of its own:

=========================  =====================  =====================
Check                      route-04               route-05
=========================  =====================  =====================
slack                      fail, setup -108.7 ps  fail, setup -5.3 ps
electrical                 fail                   fail
clocks                     error (time-out)       error (time-out)
grid, placement, macros    pass                   not run
lvs                        pass (no short)        no short
routing                    pass (no marker)       not finished
power                      pass                   pass
ir                         3.51% / 3.40%          3.38% / 3.63%
=========================  =====================  =====================

The figures by item are in ``route_04_grid_and_aim.rst``. Both runs of lvs and
routing also failed on the pending rows that ``route-03`` had needed, since
nothing failed under them; those rows are gone.

Not run on ``route-04`` or ``route-05``: drc, and a whole run.
