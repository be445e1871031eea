# d2dcap, scan shift mode (times in ps, capacitances in fF)

# Core clock, from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Word clocks
# The PHY keeps running its word clocks in test mode. Each starts at the macro's pin and reaches
# only the lane outputs, since the clock multiplexers give every word register clk.
create_clock -name wclk_a -period 1000 [get_pins u_phy/wclk_a]
# Same for direction B
create_clock -name wclk_b -period 1000 [get_pins u_phy/wclk_b]
set_clock_uncertainty -setup 30 [get_clocks {wclk_a wclk_b}]
set_clock_uncertainty -hold 8 [get_clocks {wclk_a wclk_b}]

# Fabric clock, from the tester
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# Test mode selects clk for both word domains and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Port budgets, counted from the mean clock arrival at the registers. The functional ports keep
# their functional budgets in test mode.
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

# Tester ports at 30% of the shift period
# The resets go straight to the registers in test mode and are driven like scan inputs.
set_input_delay {*}$core -max 3000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 3000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# The tester drives hresetn on hclk here, so its way through the AHB slave to ahb_hreadyout and
# ahb_hresp, which functional mode bounds as asynchronous, is a port-to-port path on hclk, timed
# for setup and hold without an exception.
# The reset synchronizers are bypassed in test mode, and their own flops take the reset ports
# asynchronously, as in functional use: bounded to one period, removal cut.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to [get_cells u_fabric_rst.stage*]
set_false_path -hold -from [get_ports hresetn] -to [get_cells u_fabric_rst.stage*]
# Core reset into the core and word-domain synchronizers, as for the fabric reset
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_core_rst.stage* u_rx_a.u_fifo.u_word_rst_sync.stage* u_rx_b.u_fifo.u_word_rst_sync.stage*}]
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_core_rst.stage* u_rx_a.u_fifo.u_word_rst_sync.stage* u_rx_b.u_fifo.u_word_rst_sync.stage*}]
# Core reset into the reset synchronizers of the word sides' marker synchronizers, as above
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_rx_a.u_fifo.u_marker_rst_sync.stage* u_rx_b.u_fifo.u_marker_rst_sync.stage*}]
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_rx_a.u_fifo.u_marker_rst_sync.stage* u_rx_b.u_fifo.u_marker_rst_sync.stage*}]

# Each chain lies on one clock tree: chains of the fabric domain shift on hclk, all others on clk,
# which the word domains take in test mode. A scan port counts from the clock of the register at
# its end of the chain. Before the chains are stitched no register is there, and the port has no
# path to time.
proc chain_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if {[get_property $pin is_register_clock]} {
        set names [lmap clock [get_property $pin clocks] {get_name $clock}]
        return [expr {"hclk" in $names ? "hclk" : "clk"}]
      }
    }
  }
  return ""
}

foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set clock [chain_clock $port]
  if {$clock eq ""} {
    continue
  }
  set outside [expr {$clock eq "hclk" ? $fabric : $core}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max 3000 $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max 3000 $port
    set_output_delay {*}$outside -min 0 $port
  }
}

# Crossings
# The word synchronizers need no exception here: both of their sides take clk, through two trees,
# and are timed for setup and hold like any other path. The crossings below, between clk and hclk,
# are bounded from the launching register's clock pin, one destination period, with hold cut.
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

# PHY lane outputs change on the word clocks, while their registers take clk. The test patterns
# treat them as unknown, and the functional mode times these paths, so here they are only bounded,
# from the word clock pins of the macro, where the lane paths start.
set_max_delay 10000 -ignore_clock_latency -from [get_pins {u_phy/wclk_a u_phy/wclk_b}] -to [get_clocks clk]
set_false_path -hold -from [get_pins {u_phy/wclk_a u_phy/wclk_b}] -to [get_clocks clk]

# Fabric into the core: in shift the scan flops take their scan inputs, so the handshake paths
# carry nothing and stay a crossing between the two tester clocks. The request level:
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [sync_inputs u_csr.u_req_sync]
set_false_path -hold -from [get_clocks hclk] -to [sync_inputs u_csr.u_req_sync]

set request_fields [get_cells {u_ahb.req_addr* u_ahb.req_write* u_ahb.req_wdata*}]
# Request fields, bounded like the request
set_max_delay 10000 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# Request fields, hold cut like the request
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Core into the fabric: acknowledge and core-ready levels
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [sync_inputs u_ahb.u_ack_sync u_ahb.u_ready_sync]
# Acknowledge and core-ready levels, hold cut at the synchronizers
set_false_path -hold -from [get_clocks clk] -to [sync_inputs u_ahb.u_ack_sync u_ahb.u_ready_sync]

set answer_fields [get_cells {u_csr.ack_rdata* u_csr.ack_err*}]
# Read data and error flag, bounded like the acknowledge
set_max_delay 10000 -ignore_clock_latency -from $answer_fields -to [get_clocks hclk]
# Read data and error flag, hold cut like the acknowledge
set_false_path -hold -from $answer_fields -to [get_clocks hclk]
