# Fill, then the final database, DEF and netlist of release 1.3's ECO, as flow/finish.tcl writes them
# for a layout of its own, and the slack of every mode at the slow and fast corners
# Inputs from the environment: ECO13, ECO13_FINAL, METAL_ECO_FINAL (release 1.2's final folder).

source [file join [file dirname [info script]] common.tcl]

set eco_dir $::env(ECO13)
set final_dir $::env(ECO13_FINAL)
file mkdir $final_dir
load_stage $eco_dir/12_repaired.odb
set block [ord::get_db_block]

filler_placement $filler_masters
global_connect
check_placement

# Database and DEF before any extraction, which would drop the router's patches
save_stage $final_dir/${design_top}.odb $final_dir/${design_top}.def
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $final_dir/${design_top}.v

# The spare flops that hold a register: release 1.2's, but for those that went back to the pool
set names_in [open $::env(METAL_ECO_FINAL)/registers.tsv]
set names_out [open $final_dir/registers.tsv w]
foreach line [split [string trim [read $names_in]] "\n"] {
  lassign [split $line \t] spare register
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "eco13_finish: spare flop $spare of release 1.2 is missing"
  }
  set output [$inst findITerm QN]
  if {[$output getNet] ne "NULL"} {
    puts $names_out $line
  }
}
close $names_in
close $names_out

# Figures of the final layout
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_parasitics -for_timing
timing_summary $final_dir/timing.rpt
report_design_area > $final_dir/area.rpt
check_antennas -report_file $final_dir/antenna.rpt

# Worst setup and hold of each mode at the slow and fast corners: the functional mode's scenes are
# the session's corners, the scan modes get scenes of their own
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode capture $::env(CAPTURE_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set corner_libs [dict create slow [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] fast [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)]]
foreach mode {capture shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
}
extract_parasitics -for_timing
set out [open $final_dir/slack.rpt w]
puts $out [format "%-8s %-6s %10s %10s" mode corner setup_ps hold_ps]
foreach mode {func capture shift} {
  foreach corner {slow fast} {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    puts $out [format "%-8s %-6s %10.1f %10.1f" $mode $corner [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
close $out
