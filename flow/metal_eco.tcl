# Metal-only ECO of release 1.2 on the final layout of release 1.1: the patch of flow/spare_patch.py
# is built from 1.1's spare cells. Every cell of 1.1, its place and the fill stay; only connections
# and wires change.
#
#   1. Each cell of the patch takes the free spare of its master nearest the cells that it connects
#      (a register takes a spare SDFHx1, the scan twin of its DFFHQNx1). The spare's inputs leave
#      their tie net and take the patch's nets; a signal that 1.1 carries on several nets (a buffer
#      tree) is taken from the copy nearest the spare.
#   2. The changed endpoints are reconnected. A changed pin keeps the hold buffers in front of it:
#      the first buffer's input takes the new net.
#   3. A spare flop that takes a function keeps the clock net that it has when that net clocks a
#      register of its clock, takes that register's scan enable and enters its chain just ahead of it.
#   4. The nets whose connections changed lose their wires and are routed again, incrementally.
# Logic of 1.1 that no longer drives anything stays in place, as a metal-only change leaves it.
# Inputs from the environment: METAL_ECO_PATCH (the patch), METAL_ECO_FINAL (the folder of results).

source [file join [file dirname [info script]] common.tcl]

set patch_file $::env(METAL_ECO_PATCH)
set final_dir $::env(METAL_ECO_FINAL)
set eco_dir [file dirname $patch_file]
file mkdir $final_dir

load_stage $build/final/${design_top}.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $patch_file

set report [open $eco_dir/metal_eco.rpt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts "metal_eco: $text"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "metal_eco: no instance $name in release 1.1's layout"
  }
  return [dict get $::inst_by_name $name]
}

