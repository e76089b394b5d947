# Cassino-ARE

Cassino-ARE is an FP32 halving-doubling allreduce engine for one 800G port of a scale-out training endpoint. It is hardened in ASAP7 at 1.5 GHz (core_clk) with a 500 MHz AHB-Lite register clock. The engine holds a 64 KB segment in sixteen 256x128 SRAMs, reduces received beats with 16 FP32 adders, and parks beats from peers that are rounds ahead in two 64x256 SRAMs. The outline is L-shaped, and the datapath registers are placed in bit columns by the slice script.

![Floorplan of route-29](runs/floorplan.png)

The picture shows route-29, the layout of main, without its wires and grid. The SRAMs are light green, the register columns at their pins yellow and the adder stage columns red. The units are coloured by their registers: receive port cyan, early buffer purple, send port blue, DMA magenta, sequencer and scoreboard green, host registers and crossings dark green. Grey cells have no unit name (logic, repair and hold buffers), and the dark boxes are the port register strips. The pins stand on the west edge (host, clocks, resets, test), the south edge (DMA) and the two notch edges (receive and send), where the transport block abuts.

## Targets and results

Release 1.0 (7b3799f, route-08) is the signed-off release; its figures come from signoff-04, `make signoff` on a clean checkout (run record "Release run" in runs/). Since then the RTL has been repaired at nine defects that the testbench now shows (Status, below), and the slice channels have been widened from 12 to 14 um, since the repaired RTL did not route on 12 um (route-26). Main's flow lays it out as route-29, which is route-28 with the notch strips closed to the router in the finishing stage. Its sign-off run is signoff-12 (run record "Notch strips closed to the router"), which gave SIGNOFF OPEN: 27 checks passed, and the goals for placed cells and power, which are on the pending list, stay open; every hand-off check passed. A row that names another run says so.

