# Scan capture mode on a layout: hold at the fast corner and setup at the slow one, on extracted
# parasitics (routed) or placement estimates (before routing). In capture the word registers take
# clk through the word trees, so the Gray pointer and reset crossings into the core, and the marker
# crossing out of it, are timed as plain paths between two trees of one clock; they are listed
# first, then the worst paths of the whole mode. Any negative slack ends the session with status 1.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/${design_top}.odb"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build/checks"}]
set capture_sdc $::env(CAPTURE_SDC)
foreach file [list $database $capture_sdc] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
file mkdir $report_dir

read_libraries
read_db $database
set ::clock_tree_built 1
read_sdc $capture_sdc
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
puts "check_capture: $database, parasitics $parasitics"

# First synchronizer stages of the word crossings
set crossings {
  "pointer and reset into the core" {u_rx_*.u_fifo.u_pointer_sync.stage1_q*/D u_rx_*.u_fifo.u_reset_sync.stage1_q*/D}
  "marker into the word domains" {u_rx_*.u_fifo.u_marker_sync.stage1_q*/D}
}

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

foreach {name patterns} $crossings {
  set pins [get_pins $patterns]
  if {[llength $pins] == 0} {
    puts "FAIL $name: no synchronizer input matches $patterns"
    incr failures
    continue
  }
  foreach {kind corner check} {min fast hold max slow setup} {
    set paths [find_timing_paths -to $pins -path_delay $kind -corner $corner -group_path_count 1000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    judge "$check $corner, $name ([llength $pins] pins, [llength $paths] paths)" $worst
    report_checks -to $pins -path_delay $kind -corner $corner -group_path_count 3 -digits 1 \
      > $report_dir/capture_${check}_[string map {" " _} $name].rpt
  }
}

# The whole mode
judge "hold fast, every path" [worst_slack -min -corner fast]
judge "setup slow, every path" [worst_slack -max -corner slow]
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 1 > $report_dir/capture_hold_fast_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1 > $report_dir/capture_setup_slow_ends.rpt

if {$failures > 0} {
  puts "check_capture: $failures checks failed"
  exit 1
}
puts "check_capture: capture mode meets setup and hold"
