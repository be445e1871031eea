# Scan chains stitched by location after global placement: one set of chains for each clock tree,
# the chains shared out in proportion to each tree's flops; scan_en reaches every SE pin through a
# buffer tree built by location

source [file join [file dirname [info script]] common.tcl]

load_stage $build/place/4_global.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops of each clock tree. The test clock multiplexers let clk reach the word domains' flops
# too, so each flop goes to the first clock of the list that reaches it.
set domains {}
set claimed {}
foreach name $scan_clock_order {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $name] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![dict exists $claimed [$inst getName]]} {
      lappend flops $inst
      dict set claimed [$inst getName] $name
    }
  }
  if {[llength $flops] > 0} {
    dict set domains $name $flops
  }
}
set total [dict size $claimed]
set unclocked 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && ![dict exists $claimed [$inst getName]]} {
    incr unclocked
  }
}
if {$unclocked > 0} {
  error "scan_stitch: $unclocked scan flops are reached by no clock of the constraints"
}

# One chain for each clock tree, the others shared out in proportion to the flops (largest remainder)
set spare [expr {$scan_chains - [dict size $domains]}]
set chains {}
set remainders {}
set assigned 0
foreach name [dict keys $domains] {
  set share [expr {double($spare) * [llength [dict get $domains $name]] / $total}]
  dict set chains $name [expr {1 + int(floor($share))}]
  lappend remainders [list $name [expr {$share - floor($share)}]]
  incr assigned [dict get $chains $name]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $scan_chains} {
    break
  }
  dict incr chains [lindex $item 0]
  incr assigned
}
if {$assigned != $scan_chains} {
  error "scan_stitch: $assigned chains for $scan_chains scan ports"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within a chain: bands of the given height, alternately west to east and east to west
proc band_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list [expr {$row * 1000000000 + ($row % 2 ? -$x : $x)}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set band [dbu $scan_band_height]
set chain 0
set report [open $build/place/scan_chains.rpt w]
foreach name [dict keys $domains] {
  set flops [dict get $domains $name]
  set count [dict get $chains $name]

  # Equal stripes from west to east, one for each chain
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * [llength $by_x] / $count}]
    set last [expr {($stripe + 1) * [llength $by_x] / $count - 1}]
    set members {}
    foreach item [lrange $by_x $first $last] {
      lappend members [lindex $item 1]
    }
    set ordered [band_order $members $band]
    if {[ends_on_synchronizer [lindex $ordered end]]} {
      set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
    }
    if {[ends_on_synchronizer [lindex $ordered end]]} {
      error "scan_stitch: chain $chain ends on a synchronizer's first stage"
    }

    # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no port scan_in or scan_out for chain $chain"
    }
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $source
    }
    foreach inst $ordered {
      [$inst findITerm SI] connect $source
      set source [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The constant that held scan_out low until now goes, with its net
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [string match "TIE*" [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $source
    puts $report "chain $chain clock $name flops [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
    incr chain
  }
}
close $report
puts "scan_stitch: $chain chains over $total flops"

# scan_en: a buffer tree by location, each buffer at the centre of the pins it drives
proc buffer_level {sinks level} {
  global scan_enable_fanout scan_enable_buffer block db
  set by_x {}
  foreach sink $sinks {
    lappend by_x [list [lindex $sink 1] $sink]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set groups [expr {int(ceil(double([llength $sinks]) / $scan_enable_fanout))}]
  set columns [expr {max(1, int(round(sqrt($groups))))}]
  set drivers {}
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $by_x] / $columns}]
    set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
    set by_y [lsort -integer -index 2 [lmap item [lrange $by_x $first $last] {lindex $item 1}]]
    for {set start 0} {$start < [llength $by_y]} {incr start $scan_enable_fanout} {
      set group [lrange $by_y $start [expr {$start + $scan_enable_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] "scan_en_buffer_${level}_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "scan_en_${level}_$index"]
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr index
    }
  }
  return $drivers
}

# Scan flops and every clock gate take scan_en; the gates that synthesis inferred come with their
# test pin tied low
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDFH*" $master] || [string match "ICG*" $master]} {
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] ne $scan_enable} {
      $test_pin disconnect
      $test_pin connect $scan_enable
    }
  }
}
set sinks {}
foreach iterm [$scan_enable getITerms] {
  lassign [location [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
  set sinks [buffer_level $sinks $level]
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  if {[$iterm getNet] ne $scan_enable} {
    $iterm connect $scan_enable
  }
}
puts "scan_stitch: scan_en tree of $level levels, [llength $sinks] buffers at the root"

# Scan ports, now wired, take their buffers at their pins
set port_buffer_pass scan
source [file join [file dirname [info script]] port_buffers.tcl]

save_stage $build/place/5_stitched.odb
