# Floorplan and scan targets, read from the placed database: pin order and sides, macro places and
# orientations, the PHY keep-out, taps, utilization, threshold flavours, scan chains, routing layers.
# Every check prints one line; any failure ends the session with status 1.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/${design_top}_placed.odb"}]
if {![file exists $placed]} {
  puts "FAIL database: $placed is missing"
  exit 1
}
read_db $placed
set block [ord::get_db_block]
set failures 0

proc result {name problems {detail ""}} {
  if {[llength $problems] == 0} {
    puts "PASS $name $detail"
  } else {
    incr ::failures
    puts "FAIL $name: [llength $problems] problems, first: [lrange $problems 0 4]"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_ux [$die xMax]
set die_uy [$die yMax]

# Pins: edge and layer of each port
proc pin_side {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == $::die_uy} {
    return [list north $layer [$box xCenter]]
  } elseif {[$box xMin] == 0} {
    return [list west $layer [$box yCenter]]
  } elseif {[$box yMin] == 0} {
    return [list south $layer [$box xCenter]]
  } elseif {[$box xMax] == $::die_ux} {
    return [list east $layer [$box yCenter]]
  }
  return [list inside $layer 0]
}

set order {}
set order_file [open views/north_pins.txt]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend order $line
  }
}
close $order_file

set north {}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend problems "[$bterm getName]:unplaced"
    continue
  }
  lassign [pin_side $bterm] side layer position
  set name [$bterm getName]
  set trace_port [expr {[string match "trc_*" $name] || $name in {clk rst_n}}]
  set west_port [expr {[string match "ahb_*" $name] || [string match "xtrig_*" $name] || [string match "scan_*" $name] || $name in {hclk hresetn test_mode}}]
  if {$trace_port} {
    if {$side ne "north" || $layer ne $north_pin_layer} {
      lappend problems "$name:$side:$layer"
    }
    lappend north [list $position $name]
  } elseif {$west_port} {
    if {$side ne "west" || $layer ni [list $west_low_layer $west_high_layer]} {
      lappend problems "$name:$side:$layer"
    }
  } else {
    lappend problems "$name:no_side_planned"
  }
}
result pin_sides $problems "([llength [$block getBTerms]] ports)"

# North order: clk and rst_n at the west end, then exactly the committed order
set sequence {}
foreach item [lsort -integer -index 0 $north] {
  lappend sequence [lindex $item 1]
}
set problems {}
if {[lrange $sequence 0 1] ne {clk rst_n}} {
  lappend problems "west_end:[lrange $sequence 0 1]"
}
set trace_sequence [lrange $sequence 2 end]
if {[llength $trace_sequence] != [llength $order]} {
  lappend problems "count:[llength $trace_sequence]/[llength $order]"
}
for {set index 0} {$index < [llength $order]} {incr index} {
  if {[lindex $trace_sequence $index] ne [lindex $order $index]} {
    lappend problems "position_$index:[lindex $trace_sequence $index]/[lindex $order $index]"
  }
}
result north_pin_order $problems "([llength $order] pins as in views/north_pins.txt)"

# Macros
proc box {inst} {
  set b [$inst getBBox]
  return [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}

set problems {}
set phy [lindex [instances_of $phy_master] 0]
lassign [box $phy] phy_lx phy_ly phy_ux phy_uy
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
if {[$phy getOrient] ne "R0"} {
  lappend problems "phy_orientation:[$phy getOrient]"
}
if {$phy_ly != [$core yMin]} {
  lappend problems "phy_not_on_south_edge"
}
if {abs(($phy_lx + $phy_ux) / 2 - $core_centre) > [dbu $macro_grid_x]} {
  lappend problems "phy_not_centred:[um [expr {($phy_lx + $phy_ux) / 2 - $core_centre}]]"
}
set fifo_top {}
foreach inst [instances_of $fifo_master] {
  lassign [box $inst] lx ly ux uy
  if {[$inst getOrient] ne "R0"} {
    lappend problems "[$inst getName]:[$inst getOrient]"
  }
  set keepout_uy [expr {$phy_uy + [dbu $phy_keepout]}]
  if {$ly < $keepout_uy || $ly >= $keepout_uy + [dbu $macro_grid_y]} {
    lappend problems "[$inst getName]:not_north_of_keepout"
  }
  set side [expr {[string match "u_rx_a.*" [$inst getName]] ? "a" : "b"}]
  if {($side eq "a" && $ux > $core_centre) || ($side eq "b" && $lx < $core_centre)} {
    lappend problems "[$inst getName]:wrong_half"
  }
}
foreach direction {a b} {
  set rams {}
  foreach inst [instances_of $trace_master] {
    if {[regexp "^u_trace_${direction}\\.\\D*(\\d+)\\D.*u_ram_(lo|hi)\$" [$inst getName] -> bank half]} {
      dict set rams $bank $half $inst
    }
  }
  for {set bank 0} {$bank < 6} {incr bank} {
    set lo [dict get $rams $bank lo]
    set hi [dict get $rams $bank hi]
    if {[$lo getOrient] ne "MY" || [$hi getOrient] ne "R0"} {
      lappend problems "bank_${direction}${bank}:[$lo getOrient]/[$hi getOrient]"
    }
    lassign [box $lo] lo_lx lo_ly lo_ux lo_uy
    lassign [box $hi] hi_lx hi_ly hi_ux hi_uy
    if {$lo_ly != $hi_ly || $hi_lx <= $lo_ux} {
      lappend problems "bank_${direction}${bank}:pins_do_not_face_a_channel"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box $inst] lx ly ux uy
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      lappend problems "[$inst getName]:outside_core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName]:[$inst getPlacementStatus]"
    }
  }
}
result macros $problems "(PHY, FIFO row, trace RAM pairs)"

