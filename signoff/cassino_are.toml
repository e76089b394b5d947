include = "signoff/cassino_are.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cassino_are.v"

[timing]
max_delay_ns = 0.667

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
