# Floorplan of d2dcap: outline, macros, keep-outs, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_physical_libraries
read_verilog $build/synth/$design_top.v
link_design $design_top
set block [ord::get_db_block]

# Outline: the fixed core, checked against the synthesized netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
lassign $core_size_um core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: core $core_size_um um is not a whole number of sites and rows"
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$start_utilization > $start_utilization_limit} {
  error "floorplan: the netlist fills [format %.4f $start_utilization] of the core, more than $start_utilization_limit"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Two rows of trace banks beside the FIFO band need PHY, keep-out and two RAM heights
if {$core_height >= $side_banks_min_height} {
  set arrangement side
} else {
  set arrangement north_row
}
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, trace banks: $arrangement"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set centre_x [expr {($core_lx + $core_ux) / 2}]

proc place_at {inst x y orientation} {
  set x [snap_down $x $::macro_grid_x]
  set y [snap_down $y $::macro_grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# PHY: centred on the south edge, flush with the core
set phy [lindex [instances_of $phy_master] 0]
lassign [master_size $phy_master] phy_width phy_height
place_at $phy [snap [expr {$centre_x - $phy_width / 2}] $macro_grid_x] $core_ly R0
lassign [box_of $phy] phy_lx phy_ly phy_ux phy_uy

# Keep-out on the three inner sides of the PHY: a halo that cuts the rows, and a hard blockage
odb::dbBox_create $phy [dbu $phy_keepout] 0 [dbu $phy_keepout] [dbu $phy_keepout]
set keepout_lx [expr {$phy_lx - $phy_keepout}]
set keepout_ux [expr {$phy_ux + $phy_keepout}]
set keepout_uy [expr {$phy_uy + $phy_keepout}]
create_blockage -region [list $keepout_lx $core_ly $keepout_ux $keepout_uy]

# Span of each direction's lane pins on the PHY's north edge
proc pin_span {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [um [$box xMin]] [um [$box xMax]]
    }
  }
  set xs [lsort -real $xs]
  return [list [lindex $xs 0] [lindex $xs end]]
}

# Lane FIFOs: one row just north of the keep-out, each direction over its own lane pins, A west of B
lassign [master_size $fifo_master] fifo_width fifo_height
set fifo_y [expr {ceil($keepout_uy / $macro_grid_y - 1e-6) * $macro_grid_y}]
foreach direction {a b} {
  lassign [pin_span $phy "lane_${direction}\\\[*"] span_lx span_ux
  set fifos [named [instances_of $fifo_master] "u_rx_${direction}.*"]
  set count [llength $fifos]
  set row_width [expr {$count * $fifo_width + ($count - 1) * $fifo_gap}]
  set x [expr {($span_lx + $span_ux - $row_width) / 2}]
  if {$direction eq "a"} {
    set x [expr {min($x, $centre_x - $fifo_gap / 2 - $row_width)}]
  } else {
    set x [expr {max($x, $centre_x + $fifo_gap / 2)}]
  }
  set fifo_row($direction) [list $x [expr {$x + $row_width}]]
  foreach inst $fifos {
    place_at $inst $x $fifo_y R0
    set x [expr {$x + $fifo_width + $fifo_gap}]
  }
}

# Replay history RAMs: beside the outer end of each FIFO row, pins towards the block's centre
lassign [master_size $history_master] history_width history_height
foreach inst [instances_of $history_master] {
  if {[string match "u_rx_a.*" [$inst getName]]} {
    place_at $inst [expr {[lindex $fifo_row(a) 0] - $history_gap - $history_width}] $fifo_y MY
  } else {
    place_at $inst [expr {[lindex $fifo_row(b) 1] + $history_gap}] $fifo_y R0
  }
}

# Trace RAMs: each bank's two RAMs face a shared channel with their pin edges (MY, then R0)
lassign [master_size $trace_master] ram_width ram_height
proc grid_up {value} {
  return [expr {ceil($value / $::macro_grid_x - 1e-6) * $::macro_grid_x}]
}

# A pair on the macro grid: the channel is widened to the next grid step
proc place_pair {lo hi x y channel} {
  place_at $lo $x $y MY
  place_at $hi [expr {$x + [grid_up [expr {$::ram_width + $channel}]]}] $y R0
}

proc pair_width {channel} {
  return [expr {[grid_up [expr {$::ram_width + $channel}]] + [grid_up $::ram_width]}]
}

# The two RAMs of each bank of a direction, by bank number: u_trace_x, then the bank's index, then u_ram_lo or u_ram_hi
proc bank_pairs {direction} {
  set rams {}
  foreach inst [instances_of $::trace_master] {
    if {[regexp "^u_trace_${direction}\\.\\D*(\\d+)\\D.*u_ram_(lo|hi)\$" [$inst getName] -> bank half]} {
      dict set rams $bank $half $inst
    }
  }
  set pairs {}
  for {set bank 0} {$bank < 6} {incr bank} {
    if {![dict exists $rams $bank lo] || ![dict exists $rams $bank hi]} {
      error "floorplan: bank $bank of trace buffer $direction has no pair of RAMs"
    }
    lappend pairs [list [dict get $rams $bank lo] [dict get $rams $bank hi]]
  }
  return $pairs
}

set channel_boxes {}
if {$arrangement eq "side"} {
  # Two rows of three pairs on each side, flush with the die's west, east and north edges
  set pair_width [pair_width $trace_channel]
  set block_width [expr {3 * $pair_width}]
  set upper_y [expr {$core_uy - $ram_height}]
  set lower_y [expr {$upper_y - $ram_height}]
  if {$lower_y - $keepout_uy < $short_row_limit} {
    set lower_y $fifo_y
  }
  foreach direction {a b} {
    set pairs [bank_pairs $direction]
    if {$direction eq "a"} {
      set start_x $core_lx
    } else {
      set start_x [snap_down [expr {$core_ux - $block_width}] $macro_grid_x]
    }
    for {set index 0} {$index < 6} {incr index} {
      set column [expr {$index % 3}]
      if {$direction eq "b"} {
        set column [expr {2 - $column}]
      }
      set y [expr {$index < 3 ? $upper_y : $lower_y}]
      set x [expr {$start_x + $column * $pair_width}]
      place_pair {*}[lindex $pairs $index] $x $y $trace_channel
      if {$index >= 3} {
        lappend channel_boxes [list [expr {$x + $ram_width}] $lower_y [expr {$x + $ram_width + $trace_channel}] $core_uy]
      }
    }
  }
  set band_lx [expr {$core_lx + $block_width}]
  set band_ux [expr {$core_ux - $block_width}]
  set bank_bottom $lower_y
} else {
  # One row of twelve pairs along the north edge: A in the west half, B in the east half
  set channel [expr {[snap_down [expr {$core_width / 12 - [grid_up $ram_width]}] $macro_grid_x] - $ram_width}]
  if {$channel > $trace_channel} {
    set channel $trace_channel
  }
  set pair_width [pair_width $channel]
  set row_y [expr {$core_uy - $ram_height}]
  set index 0
  foreach direction {a b} {
    foreach pair [bank_pairs $direction] {
      if {$index < 6} {
        set x [expr {$core_lx + $index * $pair_width}]
      } else {
        set x [expr {$core_ux - (12 - $index) * $pair_width}]
      }
      place_pair {*}$pair $x $row_y $channel
      lappend channel_boxes [list [expr {$x + $ram_width}] $row_y [expr {$x + $ram_width + $channel}] $core_uy]
      incr index
    }
  }
  set band_lx [expr {$core_lx + 0.25 * $core_width}]
  set band_ux [expr {$core_ux - 0.25 * $core_width}]
  set bank_bottom $row_y
}

# Soft blockages keep logic out of the south mouths of the trace RAM channels
foreach box $channel_boxes {
  lassign $box lx ly ux uy
  set mouth_ly [expr {$ly - $channel_mouth_depth}]
  set over_keepout [expr {$mouth_ly < $keepout_uy && $ux > $keepout_lx && $lx < $keepout_ux}]
  if {$mouth_ly >= $core_ly && !$over_keepout} {
    create_blockage -soft -region [list $lx $mouth_ly $ux $ly]
  }
}

# A strip between the PHY keep-out and a lower RAM row that is too short for taps takes no cells
foreach inst [instances_of $trace_master] {
  lassign [box_of $inst] lx ly ux uy
  set gap [expr {$ly - $keepout_uy}]
  if {$gap > 0 && $gap < $short_row_limit && $ux > $keepout_lx && $lx < $keepout_ux} {
    create_blockage -region [list $lx $keepout_uy $ux $ly]
  }
}

# North pins: clk and rst_n, then the trace ports in the committed order, west to east over the centre band
set order_file [open views/north_pins.txt]
set north_pins {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend north_pins $line
  }
}
close $order_file
set track [expr {[[[ord::get_db_tech] findLayer $north_pin_layer] getPitch] / 1000.0}]
set band_width [expr {$north_band_share * ($band_ux - $band_lx)}]
set pitch [snap_down [expr {($band_width - $clock_pin_gap) / ([llength $north_pins] + 2)}] $track]
set x [snap [expr {$centre_x - ($pitch * ([llength $north_pins] + 2) + $clock_pin_gap) / 2}] $track]
foreach port {clk rst_n} {
  place_pin -pin_name $port -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
set x [expr {$x + $clock_pin_gap}]
foreach port $north_pins {
  place_pin -pin_name $port -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "floorplan: [llength $north_pins] north pins at [format %.3f $pitch] um"

# West pins: the AHB slave low on M4 beside its logic; cross-trigger and scan above on M4, or on M6 over the A banks
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set fabric_ports [ports_matching {hclk hresetn ahb_*}]
set trigger_ports [ports_matching {xtrig_*}]
set scan_ports [ports_matching {scan_* test_mode}]
set y [expr {$core_ly + 2 * $west_pin_pitch}]
foreach port [concat $fabric_ports $trigger_ports $scan_ports] {
  if {$y < $bank_bottom - $west_pin_pitch} {
    set layer $west_low_layer
  } else {
    set layer $west_high_layer
  }
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch}]
}

# Every port has its place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# Taps within reach of every cell, and rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report
file mkdir $build/floorplan
set report [open $build/floorplan/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "start_utilization [format %.4f $start_utilization]"
puts $report "trace_arrangement $arrangement"
puts $report "north_pin_pitch_um [format %.3f $pitch]"
close $report

save_stage $build/floorplan/1_floorplan.odb $build/floorplan/1_floorplan.def
