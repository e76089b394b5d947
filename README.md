# Cassino-ARE

Cassino-ARE is an FP32 halving-doubling allreduce engine for one 800G port of a scale-out training endpoint. It is hardened in ASAP7 at 1.5 GHz (core_clk) with a 500 MHz AHB-Lite register clock. The engine holds a 64 KB segment in sixteen 256x128 SRAMs, reduces received beats with 16 FP32 adders, and parks beats from peers that are rounds ahead in two 64x256 SRAMs. The outline is L-shaped, and the datapath registers are placed in bit columns by the slice script.

![Floorplan of the release layout](runs/floorplan.png)

The picture shows the release layout (route-08) without its wires and grid. The SRAMs are light green, the register columns at their pins yellow and the adder stage columns red. The units are coloured by their registers: receive port cyan, early buffer purple, send port blue, DMA magenta, sequencer and scoreboard green, host registers and crossings dark green. Grey cells have no unit name (logic, repair and hold buffers), and the dark boxes are the port register strips. The pins stand on the west edge (host, clocks, resets, test), the south edge (DMA) and the two notch edges (receive and send), where the transport block abuts.

## Targets and results

The figures come from the release run, signoff-04: `make signoff` on a clean checkout of 7b3799f, which rebuilt route-08 (the same DEF, byte for byte) and ran the project's checks and the whole sign-off command (run record "Release run" in runs/). A row that names another run says so.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | WNS >= 0 | +13.0 ps by sign-off, +5.7 ps by the router's extraction | signoff-04 |
| hold at SS and FF, both modes | >= 0 | +0.1 ps at FF by sign-off (a scan path in the functional mode), +3.1 ps by the router | signoff-04 |
| static IR drop | at most 3% per rail | 1.93% on VDD, 2.06% on VSS | signoff-04 |
| DRC (kit deck) | no rule beyond a stock block's | no rule beyond a stock block's, on 169 of 841 windows | signoff-04 |
| LVS | clean | 7 of 7 items | signoff-04 |
| router markers | none | 0 by the router's own check; sign-off's routing check passes | signoff-04 |
| slew and load | Liberty limits (320 ps) | worst 296 ps at SS | signoff-04 |
| clock-pin slew | 60 ps at TT (sign-off's clocks check for ASAP7) | 51.1 ps at SS, 41.4 ps at TT, 37.6 ps at FF, the same in both modes (project's clock check) | release build, routed |
| port-register skew | within 5% of the period or 30 ps of the mean (33.4 ps) | 21.6 ps at SS, both modes (project's clock check) | release build, routed |
| constraint audit | sdc, exceptions, constrained and clocks pass | sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 | signoff-04 |
| power | no limit | 216.9 mW on the workload test at TT | signoff-04 |
| synthesized cells | at most 110,000 for LANES = 16 | 90,662 | signoff-04 |
| placed cells | about 82,000 (the requirements' estimate) | 115,641 routed (106,163 placed); the layout adds about 25,000 cells, by class in the specification's Size section | signoff-04 |
| utilization over the L-shaped core | 62% at RTL freeze, at most 70% | 62.2% at the floorplan, 63.8% placed, 65.1% routed | signoff-04 |
| die area | at most 84,100 um2 | 84,100 um2 (290 um square around the L) | signoff-04 |
| SLVT share | at most 28% | 10.4% routed | signoff-04 |
| scan chains | 16, balanced within 1% | 1,971 to 1,972 flops, all shift in the routed netlist | signoff-04 |
| slice registers on their sites | within 1 um | 11,696 registers, worst 0.000 um | signoff-04 |
| equivalence with the RTL | proved | equivalent (routed netlist) | signoff-04 |
| control outputs after reset | never unknown | 10 of 10 known (routed netlist) | signoff-04 |
| stream rate (bench) | at least 98% | 99.6% | signoff-04 |
| receive-to-write latency (bench) | at most 12 cycles | 11 (12 at LANES = 8) | signoff-04, make lanes8 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | signoff-04 |
| coverage | 90% of lines and branches | 98.7% of lines, 98.3% of branches | signoff-04 |

The clock-pin slew is held to the sign-off command's 60 ps at the typical corner, which its clocks check applies to ASAP7 blocks. The constraints set no clock slew limit, so at SS and FF the project's check reports the slew and holds it to nothing but the Liberty's 320 ps, which the electrical check applies to every pin.

## Status

The design is signed off at its targets in this outline. The release run, signoff-04, ended SIGNOFF PASS with 27 checks passed and the project's checks passed (run record "Release run" in runs/). Its lock check had nothing to compare in the clean checkout, which lies outside the project's folder. `signoff run --release` on the same layout, run from the project's folder, is signoff-05: SIGNOFF PASS with 29 checks passed, the lock and the record of the release run's figures among them, and nothing open (run record "Release bars run" in runs/).

These items were closed for the release, each recorded in the run record "Router markers, DRC, slew and timing correlation" in runs/:
- Router markers. The notch-edge pins stand 0.1 um inside the outline, back-to-back SRAMs keep 0.1 um apart, and the rails stop clear of the SRAMs. The router's own check counts no marker, against 2,239 on route-07.
- DRC. The GDS leaves the SRAMs, which have no layout in the kit, as empty cells, so sign-off takes them as black boxes. The 584 M4.S.2 markers of route-06 were the SRAM abstract's own spacing.
- Slew. Repair keeps 10% of the limit in hand. Sign-off's worst pin is 0.296 ns at SS, against 0.339 ns on route-07.
- Timing correlation. The router's extraction reads setup +5.7 ps, against -5.5 ps on route-07.
- The constraint audit reaches its verdict. Its measured times are beside the patience setting in signoff/cassino_are.toml.

These remain open or weak:
- Hold at FF is met by 0.1 ps on a scan path in the functional mode (sign-off), after the constraints' 8 ps of hold uncertainty. A top that times the engine flat with a larger derate or slower clock edges can read hold misses inside it (integration notes, Clocks).
- The layout adds about 25,000 cells to the 90,662 of synthesis. Buffers that timing-driven placement inserts on its own (about 14,600) and hold cells (about 6,800) look larger than needed. Two trials without them (route-09, route-10) missed the 500 ps bound of core_rst_n at the finishing stage's reset delay cells, so the release keeps them.
- The Liberty check of the hand-off views allows the shift-mode hold arcs of some AHB write inputs to exceed the block's own timing by up to 15 ps, on the safe side. Holding scan_en at 1 brings it about, by about the scan flop's own hold time at D; why other inputs that end on scan flops keep their arcs was not found.
- The hand-off views built at 7b3799f, the release's own `make signoff`, have two faults that later commits mend without touching the layout. Their standalone SDC files leave the clocks ideal, about 300 ps wrong at the ports; the file now propagates the clocks, and a check times every port path with it against the committed constraints (47ef308). Their abstract LEF obstructs the 0.1 um strips between the notch pins and the notch edges, so a top cannot reach the 1,116 notch pins (a routing probe of the abstract in a small top drew 1,116 shorts there); the strips are now open on the pins' layers, where the engine draws nothing, and the abstract check holds that (9b75b81). Build the views with `make handoff` at 9b75b81 or later; the routed layout is the same.
- The engine can be placed in the N orientation only. The kit's tracks start a quarter pitch from the origin on every layer, so a mirrored engine leaves up to 997 pins 2 to 8 nm off the top's tracks, and the router finds no access point for them. The four engines therefore stand side by side in N, with their corners on a 0.576 by 0.192 um grid (integration notes, Placement). In the functional mode the standalone file gives scan_out[15] 286 ps more slack at SS than the committed constraints, since its bound is the crossing's maximum delay, which ignores clock latency. The check names that port.

The design is one level with no partitions, so its flat timing is the level's own.

## Release

Release 1.0 is commit 7b3799f on main. Its clean-checkout `make signoff` is signoff-04, recorded in the run record "Release run" and in runs/signoff.csv, and the figures above are that run's. `signoff run --release` on its layout is signoff-05, SIGNOFF PASS (run record "Release bars run" in runs/). Later commits on main add run records, documents and pictures, and fixes that change nothing in the layout: the routed clock check named in `make signoff`, the reason for the sign-off patience, and the hand-off's standalone SDC and abstract LEF with their checks. Take the hand-off views from `make handoff` at 9b75b81 or later. Tags do not travel with main, so this section names the version and its commit.

## Use

- `make test` runs what CI runs. The layout flow (synthesis, floorplan and placement with the scan chains, the early sign-off check, the project's floorplan, cell-count and slice placement checks, the scan check and shift test, equivalence and four-state reset checks, then the clock tree, routing and finishing stages with the gate on router markers and extracted slack against signoff/pending, and the equivalence check of the routed netlist) runs beside the sign-off command's lock, design, bench, coverage and mutation checks and the unit benches. Each project check has its failing run.
- `make signoff` builds the layout from a clean checkout to GDS, runs the project's checks on the routed layout (`make route-checks`, `make clock-check`, `make cell-classes`, scan, equivalence and reset checks on the routed netlist), then the whole sign-off command with `--record`, and last the hand-off views with their checks. It runs outside CI and needs most of the machine for about 3.5 hours (signoff-04 took 3 h 28 min, 2 h 53 min of it in the sign-off command).
- `make handoff` writes the views for the endpoint top into build/handoff: GDS, abstract LEF, Liberty and standalone SDC for each mode at SS and FF, SPEF at SS and FF, the scan-inserted netlist with its chain table, the slice script for the top and the pin order. It checks the abstract against the routed DEF, its pins against the top's tracks, a routing probe of it in a small top, each Liberty against the block's own timing, and each standalone SDC against the committed constraints on the routed layout, and `make handoff-fault` shows each check fail on a bad view. The Cassino-ARE integration notes describe the views (Hand-off views).
- `make model` runs the Murphi protocol models (outside CI; it needs the Debian package rumur).
- `make lanes8` runs the 8-lane latency test.

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS signs the design off. It also needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst, plus OpenROAD and Verilator. The documents are in doc/, and the run records are in runs/.

## RTL freeze and outline

The RTL is frozen at 306067a, the commit that registers the queue head ahead of the bank write data. From here on, an RTL change needs a reason from a report, a review or a failing test. The outline was sized from the floorplan of that commit: 17,561 um2 of cells with scan flops, 300 um2 of taps and 25,584 um2 of SRAMs fill 62.2% of the L-shaped core at a side of 290 um, so the die's bounding box is 290 x 290 um (84,100 um2). The side is set once, as die_side in flow/settings.tcl, and the floorplan, pins, macros, grid and checks all derive from it.
