# Scan shift mode on a layout: hold at the fast and the slow corner and setup at the slow one, on
# extracted parasitics (routed) or placement estimates (before routing). The scan inputs reach the
# first flop of each chain with no minimum delay from the mean clock arrival, so their hold is
# listed first, then the worst paths of the whole mode. Any negative slack ends the session with
# status 1.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/${design_top}.odb"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build/checks"}]
set shift_sdc $::env(SHIFT_SDC)
foreach file [list $database $shift_sdc] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
file mkdir $report_dir

read_libraries
read_db $database
set ::clock_tree_built 1
read_sdc $shift_sdc
set_wire_values
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "check_shift: $database, parasitics $parasitics"

set failures 0
proc judge {label slack} {
  if {![string is double -strict $slack]} {
    puts "FAIL $label: no path"
    incr ::failures
  } elseif {$slack < 0} {
    puts [format "FAIL %s: %.1f ps" $label $slack]
    incr ::failures
  } else {
    puts [format "PASS %s: %.1f ps" $label $slack]
  }
}

# Scan inputs
set scan_inputs [get_ports {scan_in[*]}]
if {[llength $scan_inputs] == 0} {
  puts "FAIL scan inputs: no port matches scan_in\[*\]"
  incr failures
} else {
  foreach corner {fast slow} {
    set paths [find_timing_paths -from $scan_inputs -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    judge "hold $corner, scan inputs ([llength $scan_inputs] ports, [llength $paths] paths)" $worst
    report_checks -from $scan_inputs -path_delay min -corner $corner -group_path_count 3 -digits 1 \
      > $report_dir/shift_hold_${corner}_scan_inputs.rpt
  }
}

# The whole mode
judge "hold fast, every path" [worst_slack -min -corner fast]
judge "hold slow, every path" [worst_slack -min -corner slow]
judge "setup slow, every path" [worst_slack -max -corner slow]
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 1 > $report_dir/shift_hold_fast_ends.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -format end -digits 1 > $report_dir/shift_hold_slow_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1 > $report_dir/shift_setup_slow_ends.rpt

if {$failures > 0} {
  puts "check_shift: $failures checks failed"
  exit 1
}
puts "check_shift: shift mode meets setup and hold"
