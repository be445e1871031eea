# Functional ECO of release 1.3 on the final layout of release 1.2: the patch of flow/eco13_patch.py
# is put into 1.2's final database with every cell of 1.2 held where it is.
#
#   1. The fill comes out, so that its sites are free; flow/eco13_finish.tcl fills again.
#   2. New cells and nets as the patch lists them; the changed endpoints are reconnected, each past
#      the hold buffers in front of it. Gates of 1.2 that then drive nothing are removed, and so are
#      the registers that 1.3 no longer has, once they are taken out of their scan chains. A spare
#      cell of 1.2 that is left driving nothing goes back to the pool instead: disconnected, its
#      inputs on its set's tie net (a flop keeps its leaf clock), as flow/spare_cells.tcl ties them.
#   3. New cells go to the free sites nearest the cells that they connect, every cell of 1.2 locked.
#   4. A new register becomes an SDFHx1 on the leaf clock net of the nearest register of its clock,
#      takes that register's scan enable and enters the chain just ahead of it; a flop with an
#      asynchronous reset, which has no scan twin, is only clocked so.
#   5. The changed nets are routed again, incrementally.
# flow/eco13_repair.tcl then repairs timing with the ECO's own cells.
# Inputs from the environment: METAL_ECO_FINAL (1.2's final folder), ECO13_PATCH, ECO13.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set base_final $::env(METAL_ECO_FINAL)
set patch_file $::env(ECO13_PATCH)
set eco_dir $::env(ECO13)
file mkdir $eco_dir

# The constraints of 1.3 name registers that only the patch adds, so they are read once it is in
read_libraries
read_db $base_final/${design_top}.odb
set_wire_values
set_dont_use [layout_dont_use]
set block [ord::get_db_block]
set db [ord::get_db]
source $patch_file

set report [open $eco_dir/eco13.rpt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts "eco13: $text"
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
    error "eco13: no instance $name in release 1.2's layout"
  }
  return [dict get $::inst_by_name $name]
}
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc is_buffer {master} {
  return [expr {[is_repeater $master] && [regexp {^(BUF|HB)} [$master getName]]}]
}
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Cells of 1.2, and the area that they place
set base_insts [dict create]
set base_area 0
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] 1
  set master [$inst getMaster]
  if {[$inst isPlaced] && ![$master isBlock] && [$master getName] ni $filler_masters} {
    incr base_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set spares_used_before 0
set spares_free_before 0
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  incr [expr {$used ? "spares_used_before" : "spares_free_before"}]
  # Spares in use are edited like any other cell of 1.2; every spare is dont_touch again at the end
  if {$used} {
    $inst setDoNotTouch 0
  }
}
note "release 1.2: [dict size $base_insts] instances, $spares_used_before spares in use, $spares_free_before free"

# 1. Fill out
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    dict unset base_insts [$inst getName]
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
note "fill cells taken out: $removed_fill"

# Incremental routing session, opened before the edits
global_route -start_incremental

# 2. Cells and nets
set new_insts {}
set new_nets [dict create]
set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block "eco13_net_[string map {[ _ ] _} $name]"]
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
    error "eco13: every copy of $ref is dont_touch"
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
        error "eco13: $ref has no net"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $rest]
      if {$bterm eq "NULL"} {
        error "eco13: no port $rest"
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
      set tie [odb::dbInst_create $::block $master "eco13_tie_$::tie_index"]
      set net [odb::dbNet_create $::block "eco13_tie_net_$::tie_index"]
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
  error "eco13: unread reference $ref"
}

