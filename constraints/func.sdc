# d2dcap, functional mode (times in ps, capacitances in fF)

# Core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22.2 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Word clocks
# The PHY forwards its word clocks as outputs, so each clock starts at the macro's pin and its
# lane data are timed by the macro's arcs from that pin.
create_clock -name wclk_a -period 1000 [get_pins u_phy/wclk_a]
# Same for direction B
create_clock -name wclk_b -period 1000 [get_pins u_phy/wclk_b]
set_clock_uncertainty -setup 30 [get_clocks {wclk_a wclk_b}]
set_clock_uncertainty -hold 8 [get_clocks {wclk_a wclk_b}]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# Functional use: test mode and scan enable are held low, so the word clocks reach their trees.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift
set_case_analysis 0 [get_ports scan_en]
# The chain inputs are tied low in functional use.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_256x32}]
# Same reason, late side
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_256x32}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Trace ports
set trace_inputs [get_ports {trc_a_ready trc_b_ready}]
set trace_outputs [get_ports {trc_a_valid trc_a_data[*] trc_a_tag[*] trc_b_valid trc_b_data[*] trc_b_tag[*]}]
set_input_delay {*}$core -max 260 $trace_inputs
set_input_delay {*}$core -min 0 $trace_inputs
set_output_delay {*}$core -max 260 $trace_outputs
set_output_delay {*}$core -min 0 $trace_outputs

