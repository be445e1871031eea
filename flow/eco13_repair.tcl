# Timing repair of release 1.3's ECO with its own cells: every cell of release 1.2 is dont_touch and
# locked, so the repair sizes and buffers the new logic alone. Setup and hold in the functional mode,
# then hold in scan capture and shift, as flow/functional_eco.tcl repairs release 1.1's ECO.
# Inputs from the environment: ECO13 (the folder of flow/eco13.tcl's database and cell list).

source [file join [file dirname [info script]] common.tcl]

set eco_dir $::env(ECO13)
load_stage $eco_dir/11_eco.odb
set block [ord::get_db_block]

set list [open $eco_dir/base_cells.txt]
set base_names [split [string trim [read $list]] "\n"]
close $list
set base_insts [dict create]
foreach name $base_names {
  dict set base_insts $name 1
}
# Cells of 1.2 are dont_touch and locked in place, so that the repair's legalization moves none
set held 0
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
puts "eco13_repair: $held cells of release 1.2 held, [expr {[llength [$block getInsts]] - $held}] others"

# The functional mode's scenes are the session's corners; the scan modes get scenes of their own
# once the functional repair is done
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
timing_summary $eco_dir/timing_before_repair.rpt

proc mode_slacks {file} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %10s %10s" mode corner setup_ps hold_ps]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set mode [expr {[string match *_* $name] ? [lindex [split $name _] 0] : "func"}]
    set corner [lindex [split $name _] end]
    puts $out [format "%-8s %-6s %10.1f %10.1f" $mode $corner [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  close $out
}

# The margin (ps) stands for the sign-off's pessimism over the flow's timing, as in release 1.1's ECO
set eco13_setup_margin 20

# Slew: the sign-off read 320.3 ps on two new pins (eco13_303/A, eco13_304/A2, behind the isolation
# buffer eco13_isolation_11) where the flow read them under the library's 320 ps limit, so the
# repair works to 90% of that limit. Only nets that the ECO touches may take buffers: a net of 1.2
# (driven by a cell of 1.2 or by a port) with no new load is dont_touch for the repair, as the cells
# of 1.2 are. A net of 1.2 with new loads stays free, since hold repair buffers the new registers'
# inputs there (holding those too left hold at -14.8 ps at the fast corner in a trial). The nets are
# held for the setup and slew passes only (below).
set eco13_max_transition 288
set_max_transition $eco13_max_transition [current_design]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driven_by_base [expr {[llength [$net getBTerms]] > 0}]
  set new_load 0
  foreach iterm [$net getITerms] {
    set of_base [dict exists $base_insts [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal] && $of_base} {
      set driven_by_base 1
    } elseif {[$iterm isInputSignal] && !$of_base} {
      set new_load 1
    }
  }
  if {$driven_by_base && !$new_load} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco13_repair: [llength $held_nets] nets of release 1.2 without new loads held; the ECO's nets repaired to $eco13_max_transition ps of slew"

# Cell area counts for little in the ECO: the new logic is 0.1% of the cells, and the core has room.
# At the default price of area (1.2% for 1% of the period) the first trial's repair sized 25 cells,
# added no buffer and stopped 32 ps short (RSZ-9933: further steps gained less than they cost).
set_opt_config -area_per_period 20
# repair_timing chooses its steps by the size of the miss: from -139 ps the trial's first pass only
# sized cells and swapped pins (-32 ps), and a pass from there added buffers (+7 ps), so the
# functional repair runs twice
set route_args [list -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top]
# Setup and slew first, with the untouched nets of 1.2 held; then hold with them free, since hold
# repair buffers paths that end at registers of 1.2 (with those nets held as well, hold ended at
# -3.1 ps at the fast corner in a trial)
foreach pass {1 2} {
  repair_routed_timing -rounds $eco_rounds -setup_margin $eco13_setup_margin -hold_margin 0 -skip_hold \
    -route_args $route_args
  extract_parasitics -for_timing
  timing_summary $eco_dir/timing_repaired_$pass.rpt
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
repair_routed_timing -rounds $eco_rounds -setup_margin $eco13_setup_margin -hold_margin 0 -skip_design \
  -route_args $route_args
extract_parasitics -for_timing
timing_summary $eco_dir/timing_repaired_3.rpt
file copy -force $eco_dir/timing_repaired_3.rpt $eco_dir/timing_repaired.rpt

# Hold in scan capture and shift, with the functional mode held too: new registers sit in the chains
# and on the capture paths
read_sdc -mode capture $::env(CAPTURE_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set corner_libs [dict create slow [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] fast [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)]]
foreach mode {capture shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
}
extract_parasitics -for_timing
mode_slacks $eco_dir/slack_before_scan_repair.rpt
repair_routed_timing -rounds $capture_eco_rounds -setup_margin 0 -hold_margin $capture_hold_margin -skip_design \
  -route_args $route_args
extract_parasitics -for_timing
mode_slacks $eco_dir/slack_repaired.rpt

# Cells of 1.2 are free again, but for the spares, which stay dont_touch as flow/spare_cells.tcl sets them
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    $inst setDoNotTouch [string match spare_* [$inst getName]]
  } elseif {![string match eco13_* [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
set out [open $eco_dir/repair.rpt w]
puts $out "cells of 1.2 held: $held"
puts $out "cells whose name is not eco13_* that are not of 1.2 (new registers and the repair's buffers): [llength $added]"
foreach line [lsort $added] {
  puts $out "  $line"
}
close $out

save_stage $eco_dir/12_repaired.odb
