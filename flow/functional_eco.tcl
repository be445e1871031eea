# Functional ECO on the routed layout of the base release: the patch of flow/netlist_patch.py is put
# into the base's final database without moving or resizing any cell of the base.
#
#   1. The base's fill comes out, so that its sites are free; flow/functional_finish.tcl fills again.
#   2. New cells and nets as the patch lists them; the changed endpoints are reconnected. A changed
#      pin keeps the hold buffers in front of it: the first buffer's input takes the new net. Base
#      gates that then drive nothing are removed.
#   3. New cells go to the free sites nearest the cells that they connect, every base cell locked.
#   4. A new register becomes its scan twin, is clocked from the leaf net of the nearest register of
#      its clock, takes that register's scan enable, and enters the chain just ahead of it.
#   5. Spare cells (flow/spare_cells.tcl) go into free sites of the logic regions.
#   6. The changed nets are routed again; timing is repaired with every base cell held.
# Inputs from the environment: BASE_BUILD (the base's build folder), ECO_PATCH (the patch's Tcl).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set base_build $::env(BASE_BUILD)
set patch_file $::env(ECO_PATCH)
set eco_dir $build/eco
file mkdir $eco_dir

load_stage $base_build/final/${design_top}.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $patch_file

set report [open $eco_dir/functional_eco.rpt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts "functional_eco: $text"
}

# Names of the base, unescaped as the patch writes them
proc plain {name} {
  return [string map {\\ ""} $name]
}
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "functional_eco: no instance $name in the base"
  }
  return [dict get $::inst_by_name $name]
}
proc db_name {name} {
  # Bus brackets inside a flat name are escaped in the database, as synthesis escaped them
  return [string map {[ \\[ ] \\]} $name]
}

# A repeater that does not invert: the kit's buffers and hold buffers
proc is_buffer {master} {
  return [expr {[is_repeater $master] && [regexp {^(BUF|HB)} [$master getName]]}]
}

set base_insts [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] 1
}

# 1. Fill out
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
note "fill cells taken out: $removed_fill"

# Incremental routing session: opened before the edits
global_route -start_incremental

# 2. Cells and nets
set new_insts {}
set new_nets [dict create]
set touched_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block "eco11_net_$name"]
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

set tie_index 0
set copy_choices {}
proc resolve {ref near_inst} {
  if {[string first | $ref] >= 0} {
    foreach single [split $ref |] {
      set net [resolve $single $near_inst]
      if {![$net isDoNotTouch]} {
        return $net
      }
    }
    error "functional_eco: every copy of $ref is dont_touch"
  }
  set kind [lindex [split $ref :] 0]
  set rest [string range $ref [expr {[string length $kind] + 1}] end]
  switch $kind {
    new {
      return [new_net $rest]
    }
    pin {
      set colon [string last : $rest]
      set inst [find_inst [string range $rest 0 [expr {$colon - 1}]]]
      set iterm [$inst findITerm [string range $rest [expr {$colon + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco11_net_open_[llength $::new_insts]_[dict size $::new_nets]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $rest]
      if {$bterm eq "NULL"} {
        error "functional_eco: no port $rest"
      }
      set net [$bterm getNet]
      # An input port's buffer drives every load of the port
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[is_buffer $master] && [$iterm isInputSignal]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal]} {
              return [$out getNet]
            }
          }
        }
      }
      return $net
    }
    const {
      set master [$::db findMaster [expr {$rest eq "1" ? $::tie_high_master : $::tie_low_master}]]
      set tie [odb::dbInst_create $::block $master "eco11_tie_$::tie_index"]
      set net [odb::dbNet_create $::block "eco11_tie_net_$::tie_index"]
      incr ::tie_index
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ::new_insts $tie
      return $net
    }
  }
  error "functional_eco: unread reference $ref"
}

