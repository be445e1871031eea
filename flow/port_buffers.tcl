# A buffer of its own, fixed at the pin, for every signal port that reaches a cell; clock ports are
# left to their trees. The scan ports are wired only by the scan stage, so they take theirs at its
# end (port_buffer_pass scan); the others before the port registers are placed beside them.

set block [ord::get_db_block]
set site_width [dbu 0.054]
set row_height [dbu 0.27]
set core [$block getCoreArea]
set die [$block getDieArea]

# Clock sources among the ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}

# Rows by their lower edge, and the boxes of the fixed cells (macros, taps, row ends)
set buffer_rows {}
foreach row [$block getRows] {
  dict set buffer_rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set taken_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The first free slot of the row at y, from x towards the core's centre
proc free_slot {x y width step} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $::taken_boxes {
      lassign $box lx ly ux uy
      if {$y < $uy && $y + $::row_height > $ly && $x < $ux && $x + $width > $lx} {
        set x [expr {$step > 0 ? $ux : $lx - $width}]
        set moved 1
      }
    }
  }
  return $x
}

# The row nearest the pin inside the core, and the slot nearest the pin in it
proc place_at_pin {inst bterm} {
  global core die row_height site_width buffer_rows
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max([$box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - $row_height)}]
  if {[$box yMax] == [$die yMax]} {
    set y [expr {[$core yMax] - ($::port_buffer_north_row + 1) * $row_height}]
  }
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set step [expr {[$box xCenter] > ([$core xMin] + [$core xMax]) / 2 ? -1 : 1}]
  set x [free_slot $x $y $width $step]
  if {![dict exists $buffer_rows $y]} {
    error "port_buffers: no row at y [um $y] for [$bterm getName]"
  }
  $inst setOrient [dict get $buffer_rows $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set placed [$inst getBBox]
  lappend ::taken_boxes [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
}

set buffered {}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in $clock_ports} {
    continue
  }
  set scan_port 0
  foreach pattern $scan_ports {
    if {[string match $pattern $name]} {
      set scan_port 1
    }
  }
  if {$scan_port != ($port_buffer_pass eq "scan")} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    continue
  }

  # Input: the buffer drives every load of the port. Output: the buffer drives the port alone, and
  # the other loads stay on the driver's net.
  set others [$net getITerms]
  set buffer [insert_buffer -buffer_cell $port_buffer_master -net [$net getName] \
    -buffer_name ${port_buffer_pass}_port_buffer_$index -net_name ${port_buffer_pass}_port_net_$index]
  set inst [$block findInst [get_full_name $buffer]]
  set port_net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driven [[$inst findITerm A] getNet]
    set port_side [[$inst findITerm Y] getNet]
    foreach iterm [$port_side getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $driven
      }
    }
  }
  place_at_pin $inst $bterm

  # The port's net holds only the port and its buffer; no later repair may take the buffer out
  set_dont_touch [get_nets [$port_net getName]]
  lappend buffered $name
  incr index
}
puts "port_buffers: [llength $buffered] $port_buffer_pass ports buffered at their pins"

set buffer_report [open $build/place/port_buffers.rpt [expr {$port_buffer_pass eq "scan" ? "a" : "w"}]]
foreach name $buffered {
  puts $buffer_report $name
}
close $buffer_report
