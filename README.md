# Cassino-ARE

Cassino-ARE is an FP32 halving-doubling allreduce engine for one 800G port of a scale-out training endpoint. It is hardened in ASAP7 at 1.5 GHz (core_clk) with a 500 MHz AHB-Lite register clock. The engine holds a 64 KB segment in sixteen 256x128 SRAMs, reduces received beats with 16 FP32 adders, and parks beats from peers that are rounds ahead in two 64x256 SRAMs. The outline is L-shaped, and the datapath registers are placed in bit columns by the slice script.

![Routed layout](runs/route.png)

## Targets and results

The figures come from the first routed layout of the committed flow (route-03, flow at 68654f5 with the RTL of the freeze commit 306067a) and its whole sign-off run, unless a row names another run. The sign-off verdict and every open item are in runs/signoff_01_first_routed.rst.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | WNS >= 0 | -305.8 ps, TNS -244 ns (router's extraction) | route-03, 68654f5 |
| hold at SS and FF | >= 0 | -71.7 ps, TNS -10.5 ns | route-03, 68654f5 |
| router markers | none | 2,393, of which 2,232 are ports on the notch edges against the notch | route-03, 68654f5 |
| port-register skew on the tree | within 5% of the period or 30 ps of the mean | 15.0 ps, both modes, SS, TT and FF | cts-02, ac951f0 |
| synthesized cells | at most 110,000 for LANES = 16 | 90,680 | synthesis at 306067a |
| placed cells | about 82,000 | 130,469 routed (108,644 placed), with scan, port, hold and repair buffers | route-03, 68654f5 |
| utilization over the L-shaped core | 62% at RTL freeze | 62.2% at the floorplan, 64.4% placed, 67.2% routed | 306067a, route-03 |
| SLVT share | at most 28% | 26.2% routed (13.1% synthesized) | route-03, 68654f5 |
| scan chains | 16, balanced within 1% | 1,971 to 1,972 flops, all shift in the routed netlist | route-03, 68654f5 |
| slice registers on their sites | within 1 um | 11,696 registers, worst 0.000 um | route-03, 68654f5 |
| equivalence with the RTL | proved | equivalent (eqcheck, 60 s) | route-03, 68654f5 |
| control outputs after reset | never unknown | 10 of 10 known (routed netlist) | route-03, 68654f5 |
| stream rate (bench) | at least 98% | 99.6% | sign-off bench at bd2d511 |
| receive-to-write latency (bench) | at most 12 cycles | 11 (12 at LANES = 8) | sign-off bench, make lanes8 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | bd2d511 |
| coverage | 90% of lines and branches | 98.7% of lines, 98.3% of branches | bd2d511 |

The figures of each layout run are in runs/README.rst, with a record of every run that decided something.

## RTL freeze and outline

The RTL is frozen at 306067a, the commit that registers the queue head ahead of the bank write data. From here on, an RTL change needs a reason from a report, a review or a failing test. The outline was sized from the floorplan of that commit: 17,561 um2 of cells with scan flops, 300 um2 of taps and 25,584 um2 of SRAMs fill 62.2% of the L-shaped core at a side of 290 um, so the die's bounding box is 290 x 290 um (84,100 um2). The side is set once, as die_side in flow/settings.tcl, and the floorplan, pins, macros, grid and checks all derive from it.

## Status

The design is not signed off. The first whole sign-off run on the routed layout ends as recorded in runs/signoff_01_first_routed.rst, and every miss stands in signoff/pending with its figure.

The main open items are these:
- Timing misses setup by 306 ps and hold by 72 ps on extracted wires. The worst paths run into the SRAM write inputs, whose clock the tree builder sets up to 97 ps ahead of the result registers at SS, and through read and write mux gates that the router leads over the macros on M6 (runs/route_03_first_routed.rst).
- The router leaves 161 markers among the nets, 139 of them shorts, besides the 2,232 between the notch-edge ports and the notch.
- CI runs the flow through placement and the equivalence check of the placed netlist, not through detailed routing: the flow from placement to GDS took about 1 h 50 min on this machine (route-03), against CI's 50 min.

The design is one level with no partitions, so its flat timing is the level's own.

## Use

- `make test` runs what CI runs: the sign-off command's lock, design, bench, coverage and mutation checks, the unit benches, synthesis, floorplan and placement with the scan chains, the early sign-off check, the project's floorplan, cell-count and slice placement checks, the scan check and shift test, the equivalence check of the placed netlist with the RTL and the four-state reset check, each with its failing run.
- `make signoff` builds the layout from a clean checkout to GDS (`make cts`, `make route`, `make finish`, `make gds`), runs the project's checks on the routed layout (`make route-checks`, `make clock-check`, scan, equivalence and reset checks on the routed netlist) and then the whole sign-off command. It runs outside CI and takes more than four hours: about 1 h 50 min to GDS and over 2 h 30 min for the sign-off run (signoff-01).
- `make model` runs the Murphi protocol models (outside CI; it needs the Debian package rumur).
- `make lanes8` runs the 8-lane latency test.

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS signs the design off. It also needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst, plus OpenROAD and Verilator. The documents are in doc/, and the run records are in runs/.