proc is_buffer {master} {
  return [expr {[is_repeater $master] && [regexp {^(BUF|HB)} [$master getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare cells by master, tie cells aside. A register takes the scan twin of its flop. A gate may
# also take a spare of another master that gives its function with inputs joined: each entry is a
# spare master and, for each of its input pins, the pin of the patch's gate that it takes. A
# substitute counts this far (um) beyond its distance, so that a spare of the gate's own master wins
# when it is about as near.
set spare_master_of_register [dict create DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R]
set spare_substitutes [dict create \
  INVx1_ASAP7_75t_R {
    {INVx1_ASAP7_75t_R {A A}} {INVx2_ASAP7_75t_R {A A}} {NAND2x1_ASAP7_75t_R {A A B A}}
    {NOR2x1_ASAP7_75t_R {A A B A}}} \
  INVx2_ASAP7_75t_R {
    {INVx2_ASAP7_75t_R {A A}} {INVx1_ASAP7_75t_R {A A}} {NAND2x1_ASAP7_75t_R {A A B A}}
    {NOR2x1_ASAP7_75t_R {A A B A}}} \
  BUFx2_ASAP7_75t_R {{BUFx2_ASAP7_75t_R {A A}} {BUFx4_ASAP7_75t_R {A A}}} \
  BUFx4_ASAP7_75t_R {{BUFx4_ASAP7_75t_R {A A}} {BUFx2_ASAP7_75t_R {A A}}} \
  NAND2x1_ASAP7_75t_R {{NAND2x1_ASAP7_75t_R {A A B B}} {OAI21x1_ASAP7_75t_R {A1 A A2 A B B}}} \
  NOR2x1_ASAP7_75t_R {
    {NOR2x1_ASAP7_75t_R {A A B B}} {AOI21x1_ASAP7_75t_R {A1 A A2 A B B}}
    {AOI22x1_ASAP7_75t_R {A1 A A2 A B1 B B2 B}}} \
  AOI21x1_ASAP7_75t_R {
    {AOI21x1_ASAP7_75t_R {A1 A1 A2 A2 B B}} {AOI22x1_ASAP7_75t_R {A1 A1 A2 A2 B1 B B2 B}}}]
set substitute_penalty [dbu 5.0]

set free_spares [dict create]
set spare_ties [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    dict set spare_ties $name $inst
    continue
  }
  dict lappend free_spares $master $inst
}
set spare_total 0
foreach master [lsort [dict keys $free_spares]] {
  incr spare_total [llength [dict get $free_spares $master]]
}
note "spare cells of release 1.1: $spare_total, and [dict size $spare_ties] tie cells"

# Incremental routing session, opened before the edits
global_route -start_incremental

set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# Nets of the patch
set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block "metal_eco_net_[string map {[ _ ] _} $name]"]
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

# Location of a net reference's driver in 1.1, for choosing spares and copies
proc reference_location {ref} {
  set kind [lindex [split $ref :] 0]
  set rest [string range $ref [expr {[string length $kind] + 1}] end]
  if {$kind eq "pin"} {
    set colon [string last : $rest]
    return [centre [find_inst [string range $rest 0 [expr {$colon - 1}]]]]
  }
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $rest]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# The net of a reference; of several copies, the one nearest the point
proc resolve {ref point} {
  if {[string first | $ref] >= 0} {
    set best ""
    set best_cost 0
    foreach single [split $ref |] {
      set location [reference_location $single]
      if {$location eq "" || $point eq ""} {
        set cost 0
      } else {
        set cost [expr {abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}]
      }
      # Hold buffers are taken last, so that their delay stays on the path that they serve
      if {[string match "pin:hold*" $single]} {
        set cost [expr {$cost + 1000000000}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $single
        set best_cost $cost
      }
    }
    return [resolve $best $point]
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
      set net [[$inst findITerm [string range $rest [expr {$colon + 1}] end]] getNet]
      if {$net eq "NULL"} {
        error "metal_eco: $ref has no net"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $rest]
      if {$bterm eq "NULL"} {
        error "metal_eco: no port $rest"
      }
      set net [$bterm getNet]
      # An input port's buffer drives every load of the port
      foreach iterm [$net getITerms] {
        if {[is_buffer [[$iterm getInst] getMaster]] && [$iterm isInputSignal]} {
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
      if {$rest ne "0"} {
        error "metal_eco: the spares have no tie-high cell for $ref"
      }
      return [nearest_tie_net $point]
    }
  }
  error "metal_eco: unread reference $ref"
}

proc nearest_tie_net {point} {
  set best ""
  set best_cost 0
  foreach {name tie} $::spare_ties {
    lassign [centre $tie] x y
    set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tie
      set best_cost $cost
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "metal_eco: tie cell [$best getName] drives no net"
}

# 1. Spares for the patch's cells
# Each cell's target: the median of the 1.1 drivers and endpoints that it connects, then of its
# neighbours in the patch, a few passes
set cells {}
set master_of [dict create]
set kind_of [dict create]
foreach entry $patch_cells {
  lassign $entry name master kind
  lappend cells $name
  dict set master_of $name $master
  dict set kind_of $name $kind
}
set pins_of [dict create]
foreach entry $patch_pins {
  lassign $entry name pin ref
  dict lappend pins_of $name [list $pin $ref]
}
set loads_of_net [dict create]
set driver_of_net [dict create]
foreach name $cells {
  foreach pair [dict get $pins_of $name] {
    lassign $pair pin ref
    if {[string match new:* $ref]} {
      set net [string range $ref 4 end]
      if {$pin in {Y QN GCLK}} {
        dict set driver_of_net $net $name
      } else {
        dict lappend loads_of_net $net $name
      }
    }
  }
}
set endpoint_point [dict create]
foreach entry $patch_endpoints {
  lassign $entry name pin ref
  if {$name eq "port"} {
    set location [reference_location "port:$pin"]
  } else {
    set location [centre [find_inst $name]]
  }
  dict lappend endpoint_point [string range $ref 4 end] $location
}
proc fixed_points {name} {
  set points {}
  foreach pair [dict get $::pins_of $name] {
    lassign $pair pin ref
    if {[string match new:* $ref]} {
      set net [string range $ref 4 end]
      # The endpoint that a cell drives counts twice: the driving side carries the load
      if {[dict exists $::endpoint_point $net]} {
        lappend points {*}[dict get $::endpoint_point $net] {*}[dict get $::endpoint_point $net]
      }
      continue
    }
    set best ""
    foreach single [split $ref |] {
      set location [reference_location $single]
      if {$location ne ""} {
        set best $location
        break
      }
    }
    if {$best ne ""} {
      lappend points $best
    }
  }
  return $points
}
set target [dict create]
foreach name $cells {
  dict set target $name [fixed_points $name]
}
# Coordinate-wise median, so that one far connection (an asynchronous input from the far edge, say)
# does not pull a cell away from the rest
proc median {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set middle [expr {[llength $points] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}
set place [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach name $cells {
    set points [dict get $target $name]
    foreach pair [dict get $pins_of $name] {
      lassign $pair pin ref
      if {![string match new:* $ref]} {
        continue
      }
      set net [string range $ref 4 end]
      set others {}
      if {[dict exists $driver_of_net $net]} {
        lappend others [dict get $driver_of_net $net]
      }
      if {[dict exists $loads_of_net $net]} {
        lappend others {*}[dict get $loads_of_net $net]
      }
      foreach other $others {
        if {$other ne $name && [dict exists $place $other]} {
          lappend points [dict get $place $other]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set place $name [median $points]
    }
  }
}

set spare_of [dict create]
set pin_map_of [dict create]
set used_by_master [dict create]
foreach name $cells {
  set master [dict get $master_of $name]
  if {[dict get $kind_of $name] eq "register"} {
    if {![dict exists $spare_master_of_register $master]} {
      error "metal_eco: register $name is a $master, which no spare flop stands for"
    }
    set master [dict get $spare_master_of_register $master]
  } elseif {[dict get $kind_of $name] ne "logic"} {
    error "metal_eco: $name is a [dict get $kind_of $name] ($master), which no spare stands for"
  }
  if {![dict exists $place $name]} {
    error "metal_eco: $name connects nothing of release 1.1"
  }
  if {[dict exists $spare_substitutes $master]} {
    set candidates [dict get $spare_substitutes $master]
  } else {
    set candidates [list [list $master {}]]
  }
  lassign [dict get $place $name] x y
  set best ""
  set best_cost 0
  set best_map {}
  foreach candidate $candidates {
    lassign $candidate spare_master pin_map
    if {![dict exists $free_spares $spare_master]} {
      continue
    }
    set penalty [expr {$spare_master eq $master ? 0 : $substitute_penalty}]
    foreach spare [dict get $free_spares $spare_master] {
      lassign [centre $spare] sx sy
      set cost [expr {abs($sx - $x) + abs($sy - $y) + $penalty}]
      if {$best eq "" || $cost < $best_cost} {
        set best $spare
        set best_cost $cost
        set best_map $pin_map
      }
    }
  }
  if {$best eq ""} {
    error "metal_eco: no free spare is left for $name ($master)"
  }
  dict set pin_map_of $name $best_map
  set master [[$best getMaster] getName]
  set remaining {}
  foreach spare [dict get $free_spares $master] {
    if {$spare ne $best} {
      lappend remaining $spare
    }
  }
  dict set free_spares $master $remaining
  dict set spare_of $name $best
  dict set inst_by_name $name $best
  dict incr used_by_master $master
  note "cell $name ($master) on [$best getName] at [um [lindex [centre $best] 0]] [um [lindex [centre $best] 1]], [format %.1f [um $best_cost]] um from its target"
}

# The spares leave their tie nets and take the patch's nets
foreach name $cells {
  set spare [dict get $spare_of $name]
  $spare setDoNotTouch 0
  set point [centre $spare]
  set ref_of_pin [dict create]
  foreach pair [dict get $pins_of $name] {
    lassign $pair pin ref
    dict set ref_of_pin $pin $ref
  }
  # The spare's pins and the references that they take
  set connections {}
  set pin_map [dict get $pin_map_of $name]
  if {[llength $pin_map] == 0} {
    set connections [dict get $pins_of $name]
  } else {
    foreach {spare_pin patch_pin} $pin_map {
      lappend connections [list $spare_pin [dict get $ref_of_pin $patch_pin]]
    }
    foreach pair [dict get $pins_of $name] {
      lassign $pair pin ref
      if {$pin in {Y QN GCLK}} {
        lappend connections [list $pin $ref]
      }
    }
  }
  foreach pair $connections {
    lassign $pair pin ref
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal_eco: [$spare getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
    }
    set net [resolve $ref $point]
    $iterm connect $net
    touch $net
  }
}

# 2. Changed endpoints
foreach entry $patch_endpoints {
  lassign $entry name pin ref
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    set target_iterm ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set target_iterm [[$iterm getInst] findITerm A]
      }
    }
    if {$target_iterm eq ""} {
      error "metal_eco: no buffer drives port $pin"
    }
  } else {
    set target_iterm [[find_inst $name] findITerm $pin]
  }
  while {1} {
    set old_net [$target_iterm getNet]
    set driver [net_driver $old_net]
    if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]] && [llength [$old_net getITerms]] == 2
        && [$old_net getBTerms] eq "" && ![dict exists $touched_nets [$old_net getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set target_iterm $iterm
        }
      }
      continue
    }
    break
  }
  set old_net [$target_iterm getNet]
  set net [resolve $ref [centre [$target_iterm getInst]]]
  $target_iterm disconnect
  $target_iterm connect $net
  touch $old_net
  touch $net
  note "endpoint $name/$pin: [[$target_iterm getInst] getName]/[[$target_iterm getMTerm] getName] from [$old_net getName] to [$net getName]"
}

# 3. Clock and scan of spare flops that take a function
proc nearest_of {inst names} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach name $names {
    set other [find_inst $name]
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set chain_changes 0
foreach entry $patch_clocks {
  lassign $entry name kind value
  set spare [dict get $spare_of $name]
  if {$kind ne "peers"} {
    error "metal_eco: register $name is clocked by a new clock gate, which no spare stands for"
  }
  set clock_nets [dict create]
  foreach peer $value {
    dict set clock_nets [[[find_inst $peer] findITerm CLK] getNet] 1
  }
  set clock_pin [$spare findITerm CLK]
  set peer [nearest_of $spare $value]
  if {![dict exists $clock_nets [$clock_pin getNet]]} {
    set clock_net [[$peer findITerm CLK] getNet]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    touch $clock_net
    note "register $name: clock moved to [$clock_net getName], the leaf net of [$peer getName]"
  }
  # Scan: the enable of the nearest scan flop of the same clock, and the chain just ahead of it
  set scan_peer ""
  set scan_distance 0
  lassign [centre $spare] x y
  foreach candidate $value {
    set other [find_inst $candidate]
    if {[$other findITerm SI] eq "NULL" || [[$other findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$scan_peer eq "" || $distance < $scan_distance} {
      set scan_peer $other
      set scan_distance $distance
    }
  }
  if {$scan_peer eq ""} {
    error "metal_eco: no scan flop of the clock of $name"
  }
  set se [$spare findITerm SE]
  set si [$spare findITerm SI]
  set peer_si [$scan_peer findITerm SI]
  set si_net [$peer_si getNet]
  $se disconnect
  $se connect [[$scan_peer findITerm SE] getNet]
  $si disconnect
  $si connect $si_net
  $peer_si disconnect
  $peer_si connect [[$spare findITerm QN] getNet]
  touch [[$scan_peer findITerm SE] getNet]
  touch $si_net
  incr chain_changes
  note "register $name: scan enable [[$se getNet] getName], chain ahead of [$scan_peer getName]"
}

# Spares in use keep dont_touch, as the unused ones do
foreach name $cells {
  [dict get $spare_of $name] setDoNotTouch 1
}
foreach {name tie} $spare_ties {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

set used_text {}
foreach master [lsort [dict keys $used_by_master]] {
  lappend used_text "$master [dict get $used_by_master $master]"
}
note "spares used: [llength $cells] ([join $used_text {, }])"
note "spare flops entered into scan chains: $chain_changes"

# 4. Routing of the changed nets
foreach {name net} $touched_nets {
  if {[$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets rerouted: [dict size $touched_nets]"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top -verbose 0

# Database and DEF before any extraction, which would drop the router's patches
save_stage $eco_dir/10_metal_eco.odb
save_stage $final_dir/${design_top}.odb $final_dir/${design_top}.def
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $final_dir/${design_top}.v

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
timing_summary $final_dir/timing.rpt
close $report
