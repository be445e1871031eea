# Settings of the d2dcap layout flow, by stage

# Floorplan: outline. The core was sized at RTL freeze from the netlist at 62% starting utilization
# and 2:1; it is fixed since, so that the abstract, the pins and the bump map that chip integration
# holds stay as they are. The floorplan stops when the netlist no longer fits the core at the
# starting utilization limit.
set core_size_um {482.220 241.110}
set start_utilization_limit 0.65
set core_margin 2.16
set side_banks_min_height 236.0

# Floorplan: macros. Origins lie on the site grid and on the M4 and M5 tracks, so that macro pins
# stand on tracks; the core margin is a multiple of both grids and of the row height.
set macro_grid_x 0.432
set macro_grid_y 0.048
set phy_keepout 8.0
set phy_master d2d_rxphy
set fifo_master fakeregfile_64x64
set history_master fakeram7_256x32
set trace_master fakeram_256x128
# The FIFO register files draw 6.5 mW each in the sign-off's workload: a gap of two M5 strap pitches
# between them spreads the row's current over more of the bump row than the 4.32 um of the first
# floorplans (runs/28_ir_grid.rst)
set fifo_gap 8.64
set history_gap 8.64
set trace_channel 10.8
set macro_halo 1.08
set channel_mouth_depth 10.8
set short_row_limit 14.0

# Floorplan: pins
set north_pin_layer M5
set north_band_share 0.8
set west_low_layer M4
set west_high_layer M6
set west_pin_pitch 0.384
set clock_pin_gap 4.8

# Floorplan: taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid. The rails (18 nm on M1 and M2) reach M5 straps of their net every m5_strap_pitch;
# the M5 straps carry the current to the M8 via stacks. Over the SRAMs, whose supply pins are M4
# bars across the macro, the M5 straps are wider than over the cells. There are no M6 straps: an M6
# strap of one net next to an M8 strap of the other stops pdngen's M5 to M8 stack there, and with
# straps every 5.4 um most crossings over the cells lost their stack (run r14: 2,419 stacks on VDD,
# SRAM grids included), which left cells between the SRAM columns 30 um of M5 from an M8 strap.
# Without them every crossing has its stack (6,776 on VDD with the M8 below). M8 and M9 carry power alone and form the mesh that spreads each bump's
# current: M8 at the kit's largest width (2.0 um) with the nets alternating every 3 um (the 1 um
# that the kit asks between wide M8 shapes), M9 straps of 3.0 um every 8 um for each net, so that
# each 20 um bump lands on two straps of its net. Cut pitches keep the via arrays to the spacing
# rules of V6 and V8. (tests/flow/ir_path.py gives the drop of each layer on the path from a bump
# to a pin; runs/28_ir_grid.rst has the figures.)
set rail_width 0.018
set m5_strap_width 0.312
set m5_strap_pitch 2.16
set sram_m5_strap_width 0.408
set sram_m5_strap_pitch 2.16
set m6_strap_width 0.288
set m6_strap_pitch 0
set m8_strap_width 2.0
set m8_strap_pitch 6.0
set m8_south_pitch 0
set m9_strap_width 3.0
set m9_strap_pitch 8.0
# The M5 to M8 stacks keep six rows of cuts. Split stacks (-split_cuts, one cut a via) fill the
# crossing with cuts, but over the whole block (run g3) they blocked the M6 tracks under every M8
# strap and cost 200 ps of setup at global route, and even over the FIFO register files alone
# (run g4) each single cut into a 2.0 um M8 strap breaks the kit's MINIMUMCUT rule for M8 (two
# cuts into a wire of 1.805 um or wider): 9,360 router markers. fifo_split_cuts stays empty.
set fifo_split_cuts {}
set m6_m7_cut_pitch {0.34 0.08}
set m7_m8_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Scan
set scan_chains 16
set scan_clock_order {wclk_a wclk_b hclk clk}
set scan_master_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_band_height 10.8
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set synchronizer_first_stages {*.stage1_q*}

# Placement
set place_density 0.62

# Placement: a buffer at each port that reaches a cell, of the size that the constraints give the
# inputs' drivers; the scan ports take theirs after stitching
set port_buffer_master BUFx2_ASAP7_75t_R
# North pins take their buffers in the second row from the edge, between the rows of the trace
# output registers
set port_buffer_north_row 1
set scan_ports {scan_in* scan_out* scan_en}

# Placement: port registers beside their pins. Slots are one and a half registers wide, and every
# other row is left to the logic that feeds them; a port that reaches more registers than the
# limit (a ready or a decoded control) is left to the placer.
set port_register_spread 1.5
set port_register_row_step 2
set port_register_fanout_limit 8
set placed_utilization_limit 0.72
set slvt_share_limit 0.28
set signal_layers M2-M7
set clock_layers M4-M7
set setup_margin 10
set hold_margin 10

# Hold in scan capture: ends that miss are aimed this far past the margin, since routing took up
# to 17 ps from them
set capture_hold_beyond 20

# Clock trees: SLVT buffers, about 1% of the cells, take the core tree's mean insertion at SS
# from 474 ps (RVT) to about 320 ps, within the latency limit below
set clock_buffer_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_tolerance 12
set clock_max_skew 30
set clock_wire_layer M5
set clock_skew_limit 60
set clock_latency_limit 350

# Routing
set global_route_adjustment 0.3
set detailed_route_top M7
set detailed_route_bottom M2

# ECO; the capture pass aims a little over zero hold, since fill and the final extraction still
# move a few ps
set eco_rounds 3
set capture_eco_rounds 2
set capture_hold_margin 3

# Finish: fillers of every threshold flavour, since a row gap beside a cell takes a filler of its
# flavour
set filler_masters {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}