# A new register is an SDFHx1 of its flavour; a flop without a scan twin stays as it is
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_high_master TIEHIx1_ASAP7_75t_R
proc register_master {master} {
  if {[regexp {^DFFHQNx[0-9]+_(ASAP7_75t_[A-Z]+)$} $master -> flavour]} {
    return SDFHx1_$flavour
  }
  return $master
}
set new_registers {}
foreach entry $patch_cells {
  lassign $entry name master kind
  if {$kind eq "register"} {
    set master [register_master $master]
  }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco13: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco13: $name could not be made"
  }
  dict set inst_by_name $name $inst
  lappend new_insts $inst
  if {$kind eq "register"} {
    lappend new_registers $inst
  }
}
foreach entry $patch_pins {
  lassign $entry name pin ref
  set inst [find_inst $name]
  set net [resolve $ref $inst]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco13: $name has no pin $pin"
  }
  $iterm connect $net
  touch $net
  if {[string first | $ref] >= 0} {
    lappend copy_choices [list $iterm [split $ref |]]
  }
}

# Registers that move to another clock gate, of 1.2 or of the patch (new:NET, the new gate's
# output net): the gate's output net drives them directly
foreach entry $patch_clock_moves {
  lassign $entry name from to
  set clock [[find_inst $name] findITerm CLK]
  set from_net [$clock getNet]
  if {[string match new:* $to]} {
    set to_net [resolve $to ""]
  } else {
    set to_pin [[find_inst $to] findITerm GCLK]
    if {$to_pin eq "NULL" || [$to_pin getNet] eq "NULL"} {
      error "eco13: clock gate $to has no output net"
    }
    set to_net [$to_pin getNet]
  }
  $clock disconnect
  $clock connect $to_net
  touch $from_net
  touch $to_net
  note "clock of $name from [$from_net getName] ($from) to [$to_net getName] ($to)"
}

# Changed endpoints: the new net replaces the old one at the front of any chain of buffers ahead of
# the pin that serves that pin alone. Only buffers are passed: an inverter ahead of the pin is logic
# of the old function, and taking its input would invert the new one.
set old_drivers {}
set changed_inputs {}
foreach entry $patch_endpoints {
  lassign $entry name pin ref
  set net [resolve $ref ""]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set target [[$iterm getInst] findITerm A]
      }
    }
    if {$target eq ""} {
      error "eco13: no buffer drives port $pin"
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
  lappend changed_inputs "$name/$pin"
  touch $net
  touch $old_net
  note "endpoint $name/$pin: [[$target getInst] getName]/[[$target getMTerm] getName] from [$old_net getName] to [$net getName]"
}

# Spare cells go back to the pool: every signal pin off its net, the inputs on the tie net of the
# spare's set (spare_GROUP_tie_SET, as flow/spare_cells.tcl names it), a flop's clock on its leaf net
set per_set [dict create]
foreach {kind master count} $spare_set {
  dict set per_set $kind $count
}
set returned_spares {}
proc return_spare {inst} {
  set name [$inst getName]
  if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind number] || ![dict exists $::per_set $kind]} {
    error "eco13: $name is not named as a spare of flow/spare_cells.tcl"
  }
  set tie [$::block findNet spare_${group}_tie_[expr {$number / [dict get $::per_set $kind]}]]
  if {$tie eq "NULL"} {
    error "eco13: no tie net for $name"
  }
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      $iterm disconnect
      touch $net
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$net getName]
      }
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $tie
    }
  }
  touch $tie
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
  lappend ::returned_spares "$name [[$inst getMaster] getName]"
  return $inputs
}

