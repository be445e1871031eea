# Spare cells for metal-only fixes: groups of small cells in free sites of the logic regions, inputs
# tied low but for the flops' clocks, outputs open, named spare_*. The spare flops stay out of the
# scan chains (scan input and enable tied low).


# One set of spares; a group holds one or more sets, and each set has its own tie cell. The kit has
# no 2:1 mux, so AO22 with an inverter of the set stands in for one (AOI22 for an inverting mux). Sizes
# are the smallest that the flow's dont-use list leaves (x1), in the flavour of its flops and ties.
set spare_set {
  sdff  SDFHx1_ASAP7_75t_R  2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv1  INVx1_ASAP7_75t_R   2
  inv2  INVx2_ASAP7_75t_R   1
  buf2  BUFx2_ASAP7_75t_R   1
  buf4  BUFx4_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R 1
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Spares per logic cell of a tile, and the tile grid (um) over the core
set spare_share 0.01
set spare_tile_size 32.4

# A tile of the logic regions has standard cells over this share of its row area
set spare_min_density 0.2

# Every register lies within this Manhattan distance (um) of a group's centre; registers farther
# away get a group of one set of their own
set spare_reach 40.0

# Cells of a group lie within this distance (um) of its target
set spare_search_limit 20.0

# Clock pins of the spare flops: "leaf" puts each on the clock net of the nearest register, when a
# buffer of the tree drives it; "tie" ties it low with the other inputs. A tied clock pin is an
# unclocked register pin, so check_setup is not clean (170 such pins on the trial of release 1.0),
# and the sign-off's constrained check asks for it to be clean.
set spare_flop_clock leaf

namespace eval spare {}

# Unit of a register: its instance name up to the submodule, generate indices dropped
proc spare::unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] < 2} {
    return ""
  }
  set depth [expr {[llength $parts] > 2 ? 2 : 1}]
  return [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 [expr {$depth - 1}]] .] ""]
}

# Tile column and row of a point
proc spare::tile_of {x y} {
  variable grid
  lassign $grid origin_x origin_y width height columns rows
  set column [expr {min($columns - 1, max(0, ($x - $origin_x) / $width))}]
  set row [expr {min($rows - 1, max(0, ($y - $origin_y) / $height))}]
  return "$column,$row"
}

# Free runs of one row height: its row pieces less the intervals taken; each run keeps the
# orientation and the site origin of its piece
proc spare::free_runs {y} {
  variable rows
  variable taken
  set intervals [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set runs {}
  foreach piece [dict get $rows $y] {
    lassign $piece x0 x1 orient
    set cursor $x0
    foreach interval $intervals {
      lassign $interval t0 t1
      if {$t1 <= $cursor || $t0 >= $x1} {
        continue
      }
      if {$t0 > $cursor} {
        lappend runs [list $cursor $t0 $orient $x0]
      }
      set cursor [expr {max($cursor, $t1)}]
    }
    if {$cursor < $x1} {
      lappend runs [list $cursor $x1 $orient $x0]
    }
  }
  return $runs
}

# The free place for a cell of this width nearest to the target: {x y orient} or an empty list
proc spare::nearest_place {width target_x target_y} {
  variable rows
  variable row_ys
  variable row_height
  variable site_width
  variable free
  set limit [dbu $::spare_search_limit]
  set best {}
  set best_cost ""
  set start [lsearch -bisect -integer $row_ys $target_y]
  foreach step {-1 1} {
    set index [expr {$step < 0 ? $start : $start + 1}]
    for {} {$index >= 0 && $index < [llength $row_ys]} {incr index $step} {
      set y [lindex $row_ys $index]
      set dy [expr {abs($y + $row_height / 2 - $target_y)}]
      if {$dy > $limit || ($best_cost ne "" && $dy >= $best_cost)} {
        break
      }
      if {![dict exists $free $y]} {
        dict set free $y [free_runs $y]
      }
      foreach run [dict get $free $y] {
        lassign $run x0 x1 orient origin
        set low [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {$origin + (($x1 - $width - $origin) / $site_width) * $site_width}]
        if {$high < $low} {
          continue
        }
        set x [expr {$origin + (($target_x - $width / 2 - $origin) / $site_width) * $site_width}]
        set x [expr {min(max($x, $low), $high)}]
        set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y $orient]
        }
      }
    }
  }
  if {$best_cost ne "" && $best_cost > $limit} {
    return {}
  }
  return $best
}