# Keep-out: the PHY's halo, a hard blockage over it, and no cell inside it
set problems {}
set keepout [list [expr {$phy_lx - [dbu $phy_keepout]}] $phy_ly [expr {$phy_ux + [dbu $phy_keepout]}] [expr {$phy_uy + [dbu $phy_keepout]}]]
set halo [$phy getHalo]
if {$halo eq "NULL" || [$halo xMin] != [dbu $phy_keepout] || [$halo xMax] != [dbu $phy_keepout] || [$halo yMax] != [dbu $phy_keepout]} {
  lappend problems "phy_halo"
}
set covered 0
foreach blockage [$block getBlockages] {
  set b [$blockage getBBox]
  if {![$blockage isSoft] && [$b xMin] <= [lindex $keepout 0] && [$b yMin] <= [lindex $keepout 1] && [$b xMax] >= [lindex $keepout 2] && [$b yMax] >= [lindex $keepout 3]} {
    set covered 1
  }
}
if {!$covered} {
  lappend problems "no_hard_blockage_over_keepout"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box $inst] lx ly ux uy
  if {$ux > [lindex $keepout 0] && $lx < [lindex $keepout 2] && $uy > [lindex $keepout 1] && $ly < [lindex $keepout 3]} {
    lappend problems [$inst getName]
  }
}
result phy_keepout $problems "([um [dbu $phy_keepout]] um on west, east and north)"

# Taps: every cell has a tap in its row within reach
set problems {}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [box $inst] lx ly ux uy
    dict lappend taps $ly [expr {($lx + $ux) / 2}]
  }
}
set reach [dbu 30.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  lassign [box $inst] lx ly ux uy
  set x [expr {($lx + $ux) / 2}]
  set near 0
  if {[dict exists $taps $ly]} {
    foreach tap [dict get $taps $ly] {
      if {abs($tap - $x) <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    lappend problems [$inst getName]
  }
}
result taps $problems "(a tap within 30 um in each cell's row)"

# Utilization: cells, taps and macros over the core (fill aside), as at the start and as placed
set cell_area 0.0
set macro_area 0.0
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match "TAPCELL*" $name]} {
    continue
  }
  incr counted
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set start [dict create]
set report [open $build/floorplan/floorplan.rpt]
foreach line [split [read $report] "\n"] {
  if {[llength $line] == 2} {
    dict set start {*}$line
  }
}
close $report
set problems {}
if {[dict get $start start_utilization] > $start_utilization_limit} {
  lappend problems "start:[dict get $start start_utilization]"
}
if {$utilization > $placed_utilization_limit} {
  lappend problems "placed:[format %.3f $utilization]"
}
result utilization $problems "(start [dict get $start start_utilization], limit $start_utilization_limit; placed [format %.3f $utilization], limit $placed_utilization_limit)"

set share [expr {double($slvt) / $counted}]
result slvt_share [expr {$share > $slvt_share_limit ? [list [format %.4f $share]] : {}}] "([format %.2f [expr {100 * $share}]]% of $counted cells, limit [format %.0f [expr {100 * $slvt_share_limit}]]%)"

# Scan chains: scan_in to scan_out through SI and QN, every scan flop once, each chain on one clock
# tree, none ending on a synchronizer's first stage, and the SE pin of every scan flop and clock
# gate on the scan_en tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater [$inst getMaster]] || [string match "ICG*" $master]} {
      set input [expr {[string match "ICG*" $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# What a scan signal reaches on a net, through buffers and inverters that repair may have put there:
# scan inputs of flops and scan output ports
proc scan_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater [$inst getMaster]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_successors $out]
      }
    }
  }
  return $found
}

set problems {}
set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend problems "chain_$chain:no_scan_in"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set roots {}
  set last ""
  set end ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend problems "chain_$chain:[llength $next]_successors_after_[$net getName]"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $seen [$item getName]]} {
      lappend problems "chain_$chain:loop_at_[$item getName]"
      break
    }
    dict set seen [$item getName] $chain
    dict set roots [clock_root [$item findITerm CLK]] 1
    set last $item
    incr length
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain_$chain:open_after_[$item getName]"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain_$chain:ends_at_$end"
  }
  if {[dict size $roots] != 1} {
    lappend problems "chain_$chain:clock_trees:[dict keys $roots]"
  }
  if {$last ne "" && [ends_on_synchronizer $last]} {
    lappend problems "chain_$chain:ends_on_[$last getName]"
  }
  puts "  chain $chain: $length flops, clock tree [dict keys $roots]"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDFH*" $master] || [string match "ICG*" $master]} {
    if {[string match "SDFH*" $master] && ![dict exists $seen [$inst getName]]} {
      lappend problems "[$inst getName]:in_no_chain"
    }
    set se [[$inst findITerm SE] getNet]
    set root $se
    while {$root ne "NULL" && [llength [$root getBTerms]] == 0} {
      set driver [net_driver $root]
      if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} {
        set root NULL
        break
      }
      set root [[[$driver getInst] findITerm A] getNet]
    }
    if {$root eq "NULL" || [[lindex [$root getBTerms] 0] getName] ne "scan_en"} {
      lappend problems "[$inst getName]:SE_not_on_scan_en"
    }
  }
}
result scan_chains $problems "($scan_chains chains, [dict size $seen] flops)"

# Routing layers: signals and clocks below M8, which carries power only
set problems {}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  set highest [lindex [split $range -] 1]
  if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} {
    lappend problems "setting:$range"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      if {[[$b getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName]:[[$b getTechLayer] getName]"
      }
    }
  }
}
result routing_layers $problems "(signals $signal_layers, clocks $clock_layers, pins up to M7)"

if {$failures > 0} {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: all checks passed"