# Logic that no longer drives anything: gates of 1.2 are removed, its spare cells go back to the
# pool; registers, macros and clock cells stay
set removed_logic {}
proc sweep {work} {
  while {[llength $work] > 0} {
    set net [$::block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net getBTerms] ne "" || [$net getSigType] in {POWER GROUND CLOCK}} {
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
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    if {[string match TIE* [$master getName]] && [is_spare $inst]} {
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
    if {[is_spare $inst]} {
      set inputs [return_spare $inst]
      dict unset ::touched_nets [$net getName]
      odb::dbNet_destroy $net
      lappend work {*}$inputs
      continue
    }
    if {[$inst isDoNotTouch]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    lappend ::removed_logic "[$inst getName] [$master getName]"
    dict unset ::inst_by_name [plain [$inst getName]]
    odb::dbInst_destroy $inst
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
    lappend work {*}$inputs
  }
}
sweep [lmap net $old_drivers {$net getName}]

# Registers that 1.3 no longer has. Their data inputs are taken off first, so that logic between
# them and back into them is swept. Each then leaves its scan chain: the loads of its output, which
# can only be the scan input of the next flop or the buffer of a scan output now, take its scan
# input's net. Then a spare flop goes back to the pool and any other register is removed.
set removed_registers {}
set chain_changes {}
set data_nets {}
foreach entry $patch_removed_registers {
  set inst [find_inst [lindex $entry 0]]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    $iterm disconnect
    touch $net
    lappend data_nets [$net getName]
  }
}
sweep $data_nets
foreach entry $patch_removed_registers {
  lassign $entry name register master
  set inst [find_inst $name]
  set output [$inst findITerm QN]
  set out_net [$output getNet]
  set si_net [[$inst findITerm SI] getNet]
  set inputs {}
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "SI" && ![drives_scan_output $load]} {
        error "eco13: removed register $name still drives [$load getName]/[[$iterm getMTerm] getName]"
      }
      if {$si_net eq "NULL"} {
        error "eco13: removed register $name drives a scan input but has no scan input of its own"
      }
      $iterm disconnect
      $iterm connect $si_net
      lappend chain_changes "chain: [$load getName]/[[$iterm getMTerm] getName] takes [$si_net getName], $name left out"
      touch $si_net
    }
    if {[$out_net getBTerms] ne ""} {
      error "eco13: removed register $name drives a port"
    }
  }
  if {[is_spare $inst]} {
    set inputs [return_spare $inst]
    if {$out_net ne "NULL"} {
      dict unset touched_nets [$out_net getName]
      odb::dbNet_destroy $out_net
    }
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$net getName]
      }
      touch $net
    }
    lappend removed_logic "[$inst getName] [[$inst getMaster] getName]"
    dict unset inst_by_name [plain [$inst getName]]
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      dict unset touched_nets [$out_net getName]
      odb::dbNet_destroy $out_net
    }
  }
  lappend removed_registers "$name $register"
  sweep $inputs
}
foreach line $chain_changes {
  note $line
}
note "registers of 1.2 that 1.3 no longer has: [llength $removed_registers]"
foreach line $removed_registers {
  note "  register $line"
}
note "cells of 1.2 removed as dead logic: [llength $removed_logic]"
foreach line $removed_logic {
  note "  removed $line"
}
note "spare cells of 1.2 returned to the pool: [llength $returned_spares]"
foreach line $returned_spares {
  note "  returned $line"
}
# Nets that the removals destroyed are out of the list of nets to route
foreach {name net} $touched_nets {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched_nets $name
  }
}

# 3. Placement: each new cell at the median of what it connects, then legalized with 1.2 locked.
# What a cell connects is, of nets of 1.2, the driver of a net that it reads and the loads of a net
# that it drives, and the new cells on its nets; its loads count twice, since the driving side
# carries the load, and a long wire from a driver of 1.2 is left to the input side. A
# mean over every pin of a net pulls a cell towards the far loads of a reset or enable net that it
# only reads: on the first trial cells of the lane map's new logic sat 100 um from both ends of
# their paths.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc median {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set upper [expr {$count / 2}]
  set lower [expr {($count - 1) / 2}]
  return [list [expr {([lindex $xs $lower] + [lindex $xs $upper]) / 2}] [expr {([lindex $ys $lower] + [lindex $ys $upper]) / 2}]]
}
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set fixed_of [dict create]
set neighbours_of [dict create]
foreach inst $new_insts {
  set fixed {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other isInputSignal]} {
          continue
        }
        if {[dict exists $is_new [$other_inst getName]]} {
          lappend neighbours $other_inst $other_inst
        } elseif {[$other_inst isPlaced]} {
          lappend fixed [centre $other_inst] [centre $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend fixed [list [$box xMin] [$box yMin]] [list [$box xMin] [$box yMin]]
      }
    } else {
      set driver [net_driver $net]
      if {$driver ne ""} {
        set driver_inst [$driver getInst]
        if {[dict exists $is_new [$driver_inst getName]]} {
          lappend neighbours $driver_inst
        } elseif {[$driver_inst isPlaced]} {
          lappend fixed [centre $driver_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend fixed [list [$box xMin] [$box yMin]]
      }
    }
  }
  dict set fixed_of [$inst getName] $fixed
  dict set neighbours_of [$inst getName] $neighbours
}
set place [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set points [dict get $fixed_of [$inst getName]]
    foreach other [dict get $neighbours_of [$inst getName]] {
      if {[dict exists $place [$other getName]]} {
        lappend points [dict get $place [$other getName]]
      }
    }
    if {[llength $points] > 0} {
      dict set place [$inst getName] [median $points]
    }
  }
}
foreach inst $new_insts {
  if {[dict exists $place [$inst getName]]} {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "eco13: [$inst getName] connects nothing placed"
  }
}

