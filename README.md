# Cassino-ARE

Cassino-ARE is an FP32 halving-doubling allreduce engine for one 800G port of a scale-out training endpoint. It is hardened in ASAP7 at 1.5 GHz (core_clk) with a 500 MHz AHB-Lite register clock. The engine holds a 64 KB segment in sixteen 256x128 SRAMs, reduces received beats with 16 FP32 adders, and parks beats from peers that are rounds ahead in two 64x256 SRAMs. The outline is L-shaped, and the datapath registers are placed in bit columns by the slice script.

![Floorplan of route-16](runs/floorplan.png)

The picture shows route-16, the layout of the release 1.1 run, without its wires and grid. The SRAMs are light green, the register columns at their pins yellow and the adder stage columns red. The units are coloured by their registers: receive port cyan, early buffer purple, send port blue, DMA magenta, sequencer and scoreboard green, host registers and crossings dark green. Grey cells have no unit name (logic, repair and hold buffers), and the dark boxes are the port register strips. The pins stand on the west edge (host, clocks, resets, test), the south edge (DMA) and the two notch edges (receive and send), where the transport block abuts.

## Targets and results

Release 1.0 (7b3799f, route-08) is the signed-off release; its figures come from signoff-04, `make signoff` on a clean checkout (run record "Release run" in runs/). Release 1.1 is not signed off yet. Its run, signoff-06, rebuilt route-16 from a clean checkout of 54556ab and failed sign-off on 14 output ports that meet logic without a buffer, 0.6 ps of hold and a pending row that the lock refused (run record "Release 1.1 run"). The flow of main mends these and builds route-21, on which sign-off's slack and power checks pass and its electrical check still fails on one port; the whole run was not made. A row that names another run says so.