set tie_low_master TIELOx1_ASAP7_75t_R
set tie_high_master TIEHIx1_ASAP7_75t_R
set added_registers {}
foreach entry $patch_cells {
  lassign $entry name master kind
  if {$kind eq "register" && [dict exists $scan_master_map $master]} {
    set master [dict get $scan_master_map $master]
  }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "functional_eco: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object [db_name $name]]
  if {$inst eq "NULL"} {
    error "functional_eco: $name could not be made"
  }
  dict set inst_by_name $name $inst
  lappend new_insts $inst
  if {$kind in {register gate}} {
    lappend added_registers $inst
  }
}
foreach entry $patch_pins {
  lassign $entry name pin ref
  set inst [find_inst $name]
  set net [resolve $ref $inst]
  [$inst findITerm $pin] connect $net
  dict set touched_nets [$net getName] $net
  if {[string first | $ref] >= 0} {
    lappend copy_choices [list [$inst findITerm $pin] [split $ref |]]
  }
}

# Changed endpoints: the new net replaces the old one at the front of any buffer chain ahead of
# the pin that serves that pin alone. Only buffers are passed (is_buffer): an inverter ahead of the
# pin is logic of the old function, and taking its input would invert the new one.
set old_drivers {}
foreach entry $patch_endpoints {
  lassign $entry name pin ref
  set net [resolve $ref ""]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    set target_net [$bterm getNet]
    set target ""
    foreach iterm [$target_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set target [[$iterm getInst] findITerm A]
      }
    }
  } else {
    set target [[find_inst $name] findITerm $pin]
  }
  while {1} {
    set old_net [$target getNet]
    set driver [net_driver $old_net]
    if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]] && [llength [$old_net getITerms]] == 2
        && [$old_net getBTerms] eq "" && ![dict exists $touched_nets [$old_net getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set target $iterm
        }
      }
      continue
    }
    break
  }
  set old_net [$target getNet]
  $target disconnect
  $target connect $net
  if {[string first | $ref] >= 0} {
    lappend copy_choices [list $target [split $ref |]]
  }
  lappend old_drivers $old_net
  dict set touched_nets [$net getName] $net
  dict set touched_nets [$old_net getName] $old_net
  note "endpoint $name/$pin: [[$target getInst] getName]/[[$target getMTerm] getName] from [$old_net getName] to [$net getName]"
}

# Logic that no longer drives anything is removed; registers, macros and clock cells stay
set removed_logic {}
set work {}
foreach net $old_drivers {
  lappend work [$net getName]
}
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs_loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $driver} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          incr outputs_loaded
        }
      }
    }
  }
  if {$outputs_loaded > 0} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed_logic "[$inst getName] [$master getName]"
  dict unset inst_by_name [plain [$inst getName]]
  odb::dbInst_destroy $inst
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
note "base cells removed as dead logic: [llength $removed_logic]"
foreach line $removed_logic {
  note "  removed $line"
}