# A signal that 1.2 carries on several nets (a buffer tree) is taken from the copy nearest each new
# pin, so that no driver of 1.2 gets every new load; hold buffers are taken last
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
    # A copy that the sweep removed or returned to the pool has no net any more
    if {[catch {reference_location $ref} location] || $location eq "" || [catch {resolve $ref ""} copy_net]} {
      continue
    }
    if {[$copy_net isDoNotTouch]} {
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
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    incr reconnected
  }
}
note "pins moved to a nearer copy of their signal: $reconnected of [llength $copy_choices]"

# A net of 1.2 that takes new loads gives them to a new buffer beside its driver, when they are
# many or far, so that its own paths see one pin more and the new paths a driver of their own. The
# first trial hung 27 new loads on a spare flop of 1.2 (the replay's update register), whose 570 ps
# slew cost the new paths 400 ps. The repair sizes the buffers like any new cell.
set isolation_master [$db findMaster BUFx4_ASAP7_75t_R]
set isolation_loads 4
set isolation_reach [dbu 15.0]
set isolation_buffers {}
set isolated_nets {}
foreach {name net} $touched_nets {
  if {[$block findNet $name] eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie_* $name]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [dict exists $is_new [[$driver getInst] getName]]} {
    continue
  }
  set driver_inst [$driver getInst]
  if {[string match TIE* [[$driver_inst getMaster] getName]]} {
    continue
  }
  set loads {}
  set farthest 0
  lassign [centre $driver_inst] dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $is_new [[$iterm getInst] getName]]} {
      lappend loads $iterm
      lassign [centre [$iterm getInst]] x y
      set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  if {[llength $loads] < $isolation_loads && $farthest <= $isolation_reach} {
    continue
  }
  set index [llength $isolation_buffers]
  set buffer [odb::dbInst_create $block $isolation_master "eco13_isolation_$index"]
  set buffered [odb::dbNet_create $block "eco13_net_isolation_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffered
    }
  }
  # A quarter of the way from the driver to the mean of the loads
  set points [lmap iterm $loads {centre [$iterm getInst]}]
  set mx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set my [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  $buffer setLocation [expr {$dx + ($mx - $dx) / 4}] [expr {$dy + ($my - $dy) / 4}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set is_new [$buffer getName] 1
  lappend isolation_buffers $buffer
  touch $buffered
  lappend isolated_nets "$name: [llength $loads] new loads up to [format %.1f [um $farthest]] um from [$driver_inst getName] ([[$driver_inst getMaster] getName]) behind [$buffer getName]"
}
note "nets of 1.2 whose new loads take a new buffer: [llength $isolated_nets]"
foreach line $isolated_nets {
  note "  $line"
}

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# 4. Clock and scan of new registers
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
# Registers of 1.2 by clock root, scan flops apart: spares and new cells aside
set registers_of_root [dict create]
set scan_flops_of_root [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {![dict exists $base_insts [$inst getName]] || [is_spare $inst] || ![[$inst getMaster] isSequential]
      || [string match ICG* [[$inst getMaster] getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set root [clock_root [$clock getNet]]
  dict lappend registers_of_root $root $inst
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL" && ![[$si getNet] isDoNotTouch]} {
    dict lappend scan_flops_of_root $root $inst
  }
}
# The clock root of a new register or gate: that of the registers of 1.2 that share its clock in the
# new netlist, which must be one
proc peer_root {name peers} {
  set roots [dict create]
  foreach other $peers {
    dict set roots [clock_root [[[find_inst $other] findITerm CLK] getNet]] 1
  }
  if {[dict size $roots] != 1} {
    error "eco13: the registers that share the clock of $name have [dict size $roots] roots: [dict keys $roots]"
  }
  set root [lindex [dict keys $roots] 0]
  if {![dict exists $::registers_of_root $root] || ![dict exists $::scan_flops_of_root $root]} {
    error "eco13: no register of 1.2 has the clock root $root of $name"
  }
  return $root
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set base_gates {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend base_gates $inst
  }
}
# New clock gates first: the clock of the nearest register of their clock root, as the gates of 1.2
# take a leaf net of the core tree, and the scan enable of the nearest scan flop on their test pin
set gate_root [dict create]
foreach entry $patch_clocks {
  lassign $entry name kind value
  set inst [find_inst $name]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {$kind ne "peers"} {
    error "eco13: clock gate $name is clocked by another new gate"
  }
  set root [peer_root $name $value]
  set peer [nearest $inst [dict get $registers_of_root $root]]
  set clock_net [[$peer findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  # The master of the nearest gate of 1.2, whose size the clock tree's build chose for a group of
  # registers: synthesis gives an ICGx1, whose 118 ps from clock to a group of five registers on
  # the first trial left their hold 105 ps short
  set like [nearest $inst $base_gates]
  if {[$like getMaster] ne [$inst getMaster]} {
    $inst swapMaster [$like getMaster]
  }
  set scan_peer [nearest $inst [dict get $scan_flops_of_root $root]]
  set se [$inst findITerm SE]
  if {[$se getNet] ne "NULL"} {
    touch [$se getNet]
    $se disconnect
  }
  $se connect [[$scan_peer findITerm SE] getNet]
  touch [$se getNet]
  dict set gate_root [[[$inst findITerm GCLK] getNet] getName] $root
  note "clock gate $name: [[$inst getMaster] getName] as [$like getName], clock [$clock_net getName] ($root), the leaf net of [$peer getName], test enable [[$se getNet] getName]"
}

set chain_growth {}
set moved_to_leaf {}
set leaf_reach [dbu 20.0]
foreach entry $patch_clocks {
  lassign $entry name kind value
  set inst [find_inst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  if {$kind eq "new"} {
    # Behind a new clock gate: its output clocks the register, and the chain is that of the gate's root
    set clock_net [resolve $value $inst]
    if {![dict exists $gate_root [$clock_net getName]]} {
      error "eco13: register $name is clocked by [$clock_net getName], which no new clock gate drives"
    }
    set root [dict get $gate_root [$clock_net getName]]
    set peer ""
  } else {
    # The clock domain: the root of the registers of 1.2 that share the register's clock in the new
    # netlist. A scan flop takes the clock net, enable and chain place of the nearest scan flop of
    # that root, any other flop the clock net of the nearest register.
    set root [peer_root $name $value]
    set pool [expr {$se ne "NULL" ? "scan_flops_of_root" : "registers_of_root"}]
    set peer [nearest $inst [dict get [set $pool] $root]]
    set clock_net [[$peer findITerm CLK] getNet]
  }
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  # A register far from the leaf net that it takes would hang a long wire on that leaf: in run f1
  # the four marker reset synchronizer flops sat 150 um north of their word clock's leaf, whose
  # sinks then read 192 ps of clock slew at sign-off against 60. Such a register moves beside the
  # register whose leaf it takes, and is legalized again below.
  if {$peer ne ""} {
    lassign [$inst getLocation] x y
    lassign [$peer getLocation] px py
    if {abs($px - $x) + abs($py - $y) > $leaf_reach} {
      $inst setLocation $px $py
      $inst setPlacementStatus PLACED
      lappend moved_to_leaf $inst
      note "register $name moved beside [$peer getName] from [um $x] [um $y]"
    }
  }
  if {$se eq "NULL"} {
    note "register $name: clock [$clock_net getName] ($root), the leaf net of [$peer getName]; no scan twin"
    continue
  }
  if {$peer eq ""} {
    set peer [nearest $inst [dict get $scan_flops_of_root $root]]
  }
  $se connect [[$peer findITerm SE] getNet]
  set si_net [[$peer findITerm SI] getNet]
  [$inst findITerm SI] connect $si_net
  [$peer findITerm SI] disconnect
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "eco13_net_scan_[llength $chain_growth]"]
    [$inst findITerm QN] connect $out
  }
  [$peer findITerm SI] connect $out
  touch $si_net
  touch $out
  touch [$se getNet]
  lappend chain_growth "chain: $name ahead of [$peer getName], clock [$clock_net getName] ($root), scan enable [[$se getNet] getName]"
}
foreach line $chain_growth {
  note $line
}
if {[llength $moved_to_leaf] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_to_leaf $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved_to_leaf {
    lassign [$inst getLocation] x y
    note "placed [$inst getName] [[$inst getMaster] getName] at [um $x] [um $y], beside its leaf"
  }
}
note "new registers in scan chains: [llength $chain_growth] of [llength $new_registers]"

# New logic left driving nothing, such as the tie cell of a new gate's test pin, is removed
set unused_new 0
for {set pass 0} {$pass < 10} {incr pass} {
  set kept {}
  set found 0
  foreach inst $new_insts {
    set master [$inst getMaster]
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set loaded 1
          }
        }
        if {[[$iterm getNet] getBTerms] ne ""} {
          set loaded 1
        }
      }
    }
    if {$loaded || [$master isSequential]} {
      lappend kept $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [$net getBTerms] eq ""} {
          dict unset touched_nets [$net getName]
          odb::dbNet_destroy $net
        } else {
          touch $net
        }
      }
    }
    note "new cell [$inst getName] [$master getName] drives nothing and is removed"
    dict unset inst_by_name [plain [$inst getName]]
    odb::dbInst_destroy $inst
    incr found
    incr unused_new
  }
  set new_insts $kept
  if {$found == 0} {
    break
  }
}
global_connect

