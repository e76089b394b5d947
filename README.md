# Cassino-ARE

Cassino-ARE is an FP32 halving-doubling allreduce engine for one 800G port of a scale-out training endpoint. It is hardened in ASAP7 at 1.5 GHz (core_clk) with a 500 MHz AHB-Lite register clock. The engine holds a 64 KB segment in sixteen 256x128 SRAMs, reduces received beats with 16 FP32 adders, and parks beats from peers that are rounds ahead in two 64x256 SRAMs. The outline is L-shaped, and the datapath registers are placed in bit columns by the slice script.

![Routed layout](runs/route.png)

## Targets and results

The figures come from the last routed layout of the committed flow (route-07, flow at 706fed4 with the RTL of the freeze commit 306067a), unless a row names another run. The last whole sign-off run (signoff-03) ran on route-06, which route-07 changes only by edits on the routed design; the checks that those edits touch were run again on route-07 (runs/signoff_03_whole_run.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | WNS >= 0 | +9.9 ps by sign-off (-5.5 ps by the router's extraction) | route-07, 706fed4 |
| hold at SS and FF, both modes | >= 0 | +1.7 ps at FF, removal met in both modes (sign-off) | route-07, 706fed4 |
| static IR drop | at most 3% per rail | 1.37% VDD, 2.04% VSS (sign-off) | route-06, 1dff34c |
| router markers | none | 2,239 by the router's own check, of which 2,232 are ports on the notch edges against the notch; the sign-off routing check found none | route-06 and route-07 |
| DRC (kit deck) | none | 584 M4.S.2 markers, on 169 of 841 windows | route-06, 1dff34c |
| slew | at most 320 ps | 2 pins over at SS, worst 339 ps (sign-off) | route-07, 706fed4 |
| clock-pin slew at TT | at most 60 ps | 41.2 ps (project's clock check) | route-07, 706fed4 |
| port-register skew | within 5% of the period or 30 ps of the mean | 18.2 ps, both modes, SS, TT and FF (project's clock check) | route-07, 706fed4 |
| power | no limit | 216.0 mW, 144.7 mW of it in the SRAMs (sign-off) | route-06, 1dff34c |
| synthesized cells | at most 110,000 for LANES = 16 | 90,662 (sign-off's count) | signoff-03 |
| placed cells | about 82,000 | 117,161 routed (106,437 placed), with scan, port, hold and repair buffers | route-07, 706fed4 |
| utilization over the L-shaped core | 62% at RTL freeze | 62.2% at the floorplan, 63.5% placed, 65.2% routed | 306067a, route-07 |
| SLVT share | at most 28% | 9.3% routed | route-07, 706fed4 |
| scan chains | 16, balanced within 1% | 1,971 to 1,972 flops, all shift in the routed netlist | route-07, 706fed4 |
| slice registers on their sites | within 1 um | 11,696 registers, worst 0.000 um | route-07, 706fed4 |
| equivalence with the RTL | proved | equivalent (eqcheck, routed netlist) | route-07 in CI, 706fed4 |
| control outputs after reset | never unknown | 10 of 10 known (routed netlist) | route-07, 706fed4 |
| stream rate (bench) | at least 98% | 99.6% | signoff-03 |
| receive-to-write latency (bench) | at most 12 cycles | 11 (12 at LANES = 8) | signoff-03, make lanes8 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | signoff-03 |
| coverage | 90% of lines and branches | 98.7% of lines, 98.3% of branches | signoff-03 |

The figures of each layout run are in runs/README.rst, with a record of every run that decided something.

## RTL freeze and outline

The RTL is frozen at 306067a, the commit that registers the queue head ahead of the bank write data. From here on, an RTL change needs a reason from a report, a review or a failing test. The outline was sized from the floorplan of that commit: 17,561 um2 of cells with scan flops, 300 um2 of taps and 25,584 um2 of SRAMs fill 62.2% of the L-shaped core at a side of 290 um, so the die's bounding box is 290 x 290 um (84,100 um2). The side is set once, as die_side in flow/settings.tcl, and the floorplan, pins, macros, grid and checks all derive from it.

## Status

The design is not signed off. The last whole sign-off run, signoff-03 on route-06, ended SIGNOFF FAIL, mostly on pending rows of route-05 that no longer failed. Every miss of route-07 stands in signoff/pending with its figure.

The main open items are these:
- The constraint audit behind the sdc, exceptions, constrained and clocks checks had not finished after its 60 minute time-out. The configuration now triples every time-out; on route-07 the audit had run for 46 minutes, through one of its two passes over the ports, and had not finished when this was written. Its log repeats that core_clk's 0.667 ns and fabric_clk's 2.0 ns have no common period.
- The kit's DRC deck finds 584 M4.S.2 markers on route-06, the first at the top edge of slice 3's last SRAM. The deck has not been run on route-07.
- Two pins are over the slew limit at SS (worst 339 ps against 320 ps), on long wires in the queue area of slice 2 whose drivers are already the largest.
- The router's own check counts 2,239 markers that the sign-off routing check does not, and its extraction reads setup 15 ps worse than sign-off does.

The design is one level with no partitions, so its flat timing is the level's own.

## Use

- `make test` runs what CI runs: synthesis, floorplan and placement with the scan chains, the early sign-off check, the project's floorplan, cell-count and slice placement checks, the scan check and shift test, the equivalence check of the placed netlist with the RTL and the four-state reset check, then the clock tree, routing and finishing stages with the gate on router markers and extracted slack against signoff/pending and the equivalence check of the routed netlist (`make route-ci`), and last the sign-off command's lock, design, bench, coverage and mutation checks and the unit benches. Each project check has its failing run.
- `make signoff` builds the layout from a clean checkout to GDS (`make cts`, `make route`, `make finish`, `make gds`), runs the project's checks on the routed layout (`make route-checks`, `make clock-check`, scan, equivalence and reset checks on the routed netlist) and then the whole sign-off command. It runs outside CI. The whole sign-off run took 2 h 40 min on route-06 (signoff-03) and needs most of the machine.
- `make model` runs the Murphi protocol models (outside CI; it needs the Debian package rumur).
- `make lanes8` runs the 8-lane latency test.

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS signs the design off. It also needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst, plus OpenROAD and Verilator. The documents are in doc/, and the run records are in runs/.
