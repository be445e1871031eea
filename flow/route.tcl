# Global routing with timing repair on its parasitics, then detailed routing on M2 to M7. The spare
# cells (flow/spares.tcl) are dont_touch: repair neither sizes nor moves them.

source [file join [file dirname [info script]] common.tcl]

load_stage $build/spares/6_spares.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
file mkdir $build/route

# Global route, repair on its wires, and the route again where cells moved
global_route -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build/route/congestion.rpt
save_stage $build/route/7_global.odb

estimate_parasitics -global_routing
timing_summary $build/route/timing_global.rpt

# Detailed route
detailed_route -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top \
  -output_drc $build/route/drc.rpt
check_antennas -report_file $build/route/antenna.rpt

save_stage $build/route/${design_top}_routed.odb $build/route/${design_top}_routed.def
