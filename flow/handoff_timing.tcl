# Timing reports of the final layout for one mode at one corner, with that corner alone loaded and
# the hand-off SPEF read for it: summary by clock and by path group, the worst paths, and the slack
# at each port, which flow/handoff_ports.py sets against the budgets

source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF)
set handoff_data $::env(HANDOFF_DATA)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set constraints [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC) capture $::env(CAPTURE_SDC)]
set libraries [dict create \
  ss [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] \
  tt [concat $::env(TYPICAL_LIBS) $::env(MACRO_TYPICAL_LIBS)] \
  ff [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)]]
if {![dict exists $constraints $mode] || ![dict exists $libraries $corner]} {
  puts "handoff_timing: unknown mode '$mode' or corner '$corner'"
  exit 1
}
set sdc [dict get $constraints $mode]
set name ${mode}_$corner
set report_dir $handoff/reports/timing/$name
set data_dir $handoff_data/timing/$name
file mkdir $report_dir $data_dir

define_corners $corner
foreach lib [dict get $libraries $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_FINAL)/${design_top}.odb
set spef $handoff/${design_top}.spef
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $sdc

# Header of every report: the commit and the layout, from the source file that make handoff writes
set source [open $handoff_data/source.txt]
set source_lines [split [string trim [read $source]] "\n"]
close $source
proc header {out title} {
  puts $out "# $::design_top $title, mode $::mode, corner [string toupper $::corner]"
  foreach line $::source_lines {
    puts $out "# $line"
  }
  puts $out "# constraints $::sdc, parasitics $::spef, written by flow/handoff_timing.tcl"
  puts $out "# times in ps, OCV derates of the constraints applied"
  puts $out ""
}

# Worst slack, total negative slack and failing endpoints of each path group
proc group_figures {group kind} {
  set worst ""
  with_output_to_variable text {report_checks -path_delay $kind -path_group $group -format slack_only}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(.+?)\s+(-?[0-9.]+)\s*$} $line -> found slack] && $found eq $group} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return [list none 0.0 0]
  }
  set total 0.0
  set failing 0
  if {$worst < 0} {
    with_output_to_variable text {report_checks -path_delay $kind -path_group $group -slack_max 0 \
      -group_path_count 1000000 -format end -digits 2}
    foreach line [split $text "\n"] {
      if {[regexp {(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  return [list [format %.1f $worst] [format %.1f $total] $failing]
}

# Summary
timing_summary $data_dir/clocks.txt
set out [open $report_dir/summary.rpt w]
header $out "timing summary"
puts $out "By clock: register data pins and output ports captured by each clock"
set text [open $data_dir/clocks.txt]
puts -nonewline $out [read $text]
close $text
puts $out ""
puts $out "By path group"
set format "%-14s %10s %12s %8s %10s %12s %8s"
puts $out [format $format group setup_wns setup_tns failing hold_wns hold_tns failing]
foreach group [sta::path_group_names] {
  puts $out [format $format [string map {" " _} $group] {*}[group_figures $group max] {*}[group_figures $group min]]
}
puts $out ""
puts $out "Worst endpoint of each path group"
close $out
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report_dir/summary.rpt
report_checks -path_delay min -group_path_count 1 -format end -digits 1 >> $report_dir/summary.rpt

# Worst paths of each path group
set out [open $report_dir/paths.rpt w]
header $out "worst paths, five of each path group"
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_dir/paths.rpt

# Ports: slack of each, and the constraints as the timer holds them
set out [open $data_dir/ports.tsv w]
puts $out "port\tdirection\tsetup_slack\thold_slack"
set ports {}
foreach object [concat [all_inputs] [all_outputs]] {
  dict set ports [get_name $object] $object
}
foreach port [lsort -dictionary [dict keys $ports]] {
  set object [dict get $ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output}} {
    continue
  }
  puts $out "$port\t$direction\t[get_property $object slack_max]\t[get_property $object slack_min]"
}
close $out
write_sdc -digits 3 $data_dir/effective.sdc
puts "handoff_timing: $name written to $report_dir"
