First whole sign-off run
========================

``signoff-01`` is ``signoff run signoff/cassino_are.toml -j 4 --record`` on the
layout of ``route-03`` (6_final.def and 6_final.gds), in both modes, at the
configuration of 0aaf8b8. It is the first sign-off run on a routed layout.

Checks
------

============  ======  ==================================================
Check         Result  Figure or first failing item
============  ======  ==================================================
lock          pass    2 of 2
design        pass    14 of 14
bench         pass    16 of 16 runs
coverage      pass    3 of 3
size          pass    2 of 2
structure     fail    10 AHB-Lite inputs that the slave never reads
grid          pass    7 of 7
rtl           pass    6 of 6
equiv         pass    6 of 6, with scan_en and test_mode at 0
lvs           fail    64 shorts among signal nets
crossings     fail    scan_out[15] takes u_regs.peer_map_q, the end of
                      chain 15's fabric_clk segment
placement     pass    4 of 4
gatesim       pass    24 of 24
power         pass    4 of 4
electrical    fail    slew: 3,220 pins over 320 ps at SS, worst 1.137 ns
                      on the scan enable tree
parasitics    pass    3 of 3
slack         fail    32 of 45 items; setup at SS -118.4 ps (552 ends),
                      hold at FF -21.8 ps (29 ends), shift-mode hold
                      -189.4 ps on the configuration copies
corners       pass    11 of 11
mutants       pass    2 of 2
macros        pass    11 of 11
drc           fail    3 of 8 rules; M4.S.2 (616), V1.S.3 (565), M8.L.1 (8),
                      V8.S.1-2 (5), M6.S.2 (4), on 169 of 841 windows
antenna       n/a     the kit has no antenna rules
rebuilt       n/a     no view is listed
frozen        n/a     nothing is frozen
============  ======  ==================================================

Not finished when this record was written, about 2 h 20 min into the run:
routing (the router's checker on the whole die), ir, clocks, sdc, constrained, exceptions, levels,
goals, faults and record. The run's verdict is therefore not on record. The
project's own clock check on the same layout passes in both modes at SS, TT
and FF (port registers within 15.5 ps of their mean, limit 33.4 ps), but the
clock-pin slew of the new queue head registers reaches 87.2 ps at TT, over
the 60 ps that sign-off allows, so clocks is expected to fail.

Timing by mode and corner
-------------------------

===================  ==========  ==================================================
Item                 Slack (ps)  Worst path
===================  ==========  ==================================================
setup/func/SS        -118.4      u_slice_2.write_queued_q[3] to bank 3 wd_in[68]
hold/func/SS         -13.6       u_slice_0.result_q[81] to a queue entry
hold/func/TT         -16.2       the same
hold/func/FF         -21.8       the same, 29 ends
hold/shift/SS        -189.4      u_regs.peer_map_q[211] to u_seq.peer_map_q[211]
hold/shift/TT        -162.0      the same
hold/shift/FF        -151.6      u_regs.peer_map_q[70] to u_seq.peer_map_q[70]
removal/shift/*      -21.4       fabric_rst_n to the fabric reset synchronizer
output_hold/shift/*  -80.4       u_regs.peer_map_q[219] to scan_out[15]
===================  ==========  ==================================================

Sign-off reads setup at SS 187 ps better than the router's own extraction at
the end of the finishing stage (-305.8 ps), on the same database.

Causes and fixes
----------------

* structure: the register slave serves word transfers only, so it never reads
  the byte address bits, htrans[0], hburst or hprot. They are listed under
  ``[[allow]]`` with that reason (76d8216); the check was not run again.
* crossings: the chain's last flop drives scan_out[15], which no functional
  logic reads. It is listed as a crossing of scheme other ahead of the
  configuration's qualified entry (a68af28); the check was
  not run again.
* lvs: the 64 shorts are those that the router left (runs/route_03_first_routed.rst).
* drc: the deck ran on 169 of the 841 windows and left out 186,951 markers of
  18 rules that stock blocks break too. M4.S.2 and V1.S.3 sit at the west
  slices' pin edges, where the router also left its shorts; M8.L.1 and
  V8.S.1-2 sit at the ends of the M8 straps that the grid script draws, whose
  via arrays need a wider cut pitch.
* electrical: the scan enable reaches 31,643 SE pins through a buffer tree
  that repair left too thin. The flow has no buffer tree of its own for
  scan_en yet.
* slack: the setup misses are the SRAM write paths and their clock skew, the
  func hold misses are queue entries loaded from result_q, and the shift-mode
  misses are the configuration copies from fabric_clk into core_clk, which
  the shift mode times as one domain.

Every item that failed stands in signoff/pending with its figure. The items
of the checks that had not finished are not listed, because no figure exists
for them.
