# Synthesis of d2dcap with gatesyn, from the variables that tools/tools.mk exports

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries: standard cells of the slow corner, threshold flavours in order of preference, macros last
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Wires of the kit for the layout estimate
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Sources
set list [open $::env(RTL_LIST)]
set files [split [string trim [read $list]] "\n"]
close $list
set parameters {}
foreach p $::env(TOP_PARAMETERS) {
  lappend parameters -parameter $p
}
read_rtl -top $top -unit_per_file -no_translate_off {*}$parameters {*}$files

# Registers keep their names, values and polarity, so that the sign-off checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Constraints of the functional mode
foreach sdc $::env(SDC_FILES) {
  read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

# gatesyn carries case analysis on test_mode through no logic, so clk would reach the word domains'
# flops through the test clock multiplexers and be timed against wclk_x there. In functional use
# those flops see only wclk_x. The crossings between the two are single wires from a register to a
# synchronizer, so synthesis leaves them out here and layout times their bounds.
set_false_path -from [get_clocks clk] -to [get_clocks {wclk_a wclk_b}]
set_false_path -from [get_clocks {wclk_a wclk_b}] -to [get_clocks clk]

# Clock gates in place of the enable multiplexers of register groups, with scan_en on their test pin
# added in layout; wide configuration and pipeline registers load rarely, so this saves both cells and power.
# The trace output registers stay on plain enables: their enable is the trace writer's ready, which
# arrives from the north pins at the mean clock and would meet a gate's earlier clock.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -except {u_trace_out.*}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 -digits 1 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_memories > $out/memories.rpt