| target | limit | route-21 (main's flow) | release 1.0 (route-08) |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | WNS >= 0 | +19.7 ps at SS by sign-off's slack check, +16.2 ps by the router's extraction | +13.0 ps by sign-off, +5.7 ps by the router |
| hold at SS and FF, both modes | >= 0 | +1.3 ps at FF (shift mode; +2.8 ps in the functional mode) by sign-off's slack check, +5.1 ps by the router | +0.1 ps at FF by sign-off, +3.1 ps by the router |
| slew and load, port buffers | Liberty limits (320 ps); a buffer between a port and logic | slew worst 289 ps at SS, load within limits; fails on one port, tx_tvalid, whose net meets logic with no buffer between (12 of 13 items) | worst 296 ps at SS, 13 of 13 items |
| static IR drop | at most 3% per rail | not run on route-21 | 1.93% on VDD, 2.06% on VSS |
| DRC (kit deck) | no rule beyond a stock block's | not run on route-21; 3 of 3 items on route-16 (signoff-06) | no rule beyond a stock block's, on 169 of 841 windows |
| LVS | clean | not run on route-21; 7 of 7 items on route-16 (signoff-06) | 7 of 7 items |
| router markers | none | 0 by the router's own check | 0; sign-off's routing check passes |
| clock-pin slew | 60 ps at TT (sign-off's clocks check for ASAP7) | 56.5 ps at SS, 44.1 ps at TT, 38.4 ps at FF (project's clock check, both modes) | 51.1, 41.4 and 37.6 ps at SS, TT and FF |
| port-register skew | within 5% of the period or 30 ps of the mean (33.4 ps) | 13.2 ps at SS, 10.3 ps at TT, 9.6 ps at FF (project's clock check) | 21.6 ps at SS |
| constraint audit | sdc, exceptions, constrained and clocks pass | not run on route-21; passed on route-16 (signoff-06): sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 | sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 |
| placed cells in the routed layout | at most 105,000 (release 1.1 goal) | 106,605, missed by 1,605 (pending row for goals:placed_cells) | 115,641 |
| power on the workload at TT | at most 210 mW (release 1.1 goal) | 214.71 mW, missed (pending row for goals:power_mw) | 216.9 mW |
| cell area | below release 1.0's (release 1.1 goal) | not measured on route-21 (sign-off reads cell area in a whole run) | 19,609.7 um2 |
| synthesized cells | at most 110,000 for LANES = 16 | 90,662 | 90,662 |
| utilization over the L-shaped core | 62% at RTL freeze, at most 70% | 63.1% placed, 64.3% routed | 63.8% placed, 65.1% routed |
| die area | at most 84,100 um2 | 84,100 um2 (290 um square around the L) | the same |
| SLVT share | at most 28% | 10.6% routed | 10.4% routed |
| scan chains | 16, balanced within 1% | 1,971 to 1,972 flops by the scan check; the shift test ran on route-16's routed netlist (signoff-06), all 16 shift | the same, all shift |
| slice registers on their sites | within 1 um | 11,696 registers, worst 0.000 um | the same |
| equivalence with the RTL | proved | route-16's routed netlist equivalent (signoff-06) | equivalent (routed netlist) |
| control outputs after reset | never unknown | 10 of 10 known on route-16's routed netlist (signoff-06) | 10 of 10 known |
| stream rate (bench) | at least 98% | 99.6% (signoff-06) | 99.6% |
| receive-to-write latency (bench) | at most 12 cycles | 11 (signoff-06; 12 at LANES = 8) | 11 |
| mutants | 26 of 30, 14 of 20 in control logic | 2 of 2 items in signoff-06 (route-16) | 27 of 30, 16 of 20 |
| coverage | 90% of lines and branches | 3 of 3 items in signoff-06 | 98.7% of lines, 98.3% of branches |

The clock-pin slew is held to the sign-off command's 60 ps at the typical corner, which its clocks check applies to ASAP7 blocks. The constraints set no clock slew limit, so at SS and FF the project's check reports the slew and holds it to nothing but the Liberty's 320 ps, which the electrical check applies to every pin. Release 1.1's goals for placed cells, power and cell area are the project's own, beside the locked limits: they are goals in signoff/cassino_are.toml, and the project's cell-count check holds the first too.

## Status

Release 1.0 is signed off at its targets in this outline. Release 1.1 is not: its run failed, the flow is mended but for one output port, and the mended layout (route-21) has been through sign-off's slack, electrical and power checks alone.

The work for release 1.1 took out added cells at their causes (run record "Area and power recovery" in runs/):
- The timing-driven placer no longer keeps the buffers of its own trial repairs (14,534 cells on route-08). Repair after placement buffers what breaks a limit.
- The clock tree stage orders each scan chain again, leaf by leaf of the tree, before hold repair. Hold cells on scan hops fell from 2,428 to 153 (route-21).
- Hold is not repaired on global routes, which read it worse than the extracted wires do, and the tree stage no longer pads ends that meet hold. Hold cells fell from 6,775 to 3,205 (route-21).
- The finishing stage puts a core reset delay cell only where shift-mode removal asks for one (four on route-21, none on route-16), and the functional 500 ps bound keeps 244.9 ps or more at SS on route-21.
- The tree's setup margin is 20 ps, not 40. The two largest scan flops are barred from repair, which sized them up to drive long wires and cost power. Outputs whose net meets no logic lose their port buffer (45 of 1,138).

Release 1.1's run (signoff-06, route-16) failed three sign-off checks by the time this was written. The lock refused the project's own pending row for the cell goal; the goal is now a sign-off goal with a row under the design's name. 14 output ports met logic with no buffer between, after route-16 had taken the buffers off every output; outputs that meet logic now keep theirs. Hold at FF missed by 0.6 ps on two endpoints, 3.7 ps below the router's reading; the repair on extracted wires now aims at 5 ps. In signoff-06 the DRC, the constraint audit (sdc, exceptions, constrained, clocks), macros, mutants and power checks had passed when this was written, and IR, routing and goals were still running; with the failures above its verdict cannot be a pass, and the power goal would stand open under its row.

These remain open or weak:
- Release 1.1 needs a whole `make signoff` on a clean checkout of main and then `signoff run --release`. Neither fitted in the time that was left after signoff-06 failed.
- On route-21 one output, tx_tvalid, still meets logic with no buffer between, and sign-off's electrical check fails on it. The flow decides at placement, and repair attached logic to its net later; a routed edit that buffers outputs meeting logic, as the finishing stage does for inputs, is the next step.
- The goal of 105,000 placed cells is missed by 1,605 on route-21. What remains are repairs that limits call for: 3,205 hold cells, most on input ports and SRAM inputs; 4,217 slew and load buffers, 1,017 of them the scan enable's tree; 5,277 setup buffers put in once the tree's skew shows or in place of the largest scan flops; 1,681 port buffers; and the clock tree. A scan enable buffered by grid did not route (route-19).
- The goal of 210 mW is missed: route-21 reads 214.71 mW, 2.2 mW under release 1.0. Taking buffers out moved their switching power to the cells that now drive the same wires, and repair had sized up the scan flops that drive long wires until they were barred. 72.6 mW of the SRAM models' power is their clock pins, clocked every cycle; with the specification's 68 mW of SRAM access and the registers' 36 mW, 176 mW follows the RTL's clocking, which the layout does not change.
- The hand-off's Liberty check failed on route-16's views, on the setup arcs of three inputs. The models ask more setup than the engine's own timing on rx_tvalid (by up to 19.6 ps at SS) and tx_tready (2.7 ps) in both modes, and more recovery on core_rst_n in shift (by up to 215 ps at SS): on the safe side, but more than the 1% or 0.5 ps that the check allows. Release 1.0's views matched on these ports; the cause was not found. The abstract, pin track, routing probe and standalone SDC checks passed, and `make handoff-fault` failed each check on its planted fault. Views of route-21 were not built.
- Hold at FF on release 1.0 is met by 0.1 ps on a scan path in the functional mode, after the constraints' 8 ps of hold uncertainty. A top that times the engine flat with a larger derate or slower clock edges can read hold misses inside it (integration notes, Clocks).
- The Liberty check allows the shift-mode hold arcs of some AHB write inputs to exceed the block's own timing by up to 15 ps, on the safe side. Holding scan_en at 1 brings it about, by about the scan flop's own hold time at D; why other inputs that end on scan flops keep their arcs was not found.
- The engine can be placed in the N orientation only. The kit's tracks start a quarter pitch from the origin on every layer, so a mirrored engine leaves up to 997 pins 2 to 8 nm off the top's tracks (route-08's abstract), and the router finds no access point for them. The four engines therefore stand side by side in N, with their corners on a 0.576 by 0.192 um grid (integration notes, Placement). In the functional mode the standalone file gives scan_out[15] about 280 ps more slack at SS than the committed constraints, since its bound is the crossing's maximum delay, which ignores clock latency. The check names that port.

The design is one level with no partitions, so its flat timing is the level's own.

## Release

Release 1.0 is commit 7b3799f on main. Its clean-checkout `make signoff` is signoff-04 (run record "Release run") and `signoff run --release` on its layout is signoff-05, SIGNOFF PASS with nothing open (run record "Release bars run"). Take its hand-off views from `make handoff` at 9b75b81 or later on its layout; the views that its own run built have the two faults that 47ef308 and 9b75b81 mend (the standalone SDC left the clocks ideal, and the abstract shut the 0.1 um strips at the 1,116 notch pins). A checkout of 7b3799f builds with its own scripts and the same installed tools; it was not rebuilt in release 1.1's work. Until release 1.1 is signed off, the hand-off views for a top come from release 1.0.

Release 1.1 has no commit yet. Its candidate run, signoff-06 at 54556ab, failed sign-off; main's flow from 0504eee on builds route-21, which mends the causes. Tags do not travel with main, so this section names the versions and their commits.

## Use

- `make test` runs what CI runs. The layout flow (synthesis, floorplan and placement with the scan chains, the early sign-off check, the project's floorplan, cell-count and slice placement checks, the scan check and shift test, equivalence and four-state reset checks, then the clock tree, routing and finishing stages with the gate on router markers and extracted slack against signoff/pending, and the equivalence check of the routed netlist) runs beside the sign-off command's lock, design, bench, coverage and mutation checks and the unit benches. Each project check has its failing run.
- `make signoff` builds the layout from a clean checkout to GDS, runs the project's checks on the routed layout (`make route-checks` with the goal of 105,000 routed cells, `make clock-check`, `make cell-classes`, `make hold-classes`, `make resets`, scan, equivalence and reset checks on the routed netlist), then the whole sign-off command with `--record`, the power and clock-tree reports (`make power-classes`, `make clock-tree`), and last the hand-off views with their checks. It runs outside CI and needs most of the machine for about 3.5 hours (signoff-04 took 3 h 28 min, 2 h 53 min of it in the sign-off command).
- `make handoff` writes the views for the endpoint top into build/handoff: GDS, abstract LEF, Liberty and standalone SDC for each mode at SS and FF, SPEF at SS and FF, the scan-inserted netlist with its chain table, the slice script for the top and the pin order. It checks the abstract against the routed DEF, its pins against the top's tracks, a routing probe of it in a small top, each Liberty against the block's own timing, and each standalone SDC against the committed constraints on the routed layout, and `make handoff-fault` shows each check fail on a bad view. The Cassino-ARE integration notes describe the views (Hand-off views).
- `make model` runs the Murphi protocol models (outside CI; it needs the Debian package rumur).
- `make lanes8` runs the 8-lane latency test.

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS signs the design off. It also needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst, plus OpenROAD and Verilator. The documents are in doc/, and the run records are in runs/.

## RTL freeze and outline

The RTL is frozen at 306067a, the commit that registers the queue head ahead of the bank write data. From here on, an RTL change needs a reason from a report, a review or a failing test. The outline was sized from the floorplan of that commit: 17,561 um2 of cells with scan flops, 300 um2 of taps and 25,584 um2 of SRAMs fill 62.2% of the L-shaped core at a side of 290 um, so the die's bounding box is 290 x 290 um (84,100 um2). The side is set once, as die_side in flow/settings.tcl, and the floorplan, pins, macros, grid and checks all derive from it.
