# Last fixes on the routed database: setup, hold and electrical repair on extracted parasitics, each
# round routed again and kept only where it gains

source [file join [file dirname [info script]] common.tcl]

load_stage $build/route/${design_top}_routed.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
file mkdir $build/final

repair_routed_timing -rounds $eco_rounds -setup_margin 0 -hold_margin 0 \
  -route_args [list -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top]

extract_parasitics -for_timing
timing_summary $build/final/timing_eco.rpt

# Hold in scan capture on the routed wires. The pass after the tree leaves the tester's ports a few
# ps short once the wires are extracted, and only the capture constraints time them. They replace
# the functional constraints for the rest of the session, so this pass comes last.
read_sdc -mode capture $::env(CAPTURE_SDC)
repair_routed_timing -rounds $capture_eco_rounds -setup_margin 0 -hold_margin $capture_hold_margin -skip_design \
  -route_args [list -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top]
extract_parasitics -for_timing
timing_summary $build/final/timing_eco_capture.rpt

# Hold in scan shift on the routed wires, after the capture pass and for the same reason
read_sdc -mode shift $::env(SHIFT_SDC)
repair_routed_timing -rounds $capture_eco_rounds -setup_margin 0 -hold_margin $capture_hold_margin -skip_design \
  -route_args [list -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top]
extract_parasitics -for_timing
timing_summary $build/final/timing_eco_shift.rpt

# Slew and capacitance on the scan enable tree. Every mode holds scan_en constant, and the layout
# tool leaves constant nets out of its electrical repair, so the tree has not been repaired since
# the scan stage built it; the sign-off checks the slew of every pin in each mode. With scan_en
# free under the functional constraints, the repair sees the tree. scan_en has no input delay, so
# no timing path starts at it; the scan inputs and test_mode stay constant.
read_sdc -mode func $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds $eco_rounds -setup_margin 0 -skip_hold \
  -route_args [list -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top]
extract_parasitics -for_timing
timing_summary $build/final/timing_eco_test_nets.rpt
report_check_types -max_slew -max_capacitance -violators > $build/final/electrical_test_nets.rpt

# The router can leave a net's wire closed on itself (a ring, which check_wiring counts as a fault)
# or a marker; finish_route mends them, and the stage fails if any remains
set route_faults [finish_route]
if {$route_faults > 0} {
  error "eco: finish_route left $route_faults markers or rings"
}
if {[check_wiring] > 0} {
  error "eco: check_wiring finds faults after finish_route"
}

save_stage $build/final/8_eco.odb
