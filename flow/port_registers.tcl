# Port registers placed by their pins and fixed there: the trace output registers in rows just south
# of the north pins, the cross-trigger and AHB registers in columns just east of the west pins.
# Sourced after global placement, so that the incremental placement that follows pulls the logic
# feeding them towards them. The registers are found from the ports by the timing graph.

set block [ord::get_db_block]

# Register instances one step from a port: the startpoints that reach an output, the endpoints
# that an input reaches
proc port_registers {port} {
  set port_object [get_ports $port]
  if {[get_property $port_object direction] eq "output"} {
    set pins [get_fanin -to $port_object -startpoints_only -flat]
  } else {
    set pins [get_fanout -from $port_object -endpoints_only -flat]
  }
  set insts {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && $inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

# Registers in the fan-in of a register's data pin whose outputs reach only that register and
# themselves: the skid register of a pin register
proc feeding_holding_registers {inst} {
  set found {}
  set data [get_pins "[$inst getName]/D"]
  foreach pin [get_fanin -to $data -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set source [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$source eq "NULL" || $source eq $inst || ![[$source getMaster] isSequential]} {
      continue
    }
    set others 0
    foreach end [get_fanout -from [get_pins "[get_full_name [get_property $pin instance]]/QN"] -endpoints_only -flat] {
      set reached [[ord::get_db_block] findInst [get_full_name [get_property $end instance]]]
      if {$reached ne $inst && $reached ne $source} {
        incr others
        break
      }
    }
    if {$others == 0} {
      lappend found $source
    }
  }
  return $found
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Rows by their lower edge, with their orientation, and the boxes of cells already fixed in them
set row_orientation {}
foreach row [$block getRows] {
  dict set row_orientation [lindex [$row getOrigin] 1] [$row getOrient]
}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A slot free of fixed cells at the row whose lower edge is y, at x or to its east
proc free_x {x y width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $::fixed_boxes {
      lassign $box lx ly ux uy
      if {$y >= $ly && $y < $uy && $x < $ux && $x + $width > $lx} {
        set x $ux
        set moved 1
      }
    }
  }
  return $x
}

proc fix_at {inst x y} {
  set site [dbu 0.054]
  set x [expr {($x / $site) * $site}]
  if {![dict exists $::row_orientation $y]} {
    error "port_registers: no row at y [um $y] for [$inst getName]"
  }
  set x [free_x $x $y [[$inst getMaster] getWidth]]
  $inst setOrient [dict get $::row_orientation $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_height [dbu 0.27]
set core [$block getCoreArea]
set placed_report [open $build/place/port_registers.rpt w]
puts $placed_report "port register x_um y_um distance_um"

# North edge: each bit's pin register in the upper band, its skid register in the band below, both
# in the committed pin order; columns of registers run south from the edge
set pin_registers {}
set skid_registers {}
set skipped {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [$box xCenter]
  if {[$box yMax] != [[$block getDieArea] yMax] || ![string match "trc_*" $name]} {
    continue
  }
  set found [port_registers $name]
  if {[llength $found] != 1} {
    lappend skipped "$name ([llength $found] registers)"
    continue
  }
  set register [lindex $found 0]
  lappend pin_registers [list $pin_x $register $name]
  foreach skid [feeding_holding_registers $register] {
    lappend skid_registers [list $pin_x $skid $name]
  }
}
set pin_registers [lsort -integer -index 0 $pin_registers]
set skid_registers [lsort -integer -index 0 $skid_registers]

proc north_band {items first_row} {
  global block core row_height port_register_spread port_register_row_step placed_report
  set span_lx [lindex $items 0 0]
  set span_ux [lindex $items end 0]
  set width [[[lindex $items 0 1] getMaster] getWidth]
  set slot [expr {int($width * $port_register_spread)}]
  set columns [expr {max(1, ($span_ux - $span_lx) / $slot)}]
  set rows [expr {int(ceil(double([llength $items]) / $columns))}]
  set columns [expr {int(ceil(double([llength $items]) / $rows))}]
  set slot [expr {max($slot, ($span_ux - $span_lx) / $columns)}]
  set start_x [expr {($span_lx + $span_ux - $columns * $slot) / 2}]
  set index 0
  foreach item $items {
    lassign $item pin_x inst port
    set column [expr {$index / $rows}]
    set row [expr {$first_row + ($index % $rows) * $port_register_row_step}]
    set y [expr {[$core yMax] - ($row + 1) * $row_height}]
    fix_at $inst [expr {$start_x + $column * $slot}] $y
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - [[$block getDieArea] yMax])}]
    puts $placed_report [format "%s %s %.2f %.2f %.2f" $port [$inst getName] [um [$box xCenter]] [um [$box yCenter]] [um $distance]]
    incr index
  }
  return [expr {$first_row + $rows * $port_register_row_step}]
}

set next_row [north_band $pin_registers 0]
if {[llength $skid_registers]} {
  north_band $skid_registers $next_row
}

# West edge: the registers of each cross-trigger and AHB port in the rows at the pin's height,
# in columns going east from the core's edge
set west_items {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "xtrig_*" $name] && ![string match "ahb_*" $name]} {
    continue
  }
  lassign [pin_centre $bterm] pin_x pin_y
  set found [port_registers $name]
  if {[llength $found] == 0 || [llength $found] > $port_register_fanout_limit} {
    lappend skipped "$name ([llength $found] registers)"
    continue
  }
  foreach register $found {
    if {[$register getPlacementStatus] ne "FIRM"} {
      lappend west_items [list $pin_y $register $name]
    }
  }
}
set west_items [lsort -integer -index 0 $west_items]
set taken {}
foreach item $west_items {
  lassign $item pin_y inst port
  if {[$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set row [expr {max(0, ($pin_y - [$core yMin]) / $row_height)}]
  set row [expr {$row - $row % $port_register_row_step}]
  set column 0
  while {[dict exists $taken "$row $column"]} {
    incr column
  }
  dict set taken "$row $column" 1
  set slot [expr {int([[$inst getMaster] getWidth] * $port_register_spread)}]
  set y [expr {[$core yMin] + $row * $row_height}]
  fix_at $inst [expr {[$core xMin] + [dbu 1.0] + $column * $slot}] $y
  set box [$inst getBBox]
  set distance [expr {abs([$box xCenter]) + abs([$box yCenter] - $pin_y)}]
  puts $placed_report [format "%s %s %.2f %.2f %.2f" $port [$inst getName] [um [$box xCenter]] [um [$box yCenter]] [um $distance]]
}

foreach item $skipped {
  puts $placed_report "not placed: $item"
}
close $placed_report
puts "port_registers: [llength $pin_registers] pin and [llength $skid_registers] skid registers on the north edge, [llength $west_items] on the west edge, [llength $skipped] ports left to the placer"
