# Cassino-ARE

Cassino-ARE is an FP32 halving-doubling allreduce engine for one 800G port of a scale-out training endpoint. It is hardened in ASAP7 at 1.5 GHz (core_clk) with a 500 MHz AHB-Lite register clock. The engine holds a 64 KB segment in sixteen 256x128 SRAMs, reduces received beats with 16 FP32 adders, and parks beats from peers that are rounds ahead in two 64x256 SRAMs. The outline is L-shaped, and the datapath registers are placed in bit columns by the slice script.

![Placed layout](runs/place.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | WNS >= 0 (placed: within 33 ps) | -601 ps, placed with no repair | runs/place_01_first_netlist.rst |
| synthesized cells | at most 110,000 for LANES = 16 | 85,370 to 87,072 | first full synthesis |
| placed cells | about 82,000 | 101,011, including scan and placement buffers | runs/place_01_first_netlist.rst |
| utilization over the L-shaped core | 62% at RTL freeze | 62.0% | runs/place_01_first_netlist.rst |
| SLVT share | at most 28% | 5.0% | first full synthesis |
| stream rate (bench) | at least 98% | 100% | bench, test=workload |
| receive-to-write latency (bench) | at most 12 cycles | 11 | bench, test=workload |

## Status

Open: the design is not signed off. The RTL passes the testbench under the sign-off command's bench check. Placement runs on the designed floorplan, but timing is not closed. The clock tree, routing, GDS and a whole sign-off run are not done yet.

## Use

- `make test` runs what CI runs: the sign-off command's lock, design and bench checks, the unit benches, synthesis, floorplan and placement, the early sign-off check, and the project's floorplan and cell-count checks.
- `make model` runs the Murphi protocol models (outside CI; it needs the Debian package rumur).
- `make lanes8` runs the 8-lane latency test.

The project needs the `signoff` command, which is the project's sign-off. It also needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst, plus OpenROAD and Verilator. The documents are in doc/, and the run records are in runs/.
