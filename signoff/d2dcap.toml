# Sign-off configuration of the block d2dcap (flat, the only level)
include = ["signoff/d2dcap.limits.toml", "signoff/d2dcap.bumps.toml"]
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/d2dcap.v"
def = "$build/final/d2dcap.def"
gds = "$build/final/d2dcap.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PHY tap macro, a black box with the project's views and behavioural model
[[macro]]
name = "d2d_rxphy"
lef = "views/d2d_rxphy.lef"
lib = { slow = "views/d2d_rxphy_ss.lib", typical = "views/d2d_rxphy_tt.lib", fast = "views/d2d_rxphy_ff.lib" }
model = ["tb/d2d_rxphy.sv"]

# Memories: kit abstracts, the project's own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[rebuilt]]
committed = "views/d2d_rxphy*.l*"
built = "build/views/d2d_rxphy*.l*"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Shift mode. The PHY keeps its word clocks running at 1 GHz in test mode; they reach only the PHY's
# lane outputs, since the clock multiplexers give every word register clk.
[[timing.clock]]
name = "wclk_a"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "wclk_b"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in shift mode: functional ports keep their functional budgets, and the tester's
# ports (scan, resets, test controls) have 30% of the shift period.
[[timing.port]]
name = "trc_*"
modes = ["shift"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.26]

[[timing.port]]
name = "xtrig_*"
modes = ["shift"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
