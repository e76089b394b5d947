# Cassino-ARE

Cassino-ARE is an FP32 halving-doubling allreduce engine for one 800G port of a scale-out training endpoint. It is hardened in ASAP7 at 1.5 GHz (core_clk) with a 500 MHz AHB-Lite register clock. The engine holds a 64 KB segment in sixteen 256x128 SRAMs, reduces received beats with 16 FP32 adders, and parks beats from peers that are rounds ahead in two 64x256 SRAMs. The outline is L-shaped, and the datapath registers are placed in bit columns by the slice script.

![Placed layout](runs/place.png)

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, ideal clocks | WNS >= 0 (placed: within 33 ps) | +9.5 ps, TNS 0 | place-12, 910fcd2 |
| hold at placement | repaired at the clock tree | +2.6 ps | place-12, 910fcd2 |
| port-register skew after the tree | within 5% of the period or 30 ps of the mean | 15.0 ps, both modes, SS, TT and FF | cts-02, ac951f0 |
| synthesized cells | at most 110,000 for LANES = 16 | 90,636 (31,072 registers) | synthesis at 910fcd2 |
| placed cells | about 82,000 | 108,390, with scan, port and repair buffers | place-12, 910fcd2 |
| utilization over the L-shaped core | 62% at RTL freeze | 64.6% | place-12, 910fcd2 |
| SLVT share | at most 28% | 11.4% | synthesis at 910fcd2 |
| scan chains | 16, balanced within 1% | 1,941 to 1,942 flops, all shift | place-12, 910fcd2 |
| stream rate (bench) | at least 98% | 99.6% | sign-off bench, test=workload |
| receive-to-write latency (bench) | at most 12 cycles | 11 (12 at LANES = 8) | sign-off bench, make lanes8 |

The figures of each layout run are in runs/README.rst, with a record of every run that decided something.

## Status

The design is not signed off. The RTL passes the testbench under the sign-off command's bench and coverage checks, and placement on the designed floorplan meets the clock at SS with ideal clocks. The synthesis aims at less than the clock everywhere but the adder stages (see tools/README.rst), and placement repair closes the rest.

Open:
- The mutation check catches 24 of 30 mutants over all modules where 26 are needed; it stands in signoff/pending, and runs/verification.rst lists the survivors.
- The clock tree is built (port registers within 15 ps of their mean, cts-02) but misses setup by 56 ps and hold at the SRAM inputs by 87 ps at FF (runs/cts_01_first_tree.rst). Global routing has no edge short of raw tracks on that tree, but no run has been routed in detail, so there is no routed GDS and no whole sign-off run yet. No figure above is a sign-off figure.
- Scan chains are stitched and shift in simulation; equivalence of the netlist with the RTL has not been run.

The design is one level with no partitions, so its flat timing is the level's own.

## Use

- `make test` runs what CI runs: the sign-off command's lock, design and bench checks, the unit benches, synthesis, floorplan and placement with the scan chains, the early sign-off check, the project's floorplan, cell-count and slice placement checks, and the scan check and shift test.
- `make model` runs the Murphi protocol models (outside CI; it needs the Debian package rumur).
- `make lanes8` runs the 8-lane latency test.
- `make mutants` runs the sign-off command's mutation check.

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS signs the design off. It also needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst, plus OpenROAD and Verilator. The documents are in doc/, and the run records are in runs/.