# Takes the sites of a new cell: out of the free runs, and the fill under it removed
proc spare::take {x y width} {
  variable free
  variable fill
  variable displaced
  variable cleared
  variable spare_sites
  set runs {}
  foreach run [dict get $free $y] {
    lassign $run x0 x1 orient origin
    if {$x >= $x0 && $x + $width <= $x1} {
      if {$x > $x0} {
        lappend runs [list $x0 $x $orient $origin]
      }
      if {$x + $width < $x1} {
        lappend runs [list [expr {$x + $width}] $x1 $orient $origin]
      }
    } else {
      lappend runs $run
    }
  }
  dict set free $y $runs
  dict lappend spare_sites $y [list $x [expr {$x + $width}]]
  if {![dict exists $fill $y]} {
    return
  }
  set kept {}
  foreach piece [dict get $fill $y] {
    lassign $piece f0 f1 fill_inst
    if {$f1 > $x && $f0 < $x + $width} {
      dict incr displaced [[$fill_inst getMaster] getName]
      dict lappend cleared $y [list $f0 $f1]
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $piece
    }
  }
  dict set fill $y $kept
}

# One group of sets around a target, each set with its tie cell and tie net; returns
# {name tile sets centre_x centre_y instances}
proc spare::place_group {tile sets target_x target_y} {
  variable set_cells
  variable per_set
  variable tie_master
  variable groups
  set block [ord::get_db_block]
  set group [format g%02d [llength $groups]]

  set members {}
  for {set set_index 0} {$set_index < $sets} {incr set_index} {
    lappend members [list tielo_$set_index $tie_master [$tie_master getWidth] $set_index]
    set counts [dict create]
    foreach cell $set_cells {
      lassign $cell kind master width
      dict incr counts $kind
      set number [expr {$set_index * [dict get $per_set $kind] + [dict get $counts $kind] - 1}]
      lappend members [list ${kind}_$number $master $width $set_index]
    }
  }

  # Widest first, so that the flops find their runs near the target
  set placed {}
  set sum_x 0
  set sum_y 0
  foreach member [lsort -integer -decreasing -index 2 $members] {
    lassign $member suffix master width set_index
    set place [nearest_place $width $target_x $target_y]
    if {$place eq ""} {
      error "insert_spare_cells: no free site for spare_${group}_$suffix within $::spare_search_limit um of ([um $target_x], [um $target_y])"
    }
    lassign $place x y orient
    take $x $y $width
    set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed [list $inst $set_index]
    incr sum_x [expr {$x + $width / 2}]
    incr sum_y [expr {$y + [$master getHeight] / 2}]
  }

  # Every input of a set on its tie cell's net; outputs stay open
  set ties [dict create]
  foreach item $placed {
    lassign $item inst set_index
    if {[$inst getMaster] ne $tie_master} {
      continue
    }
    set net [odb::dbNet_create $block spare_${group}_tie_$set_index]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm connect $net
      }
    }
    dict set ties $set_index $net
  }
  set instances {}
  foreach item $placed {
    lassign $item inst set_index
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" && $::spare_flop_clock eq "leaf"} {
        set box [$inst getBBox]
        $iterm connect [nearest_leaf [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        $iterm connect [dict get $ties $set_index]
      }
    }
    lappend instances $inst
  }
  set count [llength $placed]
  set entry [list $group $tile $sets [expr {$sum_x / $count}] [expr {$sum_y / $count}] $instances]
  lappend groups $entry
  return $entry
}