# 3. Placement: each new cell at the mean of what it connects, then legalized with the base locked
proc mean_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set location [mean_location $inst]
    if {$location ne ""} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
}
# A signal that the base carries on several nets (a buffer tree) is taken from the copy nearest
# each new pin, so that no base driver gets every new load; hold buffers are taken last
proc reference_location {ref} {
  set kind [lindex [split $ref :] 0]
  set rest [string range $ref [expr {[string length $kind] + 1}] end]
  if {$kind eq "pin"} {
    set colon [string last : $rest]
    return [[find_inst [string range $rest 0 [expr {$colon - 1}]]] getLocation]
  }
  set net [resolve $ref ""]
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [[$driver getInst] getLocation]
  }
  return ""
}
set reconnected 0
foreach choice $copy_choices {
  lassign $choice iterm refs
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_cost 0
  foreach ref $refs {
    if {[catch {reference_location $ref} location]} {
      continue
    }
    if {$location eq ""} {
      continue
    }
    if {[[resolve $ref ""] isDoNotTouch]} {
      continue
    }
    lassign $location rx ry
    set cost [expr {abs($rx - $x) + abs($ry - $y)}]
    if {[string match "pin:hold*" $ref]} {
      set cost [expr {$cost + 1000000000}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $ref
      set best_cost $cost
    }
  }
  set net [resolve $best ""]
  if {$net ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $net
    dict set touched_nets [$net getName] $net
    incr reconnected
  }
}
note "pins moved to a nearer copy of their signal: $reconnected of [llength $copy_choices]"

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && [$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  note "placed [$inst getName] [[$inst getMaster] getName] at [um $x] [um $y]"
}

# 4. Scan and clock of new registers and gates
proc nearest {inst names} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach name $names {
    set other [find_inst $name]
    if {$other eq $inst} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set chain_changes {}
foreach entry $patch_clocks {
  lassign $entry name kind value
  set inst [find_inst $name]
  if {$kind eq "new"} {
    set clock_net [resolve $value $inst]
    set peer ""
  } else {
    set peer [nearest $inst $value]
    set clock_net [[$peer findITerm CLK] getNet]
  }
  [$inst findITerm CLK] connect $clock_net
  dict set touched_nets [$clock_net getName] $clock_net
  set se [$inst findITerm SE]
  if {$se eq "NULL"} {
    note "clock of $name from [$clock_net getName]"
    continue
  }
  # Scan enable and chain position: the nearest scan flop of the same clock, else of any clock
  set scan_peer $peer
  if {$scan_peer eq "" || [$scan_peer findITerm SI] eq "NULL"} {
    error "functional_eco: no scan flop beside $name"
  }
  $se connect [[$scan_peer findITerm SE] getNet]
  set si_net [[$scan_peer findITerm SI] getNet]
  if {[$inst findITerm SI] ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
  }
  [$inst findITerm SI] connect $si_net
  [$scan_peer findITerm SI] disconnect
  [$scan_peer findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set touched_nets [$si_net getName] $si_net
  # The chain: follow scan outputs to the port
  set cursor $inst
  set length 0
  set port ""
  while {$length < 100000} {
    set out [[$cursor findITerm QN] getNet]
    set next ""
    set search [list $out]
    set seen {}
    while {[llength $search] > 0 && $next eq ""} {
      set net [lindex $search 0]
      set search [lrange $search 1 end]
      if {$net in $seen} {
        continue
      }
      lappend seen $net
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $load
          break
        }
        if {[is_repeater [$load getMaster]]} {
          foreach o [$load getITerms] {
            if {[$o isOutputSignal]} {
              lappend search [$o getNet]
            }
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set cursor $next
    incr length
  }
  lappend chain_changes [list $name $port [$scan_peer getName]]
  note "register $name: clock [$clock_net getName], scan enable [[$se getNet] getName], chain to $port ahead of [$scan_peer getName]"
}
foreach change $chain_changes {
  lassign $change name port peer
  puts $report "chain $port +1 ($name)"
}

# 5. Spare cells
set spare_count [insert_spare_cells $eco_dir/spare_cells.rpt]
note "spare cells: $spare_count (report spare_cells.rpt)"
global_connect

# 6. Routing of the changed nets
# Clock nets that gain a sink keep their wires for the incremental route to extend
foreach {name net} $touched_nets {
  if {[$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets rerouted: [dict size $touched_nets]"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top -verbose 0

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
timing_summary $eco_dir/timing_patched.rpt

# Repair with every base cell held: new cells are sized and buffers added. The margin (ps) stands
# for the sign-off's pessimism over the flow's timing, about 8 ps on release 1.0 (36.7 ps in the
# flow, 28.0 ps at sign-off)
set functional_eco_setup_margin 20
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_routed_timing -rounds $eco_rounds -setup_margin $functional_eco_setup_margin -hold_margin 0 \
  -route_args [list -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top]
extract_parasitics -for_timing
timing_summary $eco_dir/timing_repaired.rpt

# Hold in scan capture and shift, as the base's own ECO stage repaired it: the new registers sit in
# the chains and on the capture paths
read_sdc -mode capture $::env(CAPTURE_SDC)
repair_routed_timing -rounds $capture_eco_rounds -setup_margin 0 -hold_margin $capture_hold_margin -skip_design \
  -route_args [list -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top]
extract_parasitics -for_timing
timing_summary $eco_dir/timing_capture.rpt
read_sdc -mode shift $::env(SHIFT_SDC)
repair_routed_timing -rounds $capture_eco_rounds -setup_margin 0 -hold_margin $capture_hold_margin -skip_design \
  -route_args [list -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top]
extract_parasitics -for_timing
timing_summary $eco_dir/timing_shift.rpt
read_sdc -mode func $::env(FUNC_SDC)

foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

close $report
save_stage $eco_dir/9_functional.odb
