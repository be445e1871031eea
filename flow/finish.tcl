# Fill, then the final database, DEF and netlist for sign-off and hand-off

source [file join [file dirname [info script]] common.tcl]

# The database to finish: the timing ECO of a layout built here, or the functional ECO on the base
# release's layout (FINISH_INPUT)
if {[info exists ::env(FINISH_INPUT)] && $::env(FINISH_INPUT) ne ""} {
  load_stage $::env(FINISH_INPUT)
} else {
  load_stage $build/final/8_eco.odb
}
set block [ord::get_db_block]

filler_placement $filler_masters
global_connect
check_placement

# Database and DEF before any extraction, which would drop the router's patches
save_stage $build/final/${design_top}.odb $build/final/${design_top}.def

# Netlist without the physical cells
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $build/final/${design_top}.v

# Figures of the final layout
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_parasitics -for_timing
timing_summary $build/final/timing.rpt
report_design_area > $build/final/area.rpt
check_antennas -report_file $build/final/antenna.rpt
