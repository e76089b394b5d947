Function checks
===============

The sign-off command's function checks on the RTL. Each figure names the
commit it was measured on.

======================  ==========================  ===============================
Check                   Result                      Commit
======================  ==========================  ===============================
design, bench           14 of 14, 16 of 16 items    78002e8
stream rate (workload)  99.6%                       78002e8
receive latency         11 cycles (12 at 8 lanes)   78002e8 (8 lanes: db3ac6c)
allreduce cycles        2,906                       78002e8
coverage                lines 98.7%, branches       db3ac6c (RTL as at 78002e8)
                        98.3%, no exclusions
mutants, all modules    24 of 30 (26 needed)        78002e8
mutants, control        16 of 20 (14 needed)        78002e8
======================  ==========================  ===============================

Mutants
-------

The all-modules bar is missed and stands in the pending list. The count went
from 23 at the start of this round of testbench work to 26 (a pass), and then
back to 24 when a scheduler change moved the draw and brought in new
survivors. The survivors of the last run:

=======  ==================================================  ==========================================
Mutant   Place                                               Why no run catches it
=======  ==================================================  ==========================================
2        ``are_bank_sched``, ``second_older``                only the age order in which queued writes
18, 19   ``are_bank_sched``, ``head_before``                 of different banks retire changes; every
29       ``are_bank_sched``, head order of a bank            write still lands, and no port shows the
                                                             order within the bench's checks
10       ``are_scoreboard``, lookup row bit of pointer 3     the bit is compared only against a
                                                             one-beat receive region; not fully settled
14       ``u_cdc.u_request_sync``, stage inverted            the edge detector's copy follows the
                                                             stage, so both invert together
93       ``are_cdc``, snapshot acknowledge copy inverted     snapshots come more often and still whole
                                                             in a zero-delay simulation
97       ``are_early``, refill forced valid                  the buffer never fills under the
                                                             transport's contract
99       ``are_scoreboard``, retire forwarding at a load     needs a retire in bank 1 in exactly that
                                                             cycle
107      ``are_slice``, return register gate enable          extra loads that nothing reads
=======  ==================================================  ==========================================

Weaknesses
----------

* The stream rate depends on the beat order that the simulator's seed draws in
  the testbench. The workload reads 97.9% with the default seed, under the 98%
  floor, and 99.6% with seed 1, which the sign-off bench sets. Over seeds 1 to
  100 it ranged from 97.7% (seed 98, the only one under the floor) to 100.0%,
  with a mean of 99.4%. The receive side took its 512 round-0 beats in 512
  cycles in all but one run, so the figure is the send side's. Send reads have
  the lowest bank priority, so one bank falls behind the others, and at the end
  of round 0 every receive access to that bank costs a send cycle (11 cycles
  with the default seed and 2 with seed 1, counted with a probe that was not
  kept, at 08e2a2e).
* The uncovered lines are the early buffer running completely full, counter
  saturation, and a duplicate that meets its own queued write in the cycle that
  write retires.