# 5. Routing of the changed nets. Clock nets that gain or lose a sink keep their wires for the
# incremental route to mend.
foreach {name net} $touched_nets {
  if {[$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets routed again: [dict size $touched_nets]"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers

# A detailed route of an ECO can stop with DRT-1231 on a pin without an access point on a net that
# was not touched: those nets lose their wires too, and the route runs again
set route_args [list -bottom_routing_layer $detailed_route_bottom -top_routing_layer $detailed_route_top -verbose 0]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt >= 3 || [string first DRT-1231 $message] < 0} {
    error "eco13: detailed route failed: $message"
  }
  set freed 0
  foreach word [regexp -all -inline {[^\s'"()]+/[^\s'"(),.]+} $message] {
    set slash [string last / $word]
    set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      touch [$iterm getNet]
      incr freed
    }
  }
  if {$freed == 0} {
    error "eco13: detailed route stopped with DRT-1231 on no pin that could be read: $message"
  }
  note "detailed route attempt $attempt stopped with DRT-1231; $freed more nets lose their wires"
}

# Placed cell area, fill aside, against 1.2's
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPlaced] && ![$master isBlock] && [$master getName] ni $filler_masters} {
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set per_um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
note [format "placed cell area: %.3f um2, %+.3f um2 on release 1.2 (%.3f um2)" [expr {$area / $per_um2}] \
  [expr {($area - $base_area) / $per_um2}] [expr {$base_area / $per_um2}]]

foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setDoNotTouch 1
  }
}

# Names of the cells of 1.2, for the repair, which holds them
set base_list [open $eco_dir/base_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    puts $base_list [$inst getName]
  }
}
close $base_list
close $report

# Database before any extraction, which would drop the router's patches
save_stage $eco_dir/11_eco.odb

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
timing_summary $eco_dir/timing_patched.rpt
