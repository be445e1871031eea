# Hand-off views of the final layout for one corner a session, since a session with several corners
# gives the fast view the slow clock-to-output: Liberty at that corner, and once, LEF and SPEF

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set libraries [dict create slow [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] \
  typical [concat $::env(TYPICAL_LIBS) $::env(MACRO_TYPICAL_LIBS)] \
  fast [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)]]
define_corners $corner
foreach lib [dict get $libraries $corner] {
  read_liberty -corner $corner $lib
}
read_db $build/final/${design_top}.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_wire_values
file mkdir $build/handoff

# The block's inputs are timed as driven by an ideal source, so the driver of this block's own
# constraints does not enter the model's arcs
set_drive 0 [all_inputs]

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_timing_model -corner $corner -library_name ${design_top}_$corner $build/handoff/${design_top}_$corner.lib
if {$corner eq "slow"} {
  write_spef $build/handoff/${design_top}.spef
  write_abstract_lef $build/handoff/${design_top}.lef
}
