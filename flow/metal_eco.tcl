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
set eco_dir $final_dir
file mkdir $final_dir

# Release 1.2's constraints name registers that only the patch adds, so they are read once the
# spares are wired
read_libraries
read_db $build/final/${design_top}.odb
set_wire_values
set_dont_use [layout_dont_use]
set block [ord::get_db_block]
set db [ord::get_db]
source $patch_file

# Slack of release 1.1's nets at the slow corner, with its own constraints and extracted wires, so
# that the patch taps the copies of a signal that have time to spare
set ::clock_tree_built 1
read_sdc $::env(BASE_FUNC_SDC)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set driver_slack [dict create]
foreach entry [concat $patch_pins $patch_endpoints] {
  foreach single [split [lindex $entry 2] |] {
    if {![string match pin:* $single] || [dict exists $driver_slack $single]} {
      continue
    }
    set rest [string range $single 4 end]
    set colon [string last : $rest]
    set pin [get_pins -quiet "[string range $rest 0 [expr {$colon - 1}]]/[string range $rest [expr {$colon + 1}] end]"]
    set slack ""
    if {[llength $pin] == 1} {
      set slack [get_property $pin slack_max]
    }
    dict set driver_slack $single [expr {[string is double -strict $slack] ? $slack : 1000.0}]
  }
}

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

