include = ["signoff/cassino_are.limits.toml", "signoff/cassino_are.bumps.toml"]
design = "design.json"
# The constraint audit traces a search from each of the 2,264 ports, before and
# after the exceptions, on one thread. On route-07 its session took 75 minutes
# (9 before the passes, 32 and 30 for them) beside two layout runs, against a 60 minute
# time-out, so every time-out is tripled.
patience = 3

[files]
synth = "build/synth/cassino_are.v"
def = "build/route/6_final.def"
gds = "build/route/6_final.gds"

[timing]
max_delay_ns = 0.667

# Scan ports carry no functional data; in the functional mode they keep half a core_clk period outside
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches 16 chains between scan_in and scan_out, all enabled by scan_en; test_mode bypasses the reset synchronizers for the tester"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, where the tester drives both resets as timed inputs"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain (are_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fabric_not_ready_q", "u_cdc.request_toggle_q", "u_cdc.snapshot_ack_q"]
reason = "fabric readiness through two stages, start, abort and snapshot acknowledge toggles through four stages of core_clk (are_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_not_ready_q", "u_cdc.request_ack_q", "u_cdc.snapshot_toggle_q"]
reason = "core readiness through two stages, command acknowledge and snapshot toggles through four stages of fabric_clk (are_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold_q", "u_cdc.error_hold_q"]
reason = "the status word and its error event flag are held from before their snapshot toggle moves until the fabric acknowledges them, and the fabric loads both on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_regs.peer_map_q"]
to = ["scan_out*"]
reason = "the fabric_clk segment of scan chain 15 ends on a configuration register that drives scan_out[15]; the port carries data only while scan_en shifts the chains, and nothing reads it in the functional mode"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rank_q", "u_regs.p_log2_q", "u_regs.n_log2_q", "u_regs.tag_q", "u_regs.peer_map_q"]
reason = "the configuration cannot be written while a start is pending, and the sequencer captures it only on start_take, which follows the synchronized start toggle"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch between the core_clk and fabric_clk segments of scan chain 15, transparent while core_clk is low, so the fabric flop after it captures half a cycle later in shift"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "the AHB-Lite slave holds word registers only: a transfer of another size gets an error response, so the byte address bits are not read; bursts are served beat by beat, SEQ and NONSEQ alike, and protection is not checked"

# Targets of release 1.1, beside the locked limits: power on the workload at
# TT, cell area below release 1.0's (216.94 mW, 19,609.7 um2) and at most
# 105,000 placed cells in the routed layout (115,641), which the project's
# cell-count check holds too
[[goal]]
figure = "power_mw"
max = 210.0

[[goal]]
figure = "cell_area_um2"
max = 19609.6

[[goal]]
figure = "placed_cells"
max = 105000

# Power is read over the first collective of the workload run, not over the
# round-0 orders that follow it
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