# Cross-trigger
set_input_delay {*}$core -max 370 [get_ports {xtrig_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {xtrig_in[*]}]
set_output_delay {*}$core -max 370 [get_ports {xtrig_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {xtrig_out[*]}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan outputs
# A chain output carries a functional register that nothing reads outside shift, and some chains
# end on word-clock registers, so the ports are not timed here; shift mode times them. The zero
# delay only gives the cut an endpoint. Until the chains are stitched the outputs are tied low,
# no register reaches them, and there is no path to cut.
set_output_delay {*}$core 0 [get_ports {scan_out[*]}]
set chain_ends [get_fanin -to [get_ports {scan_out[*]}] -startpoints_only -flat]
if {1 in [lmap pin $chain_ends {get_property $pin is_register_clock}]} {
  # Chain outputs untimed in functional use
  set_false_path -to [get_ports {scan_out[*]}]
}

# Crossings
# Each crossing is bounded from the launching register's clock pin to the first synchronizer
# flop, one destination period, with hold cut; the two flops behind it take the metastability.
proc sync_inputs {args} {
  set pins {}
  foreach instance $args {
    set found [get_pins "$instance.stage1_q*/D"]
    if {![llength $found]} {
      error "sync_inputs: no first-stage flop in $instance"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Word clock A into the core: Gray write pointer and word-domain reset level. One core period keeps
# the pointer bits' skew under one word period, so the core never samples two pointer steps at once.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks wclk_a] -to [sync_inputs u_rx_a.u_fifo.u_pointer_sync u_rx_a.u_fifo.u_reset_sync]
set_false_path -hold -from [get_clocks wclk_a] -to [sync_inputs u_rx_a.u_fifo.u_pointer_sync u_rx_a.u_fifo.u_reset_sync]

# Word clock B into the core, as for A
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks wclk_b] -to [sync_inputs u_rx_b.u_fifo.u_pointer_sync u_rx_b.u_fifo.u_reset_sync]
set_false_path -hold -from [get_clocks wclk_b] -to [sync_inputs u_rx_b.u_fifo.u_pointer_sync u_rx_b.u_fifo.u_reset_sync]

# Core into word clock A: the sideband marker toggle, within one word period so that the marked
# word lies in the 4 to 6 word cycles that the switch boundary counts on.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [sync_inputs u_rx_a.u_fifo.u_marker_sync]
set_false_path -hold -from [get_clocks clk] -to [sync_inputs u_rx_a.u_fifo.u_marker_sync]

# Core into word clock B, as for A
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [sync_inputs u_rx_b.u_fifo.u_marker_sync]
set_false_path -hold -from [get_clocks clk] -to [sync_inputs u_rx_b.u_fifo.u_marker_sync]

# Fabric into the core: the request level, one core period
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks hclk] -to [sync_inputs u_csr.u_req_sync]
set_false_path -hold -from [get_clocks hclk] -to [sync_inputs u_csr.u_req_sync]

# Request fields, held from before the request rises until it is acknowledged. Bounded like the
# request, they settle at the core before the request has passed its two synchronizer flops.
set request_fields [get_cells {u_ahb.req_addr* u_ahb.req_write* u_ahb.req_wdata*}]
set_max_delay 740.7 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Core into the fabric: acknowledge and core-ready levels, one fabric period
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [sync_inputs u_ahb.u_ack_sync u_ahb.u_ready_sync]
set_false_path -hold -from [get_clocks clk] -to [sync_inputs u_ahb.u_ack_sync u_ahb.u_ready_sync]

# Read data and error flag, held from before the acknowledge rises until the request falls, and
# bounded like the acknowledge
set answer_fields [get_cells {u_csr.ack_rdata* u_csr.ack_err*}]
set_max_delay 2500 -ignore_clock_latency -from $answer_fields -to [get_clocks hclk]
set_false_path -hold -from $answer_fields -to [get_clocks hclk]

# Asynchronous resets and PHY lock
# Each reaches the asynchronous reset pins of its domain's reset synchronizer, bounded to one
# destination period with removal cut; the synchronizer times the release.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_rst.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_rst.stage*]

# Core reset into word domain A
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rx_a.u_fifo.u_word_rst_sync.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rx_a.u_fifo.u_word_rst_sync.stage*]

# Core reset into word domain B
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rx_b.u_fifo.u_word_rst_sync.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rx_b.u_fifo.u_word_rst_sync.stage*]

# Core reset into the reset synchronizer of each word side's marker synchronizer, as for the word
# domains
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rx_a.u_fifo.u_marker_rst_sync.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rx_a.u_fifo.u_marker_rst_sync.stage*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rx_b.u_fifo.u_marker_rst_sync.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rx_b.u_fifo.u_marker_rst_sync.stage*]

# PHY lock A, launched by the PHY on clk, whose pin on the macro starts the path, and taken
# asynchronously by the word reset synchronizer. Lock also enters the lane FIFO's core registers
# (lock_q) as a synchronous signal; that path ends outside these cells and is timed as an ordinary
# clk path, setup and hold.
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_phy/clk] -to [get_cells u_rx_a.u_fifo.u_word_rst_sync.stage*]
set_false_path -hold -from [get_pins u_phy/clk] -to [get_cells u_rx_a.u_fifo.u_word_rst_sync.stage*]

# PHY lock B, as for A
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_phy/clk] -to [get_cells u_rx_b.u_fifo.u_word_rst_sync.stage*]
set_false_path -hold -from [get_pins u_phy/clk] -to [get_cells u_rx_b.u_fifo.u_word_rst_sync.stage*]

# Fabric reset into its synchronizer
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_cells u_fabric_rst.stage*]
set_false_path -hold -from [get_ports hresetn] -to [get_cells u_fabric_rst.stage*]

# Fabric reset as the AHB slave's transfer mask. AHB-Lite releases hresetn after a rising hclk
# edge, so on its way to the slave's state it is timed like the other AHB inputs; the exceptions
# above still bound its way into the synchronizer.
set_input_delay {*}$fabric -max 1100 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Fabric reset to HREADYOUT and HRESP. The AHB slave drives both outputs through hresetn, so that
# they read HREADYOUT high with OKAY from its asynchronous fall. That way is bounded to one fabric
# period, as its way into the synchronizer; the bound counts the input and output budgets, which
# leave the block 300 ps. Hold is cut: the release, after a rising hclk edge, leaves both outputs
# unchanged, since their registers take the same values at the edges of the reset.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]
set_false_path -hold -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]