# A net of 1.1 whose new loads lie farther than this (um) from its driver takes them behind a spare
# buffer, of these masters, placed within half that distance of the driver
set isolation_reach [dbu 15.0]
set isolation_buffers {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# A copy of a signal whose driver has less slack than this (ps) counts as farther by the weight
# (database units a ps) when the patch chooses among copies; a net of 1.1 with less slack takes its
# new loads behind a spare buffer wherever one stands within the reach below of its driver
set tap_slack_margin 60.0
set tap_slack_weight [dbu 1.0]
set isolation_slack 40.0
set isolation_buffer_reach [dbu 10.0]

# A net of the ECO whose loads lie farther than this (um) from its driver gets spare buffers along
# the way, about one for each such distance
set repeater_reach [dbu 90.0]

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
      # A copy with little slack costs as if it lay farther: the new load slows all its paths
      if {[dict exists $::driver_slack $single]} {
        set short [expr {$::tap_slack_margin - [dict get $::driver_slack $single]}]
        if {$short > 0} {
          set cost [expr {$cost + int($short * $::tap_slack_weight)}]
        }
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
set candidates_of [dict create]
set used_by_master [dict create]
foreach name $cells {
  set master [dict get $master_of $name]
  if {[dict get $kind_of $name] eq "register"} {
    if {![dict exists $spare_master_of_register $master]} {
      error "metal_eco: register $name is a $master, which no spare flop stands for"
    }
    set master [dict get $spare_master_of_register $master]
    dict set candidates_of $name [list [list $master {}]]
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
  dict set candidates_of $name $candidates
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

# Refinement: the cells move among the spares to shorten the patch's wires. Each net's length is the
# half perimeter of its cells and of the fixed points that it reaches (drivers of 1.1 and changed
# endpoints). A cell moves to the free spare, or swaps with the cell of the spare, that shortens
# its nets most, within the reach below; passes repeat while any move helps. A first choice by
# nearness alone spreads a cone over neighbouring groups, and every hop between groups costs a
# weak spare over 100 ps at the slow corner.
set refine_reach [dbu 60.0]
set timing_weight_margin 30.0
set timing_weight_scale 10.0
set spare_centre [dict create]
foreach master [dict keys $free_spares] {
  foreach spare [dict get $free_spares $master] {
    dict set spare_centre $spare [centre $spare]
  }
}
foreach name $cells {
  set spare [dict get $spare_of $name]
  dict set spare_centre $spare [centre $spare]
}
set cell_nets [dict create]
set net_cells [dict create]
set net_points [dict create]
foreach name $cells {
  set keys {}
  foreach pair [dict get $pins_of $name] {
    lassign $pair pin ref
    if {[string match const:* $ref]} {
      continue
    }
    if {[string match new:* $ref]} {
      set key $ref
      set net [string range $ref 4 end]
      if {![dict exists $net_points $key]} {
        dict set net_points $key {}
        if {[dict exists $endpoint_point $net]} {
          dict set net_points $key [dict get $endpoint_point $net]
        }
      }
    } else {
      set key "fixed:$name:$pin"
      set spare_point [dict get $spare_centre [dict get $spare_of $name]]
      set best ""
      set best_cost 0
      foreach single [split $ref |] {
        set location [reference_location $single]
        if {$location eq ""} {
          continue
        }
        set cost [expr {abs([lindex $location 0] - [lindex $spare_point 0]) + abs([lindex $location 1] - [lindex $spare_point 1])}]
        if {$best eq "" || $cost < $best_cost} {
          set best $location
          set best_cost $cost
        }
      }
      dict set net_points $key [expr {$best eq "" ? {} : [list $best]}]
    }
    if {$key ni $keys} {
      lappend keys $key
      dict lappend net_cells $key $name
    }
  }
  dict set cell_nets $name $keys
}
# Timing weights from a first pass (METAL_ECO_SLACK: each patch cell's worst slack in ps after that
# pass's route), so that the nets of failing and near paths count more in the second
set net_weight [dict create]
if {[info exists ::env(METAL_ECO_SLACK)] && $::env(METAL_ECO_SLACK) ne ""} {
  set cell_slack [dict create]
  set slack_file [open $::env(METAL_ECO_SLACK)]
  foreach line [split [read $slack_file] "\n"] {
    if {[llength $line] == 2} {
      dict set cell_slack {*}$line
    }
  }
  close $slack_file
  foreach key [dict keys $net_cells] {
    set weight 1.0
    foreach cell [dict get $net_cells $key] {
      if {[dict exists $cell_slack $cell]} {
        set short [expr {$timing_weight_margin - [dict get $cell_slack $cell]}]
        set weight [expr {max($weight, 1.0 + max(0.0, $short) / $timing_weight_scale)}]
      }
    }
    dict set net_weight $key $weight
  }
  note "timing weights from $::env(METAL_ECO_SLACK): [dict size $cell_slack] cells"
}
proc net_length {key moved_cell moved_point {other_cell ""} {other_point ""}} {
  set length [net_half_perimeter $key $moved_cell $moved_point $other_cell $other_point]
  if {[dict exists $::net_weight $key]} {
    return [expr {int($length * [dict get $::net_weight $key])}]
  }
  return $length
}
proc net_half_perimeter {key moved_cell moved_point {other_cell ""} {other_point ""}} {
  set points [dict get $::net_points $key]
  foreach cell [dict get $::net_cells $key] {
    if {$cell eq $moved_cell} {
      lappend points $moved_point
    } elseif {$cell eq $other_cell} {
      lappend points $other_point
    } else {
      lappend points [dict get $::spare_centre [dict get $::spare_of $cell]]
    }
  }
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc cell_length {name point {other ""} {other_point ""}} {
  set total 0
  set keys [dict get $::cell_nets $name]
  if {$other ne ""} {
    foreach key [dict get $::cell_nets $other] {
      if {$key ni $keys} {
        lappend keys $key
      }
    }
  }
  foreach key $keys {
    incr total [net_length $key $name $point $other $other_point]
  }
  return $total
}
proc pin_map_for {name master} {
  foreach candidate [dict get $::candidates_of $name] {
    lassign $candidate spare_master pin_map
    if {$spare_master eq $master} {
      return [list 1 $pin_map]
    }
  }
  return [list 0 {}]
}
proc total_length {} {
  set total 0
  foreach key [dict keys $::net_cells] {
    incr total [net_length $key "" {}]
  }
  return $total
}
set length_before [total_length]
set moves 0
for {set pass 0} {$pass < 12} {incr pass} {
  set pass_moves 0
  foreach name $cells {
    set spare [dict get $spare_of $name]
    lassign [dict get $spare_centre $spare] x y
    set current [cell_length $name [list $x $y]]
    set best_gain 0
    set best_move ""
    # Free spares of the cell's function
    foreach candidate [dict get $candidates_of $name] {
      lassign $candidate spare_master pin_map
      if {![dict exists $free_spares $spare_master]} {
        continue
      }
      foreach free [dict get $free_spares $spare_master] {
        set point [dict get $spare_centre $free]
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $refine_reach} {
          continue
        }
        set penalty [expr {$spare_master eq [dict get $master_of $name] ? 0 : $substitute_penalty}]
        set gain [expr {$current - [cell_length $name $point] - $penalty}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_move [list free $free $pin_map]
        }
      }
    }
    # Swaps with cells whose spares each can take
    set my_master [[$spare getMaster] getName]
    foreach other $cells {
      if {$other eq $name} {
        continue
      }
      set other_spare [dict get $spare_of $other]
      set point [dict get $spare_centre $other_spare]
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $refine_reach} {
        continue
      }
      lassign [pin_map_for $name [[$other_spare getMaster] getName]] fits_mine map_mine
      lassign [pin_map_for $other $my_master] fits_other map_other
      if {!$fits_mine || !$fits_other} {
        continue
      }
      set before [cell_length $name [list $x $y] $other $point]
      set after [cell_length $name $point $other [list $x $y]]
      set gain [expr {$before - $after}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best_move [list swap $other $map_mine $map_other]
      }
    }
    if {$best_move eq ""} {
      continue
    }
    if {[lindex $best_move 0] eq "free"} {
      lassign $best_move kind free pin_map
      set free_master [[$free getMaster] getName]
      dict set free_spares $free_master [lsearch -all -inline -not -exact [dict get $free_spares $free_master] $free]
      dict lappend free_spares $my_master $spare
      dict set spare_of $name $free
      dict set pin_map_of $name $pin_map
    } else {
      lassign $best_move kind other map_mine map_other
      set other_spare [dict get $spare_of $other]
      dict set spare_of $name $other_spare
      dict set spare_of $other $spare
      dict set pin_map_of $name $map_mine
      dict set pin_map_of $other $map_other
    }
    incr pass_moves
  }
  incr moves $pass_moves
  if {$pass_moves == 0} {
    break
  }
}
set used_by_master [dict create]
foreach name $cells {
  set spare [dict get $spare_of $name]
  dict set inst_by_name $name $spare
  dict incr used_by_master [[$spare getMaster] getName]
  note "cell $name ([dict get $master_of $name]) on [$spare getName] at [um [lindex [dict get $spare_centre $spare] 0]] [um [lindex [dict get $spare_centre $spare] 1]]"
}
note "refinement: $moves moves, the patch's wire length from [format %.0f [um $length_before]] to [format %.0f [um [total_length]]] um"

# The spares leave their tie nets and take the patch's nets
set tapped [dict create]
set buffer_spares {}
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
    if {![string match new:* $ref] && ![string match const:* $ref]} {
      dict lappend tapped [$net getName] $iterm
    }
  }
}

# A net of release 1.1 that takes spare inputs far from its driver would carry their wire on its own
# paths: such loads take a spare buffer beside the driver, so that 1.1's net sees one pin
set isolated 0
foreach {net_name iterms} $tapped {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [centre [$driver getInst]] dx dy
  set farthest 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
  }
  set slack 1000.0
  foreach {key value} $driver_slack {
    if {[string match "pin:[plain [[$driver getInst] getName]]:*" $key]} {
      set slack [expr {min($slack, $value)}]
    }
  }
  if {$farthest <= $isolation_reach && $slack >= $isolation_slack} {
    continue
  }
  set best ""
  set best_cost 0
  set penalty 0
  foreach master $isolation_buffers {
    foreach spare [dict get $free_spares $master] {
      lassign [centre $spare] x y
      set cost [expr {abs($x - $dx) + abs($y - $dy) + $penalty}]
      if {$best eq "" || $cost < $best_cost} {
        set best $spare
        set best_cost $cost
      }
    }
    # The stronger buffer first: a weaker one wins only when it is this much nearer
    set penalty $substitute_penalty
  }
  if {$best eq "" || $best_cost > max($farthest / 2, $isolation_buffer_reach)} {
    note "net $net_name: loads up to [format %.1f [um $farthest]] um from its driver, no spare buffer near the driver"
    continue
  }
  set master [[$best getMaster] getName]
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  dict incr used_by_master $master
  $best setDoNotTouch 0
  set buffered [odb::dbNet_create $block "metal_eco_net_buffer_$isolated"]
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getNet] setDoNotTouch 0
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffered
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  touch $buffered
  lappend buffer_spares $best
  incr isolated
  note "net $net_name: [llength $iterms] spare loads up to [format %.1f [um $farthest]] um away behind [$best getName], [format %.1f [um $best_cost]] um from the driver"
}
note "existing nets given a spare buffer for their new loads: $isolated"


