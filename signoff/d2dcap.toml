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
built = "$build/views/d2d_rxphy*.l*"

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
# The fabric reset masks the AHB slave's transfer, so its release is timed as an AHB input; its
# assertion is asynchronous ([[crossing]] below)
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]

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

# AHB-Lite inputs that a register slave with single transfers does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite burst and protection attributes are not used by this register slave, and htrans[1] alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY"

# Clock-domain crossings
# Scan chain outputs come first, since the chain ends follow the stitch
[[crossing]]
scheme = "other"
from = ["u_ahb.*", "u_rx_a.u_fifo.*", "u_rx_b.u_fifo.*"]
to = ["scan_out"]
reason = "the last flop of a scan chain drives its scan_out port, which carries data only in shift mode, where both ends take the same tester clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_csr.ack", "u_csr.core_ready", "u_rx_a.u_fifo.write_gray", "u_rx_b.u_fifo.write_gray", "u_rx_a.u_fifo.toggle_sent", "u_rx_b.u_fifo.toggle_sent", "u_rx_a.u_fifo.u_word_rst_sync.stage2_q", "u_rx_b.u_fifo.u_word_rst_sync.stage2_q"]
reason = "handshake request and acknowledge levels, core-ready level, Gray write pointers, the marker toggle that the lane FIFO sends, and word-domain reset levels, each into a two-flop d2d_sync"

# The word side's marker synchronizer clears with its own reset, from the core reset port
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.u_fifo.toggle_sent", "u_rx_b.u_fifo.toggle_sent"]
gated_by = ["u_rx_a.u_fifo.u_marker_rst_sync.stage2_q", "u_rx_b.u_fifo.u_marker_rst_sync.stage2_q"]
reason = "the marker toggle's synchronizer u_marker_sync is cleared synchronously by marker_rst_n, the output of its own reset synchronizer u_marker_rst_sync in the same word domain, so that it starts from 0 after every core reset as the toggle sent does"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_rst.stage1_q", "u_core_rst.stage2_q", "u_rx_a.u_fifo.u_word_rst_sync.stage1_q", "u_rx_a.u_fifo.u_word_rst_sync.stage2_q", "u_rx_b.u_fifo.u_word_rst_sync.stage1_q", "u_rx_b.u_fifo.u_word_rst_sync.stage2_q", "u_rx_a.u_fifo.u_marker_rst_sync.stage1_q", "u_rx_a.u_fifo.u_marker_rst_sync.stage2_q", "u_rx_b.u_fifo.u_marker_rst_sync.stage1_q", "u_rx_b.u_fifo.u_marker_rst_sync.stage2_q"]
reason = "core reset port into the reset synchronizers of the core, of both word domains and of both word sides' marker synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_fabric_rst.stage1_q", "u_fabric_rst.stage2_q"]
reason = "fabric reset port into its reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["hresetn"]
to = ["u_ahb.state", "u_ahb.hreadyout_q", "u_ahb.hresp_q", "u_ahb.taken_q", "clockgate$_1.ENA", "clockgate$_2.ENA"]
reason = "fabric reset port as the AHB slave's transfer mask, so that no transfer is taken while hresetn is low; AHB-Lite releases hresetn after a rising hclk edge, and the path is timed as an AHB input (1.1 ns); its assertion is asynchronous, and the synchronized reset resets the same flops within two hclk edges. clockgate$_1 and clockgate$_2 are the clock gates that synthesis gives u_ahb.pending_addr and u_ahb.pending_write, enabled by the accepted transfer, which the mask gates; those registers are not reset and hold the address until the next transfer is taken"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_phy.lock_a", "u_phy.lock_b"]
to = ["u_rx_a.u_fifo.u_word_rst_sync.stage1_q", "u_rx_a.u_fifo.u_word_rst_sync.stage2_q", "u_rx_b.u_fifo.u_word_rst_sync.stage1_q", "u_rx_b.u_fifo.u_word_rst_sync.stage2_q"]
reason = "PHY lock, asynchronous to its word clock, holds that word domain in reset through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
to = ["u_csr.capture_addr", "u_csr.capture_write", "u_csr.capture_wdata"]
reason = "request fields, held from before the request rises until it is acknowledged, are captured when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata", "u_csr.ack_err"]
to = ["u_ahb.ahb_hrdata", "u_ahb.hreadyout_q", "u_ahb.hresp_q", "u_ahb.state"]
reason = "read data and error flag, held from before the acknowledge rises until the request falls, are taken when the synchronized acknowledge rises"
