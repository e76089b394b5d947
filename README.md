# Cassino-ARE

Cassino-ARE is an FP32 halving-doubling allreduce engine for one 800G port of a scale-out training endpoint. It is hardened in ASAP7 at 1.5 GHz (core_clk) with a 500 MHz AHB-Lite register clock. The engine holds a 64 KB segment in sixteen 256x128 SRAMs, reduces received beats with 16 FP32 adders, and parks beats from peers that are rounds ahead in two 64x256 SRAMs. The outline is L-shaped, and the datapath registers are placed in bit columns by the slice script.

![Routed layout](runs/route.png)

## Targets and results

The figures come from the last routed layout of the committed flow (route-05, flow at b859df4 with the RTL of the freeze commit 306067a), unless a row names another run. Sign-off figures are from the checks run on route-05 (runs/signoff_02_whole_run.rst); the last whole sign-off run, on route-03 before the changes of this round, was stopped for lack of memory before it finished.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | WNS >= 0 | -5.3 ps at 1 end by sign-off (-16.2 ps by the router's extraction) | route-05, b859df4 |
| hold at SS and FF, both modes | >= 0 | -10.7 ps at FF on 45 ends, and -50.3 ps of shift-mode removal at the fabric reset synchronizer (sign-off) | route-05, b859df4 |
| static IR drop | at most 3% per rail | 3.38% VDD, 3.63% VSS, on the M1 rails near clock leaf buffers (sign-off) | route-05, b859df4 |
| router markers | none | 2,237, of which 2,232 are ports on the notch edges against the notch and 5 are M4 spacing between abutting macros; the sign-off routing check counted none of them on route-04 | route-05, b859df4 |
| clock-pin slew at TT | at most 60 ps | 42.4 ps (project's clock check) | route-05, b859df4 |
| port-register skew | within 5% of the period or 30 ps of the mean | 13.8 ps, both modes, SS, TT and FF (project's clock check) | route-05, b859df4 |
| synthesized cells | at most 110,000 for LANES = 16 | 90,680 | synthesis at 306067a |
| placed cells | about 82,000 | 113,521 routed (106,914 placed), with scan, port, hold and repair buffers | route-05, b859df4 |
| utilization over the L-shaped core | 62% at RTL freeze | 62.2% at the floorplan, 63.8% placed, 65.0% routed | 306067a, route-05 |
| SLVT share | at most 28% | 11.8% routed (13.1% synthesized) | route-05, b859df4 |
| scan chains | 16, balanced within 1% | 1,971 to 1,972 flops, all shift in the routed netlist | route-05, b859df4 |
| slice registers on their sites | within 1 um | 11,696 registers, worst 0.000 um | route-05, b859df4 |
| equivalence with the RTL | proved | equivalent (eqcheck, 31 s, routed netlist) | route-05 in CI, d25b065 |
| control outputs after reset | never unknown | 10 of 10 known (routed netlist) | route-05, b859df4 |
| stream rate (bench) | at least 98% | 99.6% | sign-off bench at bd2d511 |
| receive-to-write latency (bench) | at most 12 cycles | 11 (12 at LANES = 8) | sign-off bench, make lanes8 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | bd2d511 |
| coverage | 90% of lines and branches | 98.7% of lines, 98.3% of branches | bd2d511 |

The figures of each layout run are in runs/README.rst, with a record of every run that decided something.

## RTL freeze and outline

The RTL is frozen at 306067a, the commit that registers the queue head ahead of the bank write data. From here on, an RTL change needs a reason from a report, a review or a failing test. The outline was sized from the floorplan of that commit: 17,561 um2 of cells with scan flops, 300 um2 of taps and 25,584 um2 of SRAMs fill 62.2% of the L-shaped core at a side of 290 um, so the die's bounding box is 290 x 290 um (84,100 um2). The side is set once, as die_side in flow/settings.tcl, and the floorplan, pins, macros, grid and checks all derive from it.

## Status

The design is not signed off. Every miss stands in signoff/pending with its figure.

The main open items are these:
- Static IR drop reads 3.38% on VDD and 3.63% on VSS against 3%, on the 18 nm M1 rails near clock leaf buffers. The grid across the SRAMs brought it down from 35% and 44% (runs/route_04_grid_and_aim.rst).
- Timing misses setup by 5.3 ps at one SRAM read path, hold by 10.7 ps at FF on 45 ends (in both modes), and shift-mode removal by 50 ps at the fabric reset synchronizer.
- Sign-off's clocks check errored on route-04 and route-05: its audit had not finished after 60 minutes, while other jobs shared the machine. The project's clock check passes.
- 139 pins are over the slew limit at SS, on nets that the router led around the congestion at the south macros, and two input ports lost their port buffers to setup repair.
- The DRC deck and the whole sign-off command have not been run on the current layout. The last whole run, on route-03, was stopped for lack of memory after 2 h 33 min; what it finished is recorded in runs/signoff_02_whole_run.rst.

The design is one level with no partitions, so its flat timing is the level's own.

## Use

- `make test` runs what CI runs: synthesis, floorplan and placement with the scan chains, the early sign-off check, the project's floorplan, cell-count and slice placement checks, the scan check and shift test, the equivalence check of the placed netlist with the RTL and the four-state reset check, then the clock tree, routing and finishing stages with the gate on router markers and extracted slack against signoff/pending and the equivalence check of the routed netlist (`make route-ci`), and last the sign-off command's lock, design, bench, coverage and mutation checks and the unit benches. Each project check has its failing run.
- `make signoff` builds the layout from a clean checkout to GDS (`make cts`, `make route`, `make finish`, `make gds`), runs the project's checks on the routed layout (`make route-checks`, `make clock-check`, scan, equivalence and reset checks on the routed netlist) and then the whole sign-off command. It runs outside CI. The sign-off run alone took over 2 h 30 min on route-03 without finishing (signoff-02), and needs the machine to itself.
- `make model` runs the Murphi protocol models (outside CI; it needs the Debian package rumur).
- `make lanes8` runs the 8-lane latency test.

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS signs the design off. It also needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst, plus OpenROAD and Verilator. The documents are in doc/, and the run records are in runs/.