# 2. Changed endpoints
set endpoint_insts [dict create]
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
  dict set endpoint_insts [[$target_iterm getInst] getName] 1
  $target_iterm disconnect
  $target_iterm connect $net
  touch $old_net
  touch $net
  note "endpoint $name/$pin: [[$target_iterm getInst] getName]/[[$target_iterm getMTerm] getName] from [$old_net getName] to [$net getName]"
}

# 3. Clock and scan of spare flops that take a function
# The root of a clock net: up through the tree's buffers and inverters to a port or to the first
# other cell (a clock multiplexer or a clock gate), which names the domain
set root_of_net [dict create]
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::root_of_net $name]} {
    return [dict get $::root_of_net $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root "port:[$bterm getName]"
  }
  if {$root eq ""} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set root "undriven:$name"
    } elseif {[is_repeater [[$driver getInst] getMaster]]} {
      set root "cell:[[$driver getInst] getName]"
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set root [clock_root [$iterm getNet]]
        }
      }
    } else {
      set root "cell:[[$driver getInst] getName]"
    }
  }
  dict set ::root_of_net $name $root
  return $root
}
# Scan flops of release 1.1 by clock root, with their places
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  set clock [$inst findITerm CLK]
  if {$si eq "NULL" || $clock eq "NULL" || [$si getNet] eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]] || [[$si getNet] isDoNotTouch]} {
    continue
  }
  dict lappend scan_flops [clock_root [$clock getNet]] $inst
}
proc nearest_in {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    if {$other eq $inst} {
      continue
    }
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
  # The clock domain: the root of the registers that share the register's clock in the new netlist
  set roots [dict create]
  foreach peer $value {
    dict set roots [clock_root [[[find_inst $peer] findITerm CLK] getNet]] 1
  }
  if {[dict size $roots] != 1} {
    error "metal_eco: the registers that share the clock of $name have [dict size $roots] roots: [dict keys $roots]"
  }
  set root [lindex [dict keys $roots] 0]
  if {![dict exists $scan_flops $root]} {
    error "metal_eco: no scan flop of release 1.1 has the clock root $root of $name"
  }
  set clock_pin [$spare findITerm CLK]
  set scan_peer [nearest_in $spare [dict get $scan_flops $root]]
  if {[clock_root [$clock_pin getNet]] ne $root} {
    set clock_net [[$scan_peer findITerm CLK] getNet]
    touch [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    touch $clock_net
    note "register $name: clock moved to [$clock_net getName] ($root), the leaf net of [$scan_peer getName]"
  } else {
    note "register $name: clock [[$clock_pin getNet] getName] ($root) kept"
  }
  # Scan: the enable of the nearest scan flop of the same clock root, and the chain just ahead of it
  set se [$spare findITerm SE]
  set si [$spare findITerm SI]
  set peer_si [$scan_peer findITerm SI]
  set si_net [$peer_si getNet]
  set se_net [[$scan_peer findITerm SE] getNet]
  touch [$se getNet]
  $se disconnect
  $se connect $se_net
  $si disconnect
  $si connect $si_net
  $peer_si disconnect
  $peer_si connect [[$spare findITerm QN] getNet]
  touch $se_net
  touch $si_net
  incr chain_changes
  note "register $name: scan enable [$se_net getName], chain ahead of [$scan_peer getName]"
}

# Long nets of the ECO: a net whose loads lie farther than the reach from its driver, which a weak
# spare or a distant port buffer drives, gets a chain of spare buffers along the straight line to its
# loads, one for each reach of distance, each the free spare buffer nearest its point
proc nearest_free_buffer {point limit} {
  set best ""
  set best_cost 0
  set penalty 0
  foreach master $::isolation_buffers {
    foreach spare [dict get $::free_spares $master] {
      lassign [centre $spare] x y
      set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) + $penalty}]
      if {$best eq "" || $cost < $best_cost} {
        set best $spare
        set best_cost $cost
      }
    }
    set penalty $::substitute_penalty
  }
  if {$best eq "" || $best_cost > $limit} {
    return ""
  }
  return $best
}
set repeaters 0
set long_nets {}
foreach {net_name net} $touched_nets {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_*_tie* $net_name]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" && [$net getBTerms] eq ""} {
    continue
  }
  if {$driver ne ""} {
    set from [centre [$driver getInst]]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set from [list [$box xMin] [$box yMin]]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  # Only nets whose far loads belong to the ECO
  set far {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    if {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) > $repeater_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set eco_loads 1
  foreach iterm $far {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]] && [lsearch -exact $buffer_spares $inst] < 0 && ![dict exists $endpoint_insts [$inst getName]]} {
      set eco_loads 0
    }
  }
  if {!$eco_loads} {
    continue
  }
  set points [lmap iterm $far {centre [$iterm getInst]}]
  set to [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {int(ceil(double($distance) / $repeater_reach)) - 1}]
  set current $net
  set placed 0
  for {set index 1} {$index <= $count} {incr index} {
    set point [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $index / ($count + 1)}] \
      [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $index / ($count + 1)}]]
    set buffer [nearest_free_buffer $point [expr {$repeater_reach / 2}]]
    if {$buffer eq ""} {
      continue
    }
    set master [[$buffer getMaster] getName]
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $buffer]
    dict incr used_by_master $master
    $buffer setDoNotTouch 0
    set next [odb::dbNet_create $block "metal_eco_net_repeater_$repeaters"]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getNet] setDoNotTouch 0
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $current
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $next
      }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $next
    }
    lappend buffer_spares $buffer
    set current $next
    incr repeaters
    incr placed
  }
  if {$placed > 0} {
    lappend long_nets $net_name
    note "net $net_name: loads [format %.0f [um $distance]] um from the driver, $placed spare buffers along the way"
  }
}
foreach name [dict keys $new_nets] {
  touch [dict get $new_nets $name]
}
note "long nets given spare buffers along the way: [llength $long_nets], with $repeaters buffers"

