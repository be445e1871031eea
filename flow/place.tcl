# Placement after stitching: the scan enable tree placed among the cells, electrical repair, legal
# placement, and setup repair at the slow and fast corners

source [file join [file dirname [info script]] common.tcl]

load_stage $build/place/5_stitched.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
file mkdir $build/place
timing_summary $build/place/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $build/place/setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/electrical.rpt
report_design_area > $build/place/area.rpt

save_stage $build/place/${design_top}_placed.odb $build/place/${design_top}_placed.def
