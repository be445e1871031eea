# Clock trees, then setup and hold repair on the propagated clocks at the slow and fast corners.
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers, so
# their clock pins are taken off before the trees are built and hung on the register tree after.

source [file join [file dirname [info script]] common.tcl]

load_stage $build/place/${design_top}_placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Macro clock pins off their nets
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off for the tree"

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer_list -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Leaf nets of the tree below a net: through buffers only, so that no macro lands behind a clock gate
proc leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match "BUF*" [$master getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$out getNet]]
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list 1 [$box xCenter] [$box yCenter]]
  }
  return [$driver getAvgXY]
}

# Each macro clock pin gets a buffer of its own next to the pin, since an SRAM's clock pin loads as
# much as some fifty flops. The buffer takes the place of a leaf buffer: it hangs on the net that
# feeds the leaf buffer nearest the pin, so the macro is clocked with the registers of that leaf.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach item $macro_clock_pins {
  lassign $item iterm net
  lassign [$iterm getAvgXY] found x y
  set best $net
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    lassign [driver_location $leaf] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver [net_driver $best]
  if {$leaf_driver ne "" && [is_repeater [[$leaf_driver getInst] getMaster]]} {
    set best [[[$leaf_driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block "clknet_macro_$index"]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  incr index
}
detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew

# Macro clock pins against the registers. A macro buffer hangs beside its pin, so the wire from its
# tree net and the macro's large clock load can put the macro a buffer stage early or late; a
# macro off the registers' mean arrival at the slow corner by more than the tolerance moves its
# buffer one level up the tree (late) or onto the nearest leaf net below (early).
proc clock_pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

proc register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [clock_pin_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc align_macro_clocks {macro_clock_pins when} {
  global macro_clock_tolerance
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set means {}
  set moved 0
  for {set index 0} {$index < [llength $macro_clock_pins]} {incr index} {
    set buffer [$block findInst "clkbuf_macro_$index"]
    set pin_iterm [lindex $macro_clock_pins $index 0]
    set pin [get_pins "[[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $means $clock]} {
      dict set means $clock [register_mean_arrival $clock]
    }
    set mean [dict get $means $clock]
    set arrival [clock_pin_arrival $pin]
    if {$mean eq "" || $arrival eq "" || abs($arrival - $mean) <= $macro_clock_tolerance} {
      continue
    }
    set input [$buffer findITerm A]
    set net [$input getNet]
    set target ""
    if {$arrival > $mean} {
      set driver [net_driver $net]
      if {$driver ne "" && [is_repeater [[$driver getInst] getMaster]]} {
        set target [[[$driver getInst] findITerm A] getNet]
      }
    } else {
      lassign [$pin_iterm getAvgXY] found x y
      set best_distance inf
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        # A leaf buffer of the tree, not another macro's buffer, which would put two in a row
        if {![$iterm isInputSignal] || $inst eq $buffer || ![is_repeater [$inst getMaster]]
            || [string match "clkbuf_macro_*" [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set target [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$target ne "" && $target ne "NULL"} {
      $input disconnect
      $input connect $target
      incr moved
    }
  }
  puts "cts: $moved of [llength $macro_clock_pins] macro clock buffers moved towards the mean arrival of their clock's registers ($when)"
}
align_macro_clocks $macro_clock_pins "after the tree"

file mkdir $build/cts

# Port budgets follow the built tree: the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $build/cts/skew_before_repair.rpt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Repair moves the registers' arrivals: the macros are set against them once more
align_macro_clocks $macro_clock_pins "after repair"
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
timing_summary $build/cts/timing.rpt
report_clock_skew -setup -digits 1 > $build/cts/skew.rpt
report_clock_skew -hold -digits 1 >> $build/cts/skew.rpt
report_clock_latency -digits 1 > $build/cts/latency.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $build/cts/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $build/cts/hold_fast.rpt
report_design_area > $build/cts/area.rpt

# Hold in scan capture. The tester's ports (scan inputs, and the resets that test mode takes
# straight to the synchronizers' flops) count from the mean clock arrival with no minimum delay,
# and functional mode holds them constant, so only the capture constraints show their hold. This
# pass comes after the reports because reading the capture constraints into a mode of their own
# drops the functional ones for the rest of the session. The ends that miss are aimed further past
# the margin, since routing and extraction later took up to 17 ps from them.
read_sdc -mode capture $::env(CAPTURE_SDC)
estimate_parasitics -placement
repair_hold_beyond $hold_margin $capture_hold_beyond
detailed_placement
check_placement
timing_summary $build/cts/timing_capture.rpt

# Hold in scan shift, the same way: the scan inputs reach the first flop of each chain with no
# minimum delay, and only the shift constraints time the scan-in paths
read_sdc -mode shift $::env(SHIFT_SDC)
estimate_parasitics -placement
repair_hold_beyond $hold_margin $capture_hold_beyond
detailed_placement
check_placement
timing_summary $build/cts/timing_shift.rpt

save_stage $build/cts/${design_top}_cts.odb $build/cts/${design_top}_cts.def