| target | limit | route-29 (signoff-12) | release 1.0 (route-08) |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | WNS >= 0 | +23.7 ps by sign-off's slack check (worst path in its reports, u_scoreboard.load_plus_q[4] to g_pointer[3].look_bit_q), +7.6 ps by the router's extraction | +13.0 ps by sign-off, +5.7 ps by the router |
| hold at SS and FF, both modes | >= 0 | +0.45 ps at FF in both modes (u_slice_0.rx_delay_q1 to valid3_q) by sign-off; +5.4 ps by the router | +0.1 ps at FF by sign-off, +3.1 ps by the router |
| slew and load, port buffers | Liberty limits (320 ps); a buffer between a port and logic | 13 of 13 items of sign-off's electrical check | 13 of 13 items |
| static IR drop | at most 3% per rail | 2.19% on VDD, 2.06% on VSS | 1.93% on VDD, 2.06% on VSS |
| DRC (kit deck) | no rule beyond a stock block's | 3 of 3 items, no rule beyond a stock block's | no rule beyond a stock block's, on 169 of 841 windows |
| LVS | clean | 7 of 7 items | 7 of 7 items |
| router markers | none | 0 by the router's own check; sign-off's routing check passes (6 of 6 items) | 0; sign-off's routing check passes |
| clock-pin slew | 60 ps at TT (sign-off's clocks check for ASAP7) | sign-off's clocks check passes (16 of 16 items); 57.1 ps at SS, 43.1 ps at TT, 36.3 ps at FF by the project's clock check, both modes | 51.1, 41.4 and 37.6 ps at SS, TT and FF |
| port-register skew | within 5% of the period or 30 ps of the mean (33.4 ps) | within 16.0 ps of the mean (send port registers at SS) by the project's clock check, which passes at SS, TT and FF | 21.6 ps at SS |
| constraint audit | sdc, exceptions, constrained and clocks pass | sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 | sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 |
| placed cells in the routed layout | at most 105,000 (release 1.1 goal) | 110,243, missed by 5,243 (pending row for goals:placed_cells) | 115,641 |
| power on the workload at TT | at most 210 mW (release 1.1 goal) | 225.06 mW over the first collective, missed (pending row for goals:power_mw) | 216.9 mW |
| cell area | below release 1.0's (release 1.1 goal) | 19,458 um2, met | 19,609.7 um2 |
| synthesized cells | at most 110,000 for LANES = 16 | 92,779 | 90,662 |
| utilization over the L-shaped core | 62% at RTL freeze, at most 70% | 63.4% placed, 64.9% routed | 63.8% placed, 65.1% routed |
| die area | at most 84,100 um2 | 84,100 um2 (290 um square around the L) | the same |
| SLVT share | at most 28% | 10.9% routed | 10.4% routed |
| scan chains | 16, balanced within 1% | 1,973 to 1,974 flops by the scan check; all 16 shift on the routed netlist | 1,971 to 1,972 flops, all shift |
| slice registers on their sites | within 1 um | 11,696 registers, worst 0.000 um | the same |
| equivalence with the RTL | proved | routed netlist equivalent (project check and sign-off's equiv, 6 of 6) | equivalent (routed netlist) |
| control outputs after reset | never unknown | 10 of 10 known on the routed netlist | 10 of 10 known |
| stream rate (bench) | at least 98% | missed for random orders: 96.8%, the lowest of 20,480 round-0 orders, 9 below 98% (`make stream-rate STREAM_SEEDS=160` at b396dc0; pending row for stream_rate); 98.1% over the 2,048 orders of `make stream-rate`, and 99.0% over the sign-off bench's 48 | 99.6%, one order |
| receive-to-write latency (bench) | at most 12 cycles | 11 (12 at LANES = 8) | 11 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | 27 of 30, 16 of 20 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.6% of branches | 98.7% of lines, 98.3% of branches |

The stream rate is the lower of the receive and send rates over reduce-scatter round 0, each as beats moved over the cycles from the first to the last round-0 beat at its port. The workload run measures it on its first collective and on round 0 of 47 more, each with its own random order (half with round 0 first, half with the peers' queues interleaved), and reports the lowest; that is the figure that sign-off reads. A miss that comes once in a hundred orders shows in 48 orders only about two times in five, so `make stream-rate` runs the workload at 16 seeds of 128 orders (2,048) and fails on any order below 98%, and the same target at 160 seeds (20,480 orders) gives the figure that stands against the goal. That figure, 96.8%, misses it. Sign-off's own item passes on its 48 orders, so the miss stands on the pending list under `stream_rate`, with its figure and cause. Power is read over the first collective alone, from its START write to its last store beat.

The clock-pin slew is held to the sign-off command's 60 ps at the typical corner, which its clocks check applies to ASAP7 blocks. The constraints set no clock slew limit, so at SS and FF the project's check reports the slew and holds it to nothing but the Liberty's 320 ps, which the electrical check applies to every pin. Release 1.1's goals for placed cells, power and cell area are the project's own, beside the locked limits: they are goals in signoff/cassino_are.toml, and the project's cell-count check holds the first too.

## Status

Release 1.0 is signed off at its targets in this outline. Main is not signed off. signoff-12 gave SIGNOFF OPEN on the goals for placed cells and power, which the pending list holds; every other check passed, and so did every hand-off check. It is `make signoff` on a clean checkout of 1445a84, whose synthesis, placement, clock tree and routing stage were taken from the build of signoff-11 (a clean checkout of e095420), since their inputs are the same; make ran the finishing stage and everything after it. The repaired RTL meets every locked limit on route-29, with setup at SS met by 23.7 ps and hold at FF by 0.45 ps by sign-off's reading, so there is little hold margin left.

The RTL repairs after the freeze, each with a test that fails before it (run record "Function checks", RTL repairs):
- A collective ends only when its last send has been taken, so the next START or an ABORT no longer drops sends of a collective that was reported done.
- A store beat held across an ABORT no longer ends the next collective's store.
- START and ABORT act in the order written, and CTRL = 3 gives the same outcome whatever the skew between the two request bits.
- A dropped beat of the current tag is range-checked against the half of its own round, so an out-of-range index of an earlier round counts in ERRORS.
- Each error event crosses to the fabric with the next snapshot, so a load error right after a cleared one still raises the error interrupt.
- STATUS shows no old fields in the first read of a core reset.
- The send peer register resets to a constant and loads only when a start is taken.
- At the tail of a send round, told by the banks that still hold a send, the send read of the bank furthest behind goes ahead of the queued writes at any queue level, and ahead of the pipeline's write while the queue holds 4 entries or fewer, or 7 or fewer once it has been refused its bank in four cycles in a row, so its wait is bounded. Its test is `make stream-rate`: on the RTL before, 13 of 2,048 random orders read below 98% (97.0% at the lowest); now none does (98.1%).
- That tail waits for the last 16 sends of the round. In a bank-sorted order the receive stream keeps one bank busy in every cycle, and the tail had begun with 44 to 46 sends left on that bank, which then held the receive side: round 0 was received at 0.483 to 0.497 beats a cycle, below the specification's half rate, and CYCLES rose by up to 140. Now those sends wait until the stream moves on, round 0 is received at 0.520, as before the first mend, and the random orders read as before. Its test is the receive-rate check of the bank_sorted run, which fails on 6da75c0 at 0.495, 0.485 and 0.484.

The slice channels are 14 um wide, and each slice 95 um. On the netlist of the last RTL repair the 12 um channels of slice 2 took the global routes to 124% of what detailed routing can fill, and route-26 missed setup by 242.7 ps at the queue heads, with 2,297 router markers. At 14 um route-27 to route-29 route with setup met and no markers, in the same outline.

Routing now repairs the hold of the core clock's data inputs 12 ps beyond its margin: sign-off counts input delays from another mean-arrival register than the routing session does, and signoff-08, on route-24, failed hold at FF on six dma_ld_tdata inputs by up to 4.2 ps. It also times the copies from fabric_clk to core_clk registers with 8 ps more hold uncertainty while it repairs: sign-off times them for hold in shift mode only and reads them 6.9 ps lower than the routing session, and signoff-10, on route-27, failed 44 of them at FF by up to 1.7 ps. route-28 has 175 more cells for that, and sign-off's slack check passes on it.

The output ports got a rule of their own: an output keeps its port buffer unless a register, buffer or inverter drives it and its net meets no other logic, and the finishing stage buffers any output that logic still meets. Sign-off's electrical check failed route-21 on tx_tvalid, which a gate drove directly, and passes route-23.

These remain open or weak:
- `signoff run --release` was not run on route-29, since the goals for placed cells and power are open and a release lists nothing open.
- The stream-rate goal is missed for random orders: 9 of 20,480 orders read below 98%, the lowest 96.8% (15c1e08: 167, 94.1%). In each of them one bank takes most of the receive stream's beats near the end of round 0 and then needs more accesses than the cycles left; the send-first rule only decides whether the receive or the send side waits. Over a dozen other rules were measured, none below 6 misses in 20,480 orders (run record "Send-first rule mended and laid out").
- The paced rounds of the bank_sorted run check `rx_tready` only up to the tail of the send round, since their queue model has no send reads; the queue in the tail is checked by no model. Those adversarial orders now drop `rx_tready` in up to 34 cycles of the tail.
- Control mutant 100, drawn anew when the scoreboard got its new output, survives with no better test (run record "Function checks").
- The hand-off Liberty of the shift mode failed the project's Liberty check on one arc of route-25: the setup arc of tx_tready falling read 3.12 ps in the Liberty against the block's -2.79 ps at SS. On route-29 that arc and every other arc of the four views are within the check's bound, but the cause on route-25 was not looked for.
- The goal of 105,000 placed cells is missed on route-29 by 5,243, as on route-28. Synthesis of the last RTL repair gave 92,779 cells, 1,446 more than route-25's netlist from a different optimization of the same modules, and route-27 placed 110,068 on it; the hold lead on the fabric-to-core copies added 175. On route-28 `make cell-classes` counts 3,985 hold cells, 4,500 slew and load buffers, 5,829 placement and repair buffers, 890 cells of rebuilt logic, 1,695 port buffers and 1,869 cells of the clock tree, which limits call for (specification, Cells added by the layout).
- The goal of 210 mW is missed. signoff-12 reads 225.06 mW over the first collective alone, as signoff-11 did on route-28 (signoff-09 read 223.52 mW on route-25), from its START write to its last store beat, since the workload run goes on with round 0 of 47 more orders. Read from the start of the run, as release 1.0's 216.94 mW and route-21's 214.71 mW were, route-23 gave 217.75 mW (sign-off's power check run alone with that window). The SRAM models draw 76.95 mW on route-25, 72.82 mW of it at their clock pins, clocked every cycle. With the specification's 68 mW of SRAM access and the registers' 39.4 mW, about 184 mW follows the RTL's clocking, which the layout does not change (`make power-classes` on signoff-07).
- Hold at FF on release 1.0 is met by 0.1 ps on a scan path in the functional mode, after the constraints' 8 ps of hold uncertainty. A top that times the engine flat with a larger derate or slower clock edges can read hold misses inside it (integration notes, Clocks).
- The Liberty check allows the shift-mode hold arcs of some AHB write inputs to exceed the block's own timing by up to 15 ps, on the safe side. Holding scan_en at 1 brings it about, by about the scan flop's own hold time at D; why other inputs that end on scan flops keep their arcs was not found.
- The engine can be placed in the N orientation only. The kit's tracks start a quarter pitch from the origin on every layer, so a mirrored engine leaves up to 997 pins 2 to 8 nm off the top's tracks (route-08's abstract), and the router finds no access point for them. The four engines therefore stand side by side in N, with their corners on a 0.576 by 0.192 um grid (integration notes, Placement). In the functional mode the standalone file gives scan_out[15] about 280 ps more slack at SS than the committed constraints, since its bound is the crossing's maximum delay, which ignores clock latency. The check names that port.

The design is one level with no partitions, so its flat timing is the level's own.

## Release

Release 1.0 is commit 7b3799f on main. Its clean-checkout `make signoff` is signoff-04 (run record "Release run") and `signoff run --release` on its layout is signoff-05, SIGNOFF PASS with nothing open (run record "Release bars run"). Take its hand-off views from `make handoff` at 9b75b81 or later on its layout; the views that its own run built have the two faults that 47ef308 and 9b75b81 mend (the standalone SDC left the clocks ideal, and the abstract shut the 0.1 um strips at the 1,116 notch pins). A checkout of 7b3799f builds with its own scripts and the same installed tools; it was not rebuilt since. Release 1.0 has the RTL defects that main repairs.

Release 1.1 has no commit. Its first candidate run, signoff-06 at 54556ab, failed sign-off, and signoff-07 (a5c60cf, route-23) gave SIGNOFF OPEN on the goals before the send-first rule was mended. Main at e095420 is the candidate now (the commits after it change documents and run records): signoff-11 is its sign-off run (SIGNOFF OPEN on the goals), and `signoff run --release` was not run, since goals stay open. That `make signoff` built the hand-off views of route-28 and then stopped at the abstract check (Status); the routing probe of the abstract in a small top passed with no markers, and the Liberty and standalone-constraint checks did not run. Tags do not travel with main, so this section names the versions and their commits.

## Use

- `make test` runs what CI runs. The layout flow (synthesis, floorplan and placement with the scan chains, the early sign-off check, the project's floorplan, cell-count and slice placement checks, the scan check and shift test, equivalence and four-state reset checks, then the clock tree, routing and finishing stages with the gate on router markers and extracted slack against signoff/pending, the finishing stage's check of router markers at the notch strips on a planted report, and the equivalence check of the routed netlist) runs beside the sign-off command's lock, design, bench, coverage and mutation checks, the unit benches and the stream-rate check. Each project check has its failing run.
- `make signoff` builds the layout from a clean checkout to GDS, runs the project's checks on the routed layout (`make route-checks` with the goal of 105,000 routed cells, `make clock-check`, `make cell-classes`, `make hold-classes`, `make resets`, scan, equivalence and reset checks on the routed netlist), then the whole sign-off command with `--record`, the power and clock-tree reports (`make power-classes`, `make clock-tree`), and last the hand-off views with their checks. It runs outside CI and needs most of the machine for two to three and a half hours (signoff-11 took 1 h 56 min, 1 h 43 min of it in the sign-off command, beside a CI run; signoff-09 took 2 h 5 min to the end of the sign-off command; signoff-04 took 3 h 28 min).
- `make handoff` writes the views for the endpoint top into build/handoff: GDS, abstract LEF, Liberty and standalone SDC for each mode at SS and FF, SPEF at SS and FF, the scan-inserted netlist with its chain table, the slice script for the top and the pin order. It checks the abstract against the routed DEF, its pins against the top's tracks, a routing probe of it in a small top, each Liberty against the block's own timing, and each standalone SDC against the committed constraints on the routed layout, and `make handoff-fault` shows each check fail on a bad view. The Cassino-ARE integration notes describe the views (Hand-off views).
- `make model` runs the Murphi protocol models (outside CI; it needs the Debian package rumur).
- `make lanes8` runs the 8-lane latency test.
- `make stream-rate` runs the workload at 16 seeds of 128 round-0 orders in the simulator and fails on any order below 98% (in CI); `STREAM_SEEDS=160` runs the 20,480 orders whose lowest stands against the goal, and fails.

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS signs the design off. It also needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst, plus OpenROAD and Verilator. The documents are in doc/, and the run records are in runs/.

## RTL freeze and outline

The RTL is frozen at 306067a, the commit that registers the queue head ahead of the bank write data. From here on, an RTL change needs a reason from a report, a review or a failing test. The repairs listed under Status came after it, each with a test of the testbench that fails on the RTL before it. The outline was sized from the floorplan of that commit: 17,561 um2 of cells with scan flops, 300 um2 of taps and 25,584 um2 of SRAMs fill 62.2% of the L-shaped core at a side of 290 um, so the die's bounding box is 290 x 290 um (84,100 um2). The side is set once, as die_side in flow/settings.tcl, and the floorplan, pins, macros, grid and checks all derive from it.