# Clock net of the register nearest to a point, among those on a net that a tree buffer drives
proc spare::nearest_leaf {x y} {
  variable leaves
  set best ""
  foreach leaf $leaves {
    set distance [expr {abs($x - [lindex $leaf 0]) + abs($y - [lindex $leaf 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set net [lindex $leaf 2]
    }
  }
  if {$best eq ""} {
    error "insert_spare_cells: no register on a buffered clock net"
  }
  return $net
}

# Distance from each register to the nearest group centre: {distance group} per register
proc spare::coverage {} {
  variable registers
  variable groups
  set result {}
  foreach register $registers {
    lassign $register x y unit
    set best ""
    set best_group ""
    foreach group $groups {
      set distance [expr {abs($x - [lindex $group 3]) + abs($y - [lindex $group 4])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_group [lindex $group 0]
      }
    }
    lappend result [list $best $best_group]
  }
  return $result
}

# Places groups of spare cells into the free sites of the logic regions of the loaded, placed design.
# Fill cells (removable_masters, by default the flow's fillers and decaps) give way where a spare
# lands; every other cell stays where it is. Writes the report and returns the number of spare cells.
# It needs common.tcl and settings.tcl, and the power grid's global connections in the database. The
# sites that removed fill leaves beside a spare stay empty for the caller's filler_placement; the
# tie nets are left for the caller's incremental route (global_route -start_incremental before the
# call, -end_incremental and detailed_route after it).
proc insert_spare_cells {report_file {removable_masters ""}} {
  namespace eval spare {
    variable groups {}
    variable free [dict create]
    variable fill [dict create]
    variable taken [dict create]
    variable rows [dict create]
    variable displaced [dict create]
    variable cleared [dict create]
    variable spare_sites [dict create]
    variable registers {}
    variable leaves {}
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {$removable_masters eq ""} {
    set removable_masters $::filler_masters
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "insert_spare_cells: the design already holds spare cells ([$inst getName])"
    }
  }

  # Cells of a set
  set spare::set_cells {}
  set spare::per_set [dict create]
  set set_size 0
  foreach {kind master_name count} $::spare_set {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "insert_spare_cells: no master $master_name"
    }
    dict set spare::per_set $kind $count
    for {set index 0} {$index < $count} {incr index} {
      lappend spare::set_cells [list $kind $master [$master getWidth]]
      incr set_size
    }
  }
  set spare::tie_master [$db findMaster $::spare_tie_master]
  if {$spare::tie_master eq "NULL"} {
    error "insert_spare_cells: no master $::spare_tie_master"
  }

  # Rows by height, in pieces between macros
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set spare::row_height [[$row getSite] getHeight]
    set spare::site_width [$row getSpacing]
    dict lappend spare::rows $y [list $x [expr {$x + [$row getSiteCount] * $spare::site_width}] [$row getOrient]]
  }
  set spare::row_ys [lsort -integer [dict keys $spare::rows]]
  set row_height $spare::row_height

  # Taken intervals on each row height: every placed cell but the fill that may give way, and the
  # placement blockages. Logic cells are all but fill, taps and macros.
  set removable [dict create]
  foreach name $removable_masters {
    dict set removable $name 1
  }
  set logic {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[dict exists $removable [$master getName]]} {
      dict lappend spare::fill [$box yMin] [list $x0 $x1 $inst]
      continue
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend spare::taken $y [list $x0 $x1]
    }
    if {[$master isBlock] || [$master getName] eq $::tap_master || [$master getName] in $::filler_masters} {
      continue
    }
    set center_x [expr {($x0 + $x1) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend logic [list $center_x $center_y [expr {($x1 - $x0) * ([$box yMax] - [$box yMin])}]]
    if {[$master isSequential]} {
      set unit [spare::unit_of [$inst getName]]
      if {$unit ne ""} {
        lappend spare::registers [list $center_x $center_y $unit]
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
          continue
        }
        set driver [net_driver $net]
        if {$driver ne "" && [is_repeater [[$driver getInst] getMaster]]} {
          lappend spare::leaves [list $center_x $center_y $net]
        }
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y $spare::row_ys {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend spare::taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Tile grid over the core: row area, logic cells, their area and centroid
  set core [$block getCoreArea]
  set tile [dbu $::spare_tile_size]
  set columns [expr {max(1, round(double([$core dx]) / $tile))}]
  set tile_rows [expr {max(1, round(double([$core dy]) / $tile))}]
  set tile_w [expr {[$core dx] / $columns}]
  set tile_h [expr {[$core dy] / $tile_rows}]
  set spare::grid [list [$core xMin] [$core yMin] $tile_w $tile_h $columns $tile_rows]
  set tiles [dict create]
  for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      dict set tiles "$column,$row" [dict create row_area 0 cells 0 cell_area 0 sum_x 0 sum_y 0 sets 0]
    }
  }
  dict for {y pieces} $spare::rows {
    foreach piece $pieces {
      lassign $piece x0 x1
      for {set x $x0} {$x < $x1} {set x $next} {
        set key [spare::tile_of $x [expr {$y + $row_height / 2}]]
        set column [lindex [split $key ,] 0]
        set next [expr {$column == $columns - 1 ? $x1 : min($x1, [$core xMin] + ($column + 1) * $tile_w)}]
        dict update tiles $key entry {
          dict incr entry row_area [expr {($next - $x) * $row_height}]
        }
      }
    }
  }
  foreach cell $logic {
    lassign $cell x y area
    dict update tiles [spare::tile_of $x $y] entry {
      dict incr entry cells
      dict incr entry cell_area $area
      dict incr entry sum_x $x
      dict incr entry sum_y $y
    }
  }

  # Groups sized by the tiles of the logic regions: the share of each tile's logic cells, at its
  # logic centroid
  dict for {key entry} $tiles {
    set row_area [dict get $entry row_area]
    set cells [dict get $entry cells]
    set density [expr {$row_area > 0 ? double([dict get $entry cell_area]) / $row_area : 0.0}]
    dict set tiles $key density $density
    set sets [expr {round($cells * $::spare_share / $set_size)}]
    if {$density >= $::spare_min_density && $sets > 0} {
      dict set tiles $key sets $sets
      spare::place_group $key $sets [expr {[dict get $entry sum_x] / $cells}] [expr {[dict get $entry sum_y] / $cells}]
    }
  }
  set sized [llength $spare::groups]

  # Groups for registers out of reach: one set at the uncovered register nearest to the centroid of
  # the tile with the most of them, until every register is within reach
  set reach [dbu $::spare_reach]
  while 1 {
    set outside [dict create]
    foreach register $spare::registers distance [spare::coverage] {
      if {[lindex $distance 0] > $reach} {
        dict lappend outside [spare::tile_of {*}[lrange $register 0 1]] $register
      }
    }
    if {[dict size $outside] == 0} {
      break
    }
    set key [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {key members} $outside {llength $members}]] 0]
    set members [dict get $outside $key]
    set sum_x 0
    set sum_y 0
    foreach register $members {
      incr sum_x [lindex $register 0]
      incr sum_y [lindex $register 1]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set target [lindex [lsort -integer -index 0 [lmap register $members {
      list [expr {abs([lindex $register 0] - $centre_x) + abs([lindex $register 1] - $centre_y)}] {*}$register
    }]] 0]
    spare::place_group $key 1 [lindex $target 1] [lindex $target 2]
  }

  # Supplies, then dont_touch on the cells and their tie nets
  global_connect
  set spare_count 0
  foreach group $spare::groups {
    foreach inst [lindex $group 5] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          error "insert_spare_cells: [$inst getName]/[[$iterm getMTerm] getName] has no supply after global_connect"
        }
      }
      $inst setDoNotTouch 1
      incr spare_count
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  spare::report $report_file $tiles $sized [llength $logic] $set_size $removable_masters
  return $spare_count
}

# Report: groups, cells by type, unit coverage, fill displaced, the tile table
proc spare::report {report_file tiles sized logic_count set_size removable_masters} {
  variable groups
  variable registers
  variable displaced
  variable cleared
  variable spare_sites
  variable site_width
  variable row_height
  variable grid
  set db [ord::get_db]
  set per_um2 [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  lassign $grid origin_x origin_y tile_w tile_h columns tile_rows

  set by_master [dict create]
  set area 0
  set total 0
  foreach group $groups {
    foreach inst [lindex $group 5] {
      set master [$inst getMaster]
      dict incr by_master [$master getName]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      incr total
    }
  }

  set out [open $report_file w]
  puts $out "Spare cells: [llength $groups] groups, $total cells, [format %.2f [expr {$area / $per_um2}]] um2"
  puts $out "Logic cells (all but fill, taps and macros) before the spares: $logic_count; the spares add [format %.2f [expr {100.0 * $total / max(1, $logic_count)}]]%"
  puts $out "A set is $set_size cells and one $::spare_tie_master, whose net ties every input of the set"
  puts $out "Tiles: $columns x $tile_rows of [format %.2f [um $tile_w]] x [format %.2f [um $tile_h]] um over the core"
  puts $out "$sized groups sized by their tile: round($::spare_share x logic cells / $set_size) sets where standard cells cover >= $::spare_min_density of the tile's rows"
  puts $out "[expr {[llength $groups] - $sized}] groups of one set for registers farther than $::spare_reach um from any group"
  set clocked 0
  set leaf_nets [dict create]
  foreach group $groups {
    foreach inst [lindex $group 5] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match spare_* [[$iterm getNet] getName]]} {
          incr clocked
          dict set leaf_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  puts $out "Flop clocks ($::spare_flop_clock): $clocked clock pins on [dict size $leaf_nets] clock nets of the nearest registers, the other inputs tied low"
  puts $out ""
  puts $out "Cells by type"
  puts $out [format "  %-24s %6s %10s" master cells area_um2]
  foreach master_name [lsort [dict keys $by_master]] {
    set master [$db findMaster $master_name]
    set count [dict get $by_master $master_name]
    puts $out [format "  %-24s %6d %10.3f" $master_name $count [expr {$count * [$master getWidth] * [$master getHeight] / $per_um2}]]
  }

  # Nearest unit of each group; the farthest register of each unit from its nearest group
  set unit_far [dict create]
  set unit_sum [dict create]
  set unit_count [dict create]
  foreach register $registers distance [coverage] {
    lassign $register x y unit
    lassign $distance best group
    if {![dict exists $unit_far $unit] || $best > [lindex [dict get $unit_far $unit] 0]} {
      dict set unit_far $unit [list $best $group]
    }
    dict set unit_sum $unit [expr {([dict exists $unit_sum $unit] ? [dict get $unit_sum $unit] : 0) + $best}]
    dict incr unit_count $unit
  }

  puts $out ""
  puts $out "Groups (centre of the group's cells and the box around them in um, tile column,row, the tile's density, the nearest register's unit)"
  puts $out [format "  %-5s %8s %8s %11s %6s %5s %5s %7s  %s" group x y box tile sets cells density nearest_unit]
  foreach group $groups {
    lassign $group name key sets centre_x centre_y instances
    set box [[lindex $instances 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach inst $instances {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set best ""
    foreach register $registers {
      set distance [expr {abs([lindex $register 0] - $centre_x) + abs([lindex $register 1] - $centre_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set unit [lindex $register 2]
      }
    }
    puts $out [format "  %-5s %8.2f %8.2f %11s %6s %5d %5d %7.2f  %s (%.1f um)" $name [um $centre_x] [um $centre_y] \
      [format %.1fx%.1f [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]] $key $sets \
      [llength $instances] [dict get $tiles $key density] $unit [um $best]]
  }

  puts $out ""
  puts $out "Units: Manhattan distance from each register to the centre of the nearest group (um)"
  puts $out [format "  %-24s %9s %8s %8s  %s" unit registers mean max group_of_max]
  set worst 0
  foreach unit [lsort [dict keys $unit_count]] {
    lassign [dict get $unit_far $unit] far group
    set worst [expr {max($worst, $far)}]
    puts $out [format "  %-24s %9d %8.1f %8.1f  %s" $unit [dict get $unit_count $unit] \
      [um [expr {[dict get $unit_sum $unit] / [dict get $unit_count $unit]}]] [um $far] $group]
  }
  puts $out "  every register lies within [format %.1f [um $worst]] um of a group's centre"

  puts $out ""
  puts $out "Fill displaced ([llength $removable_masters] masters may give way)"
  set removed 0
  foreach master_name [lsort [dict keys $displaced]] {
    puts $out [format "  %-24s %6d" $master_name [dict get $displaced $master_name]]
    incr removed [dict get $displaced $master_name]
  }
  set cleared_width 0
  set spare_width 0
  set covered 0
  dict for {y spans} $spare_sites {
    foreach span $spans {
      incr spare_width [expr {[lindex $span 1] - [lindex $span 0]}]
      if {[dict exists $cleared $y]} {
        foreach fill_span [dict get $cleared $y] {
          incr covered [expr {max(0, min([lindex $span 1], [lindex $fill_span 1]) - max([lindex $span 0], [lindex $fill_span 0]))}]
        }
      }
    }
  }
  dict for {y spans} $cleared {
    foreach span $spans {
      incr cleared_width [expr {[lindex $span 1] - [lindex $span 0]}]
    }
  }
  set emptied [expr {$cleared_width - $covered}]
  puts $out "  $removed fill cells removed; [expr {$emptied / $site_width}] sites ([format %.3f [expr {$emptied * $row_height / $per_um2}]] um2) beside the spares left empty for the refill"
  puts $out "  [expr {($spare_width - $covered) / $site_width}] sites of spares held no fill before"

  puts $out ""
  puts $out "Tiles with logic cells"
  puts $out [format "  %-6s %9s %6s %7s %4s" tile row_um2 cells density sets]
  foreach key [lsort -dictionary [dict keys $tiles]] {
    set entry [dict get $tiles $key]
    if {[dict get $entry cells] == 0} {
      continue
    }
    puts $out [format "  %-6s %9.1f %6d %7.2f %4d" $key [expr {[dict get $entry row_area] / $per_um2}] \
      [dict get $entry cells] [dict get $entry density] [dict get $entry sets]]
  }
  close $out
}