# The output net of a spare flop that takes a register's function takes the register's name with
# _qn, so that checks that go by a register's instance or output net can name it; the spare keeps
# its instance name. The net carries the register's complement, so it must not take the register's
# own name, which a check would pair with the RTL's register.
foreach entry $patch_clocks {
  set name [lindex $entry 0]
  set spare [dict get $spare_of $name]
  regsub {\$_.*$} $name "" register
  set output [[$spare findITerm QN] getNet]
  if {$output ne "NULL"} {
    $output rename "${register}_qn"
    note "register $name: output net of [$spare getName] named ${register}_qn"
  }
}

# The registers that spare flops implement, for the project's equivalence check, which names each
# such flop after its register in its copy of the netlist; the layout keeps the spares' names
set names [open $eco_dir/registers.tsv w]
foreach entry $patch_clocks {
  set name [lindex $entry 0]
  puts $names "[[dict get $spare_of $name] getName]\t$name"
}
close $names

# Spares in use keep dont_touch, as the unused ones do
foreach name $cells {
  [dict get $spare_of $name] setDoNotTouch 1
}
foreach spare $buffer_spares {
  $spare setDoNotTouch 1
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
note "spares used: [expr {[llength $cells] + [llength $buffer_spares]}] ([join $used_text {, }])"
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

# Worst slack at each patch cell's pins, for a second pass
set slacks [open $final_dir/cell_slack.tsv w]
foreach name $cells {
  set worst ""
  foreach iterm [[dict get $spare_of $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet "[[dict get $spare_of $name] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts $slacks "$name [format %.1f $worst]"
  }
}
close $slacks
close $report
