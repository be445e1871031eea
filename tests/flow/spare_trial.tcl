# Trial of the spare cells on a copy of a routed, filled database: insertion, legality, and the route
# of the tie nets alone. Reads SPARE_START (default: the final database), writes into SPARE_OUT
# (default: $build/spare_trial); SPARE_ROUTE=0 leaves the route out.

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow spare_cells.tcl]

set start_db [expr {[info exists ::env(SPARE_START)] ? $::env(SPARE_START) : "$build/final/${design_top}.odb"}]
set out_dir [expr {[info exists ::env(SPARE_OUT)] ? $::env(SPARE_OUT) : "$build/spare_trial"}]
set route [expr {[info exists ::env(SPARE_ROUTE)] ? $::env(SPARE_ROUTE) : 1}]
file mkdir $out_dir

proc stopwatch {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "spare_trial: %s took %.1f s" $label $seconds]
  lappend ::timings [list $label $seconds]
}

stopwatch load {
  load_stage $start_db
}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$route} {
  stopwatch open_incremental {
    global_route -start_incremental
  }
}
stopwatch insert {
  set spare_count [insert_spare_cells $out_dir/spare_cells.rpt]
}
puts "spare_trial: $spare_count spare cells"
stopwatch check_placement {
  check_placement -report_file_name $out_dir/check_placement.rpt
}

if {$route} {
  stopwatch global_route {
    global_route -end_incremental
  }
  set tie_nets {}
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      lappend tie_nets [$net getName]
    }
  }
  stopwatch detailed_route {
    detailed_route -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top \
      -first_nets $tie_nets -output_drc $out_dir/drc.rpt
  }
  stopwatch check_wiring {
    set wiring [check_wiring]
  }
  puts "spare_trial: check_wiring $wiring faults"
  set unrouted 0
  foreach name $tie_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "spare_trial: [llength $tie_nets] tie nets, $unrouted without wire"
}

# Register clock pins that no clock reaches, which the spare flops would add with tied clocks
check_setup -no_clock -unconstrained_endpoints

# Slack by clock on extracted wires, as flow/finish.tcl reports it for the final layout
if {$route} {
  stopwatch timing {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    extract_parasitics -for_timing
    timing_summary $out_dir/timing.rpt
  }
}

stopwatch save {
  save_stage $out_dir/${design_top}.odb $out_dir/${design_top}.def
}
set log [open $out_dir/timings.txt w]
foreach timing $::timings {
  puts $log [format "%-18s %8.1f" {*}$timing]
}
close $log
