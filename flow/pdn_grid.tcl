# Power grid definition of d2dcap, sourced by pdn.tcl on the floorplan (with $block set)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# South band: from the core's south edge to a strap pitch above the PHY keep-out
set phy [lindex [instances_of $phy_master] 0]
set phy_uy [um [[$phy getBBox] yMax]]
set core_ly [um [[$block getCoreArea] yMin]]
set south_band [expr {$phy_uy + $phy_keepout + $m8_strap_pitch - $core_ly}]
set south_straps [expr {int(ceil($south_band / $m8_strap_pitch))}]

# M8 phase. The channel between the two rows of trace RAMs holds cells whose short M5 straps reach
# no M8 strap outside it, so the straps of the two nets stand at a quarter pitch either side of the
# channel's centre line: one strap of each net runs over it.
set core_ly_all [um [[$block getCoreArea] yMin]]
set trace_rows {}
foreach inst [instances_of $trace_master] {
  set box [$inst getBBox]
  dict set trace_rows [um [$box yMin]] [um [$box yMax]]
}
set row_bottoms [lsort -real [dict keys $trace_rows]]
if {[llength $row_bottoms] != 2} {
  error "pdn_grid: expected two rows of trace RAMs, found [llength $row_bottoms]"
}
set channel_centre [expr {([dict get $trace_rows [lindex $row_bottoms 0]] + [lindex $row_bottoms 1]) / 2.0}]
set half_pitch [expr {$m8_strap_pitch / 2.0}]
set m8_offset [expr {fmod($channel_centre - $m8_strap_pitch / 4.0 - $core_ly_all, $half_pitch)}]
if {$m8_offset < 0} {
  set m8_offset [expr {$m8_offset + $half_pitch}]
}
puts "pdn_grid: trace RAM channel centred at [format %.3f $channel_centre] um, M8 offset [format %.3f $m8_offset] um"

# Core grid; the block's supply pins are its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
if {$m6_strap_pitch > 0} {
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}]
}
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_offset
if {$m8_south_pitch > 0 && $m8_south_pitch < $m8_strap_pitch} {
  add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
    -offset [expr {$m8_offset + $m8_south_pitch}] -number_of_straps $south_straps
}
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$m6_strap_pitch > 0} {
  add_pdn_connect -grid core -layers {M5 M6}
}
# The M5 to M8 via stacks leave an M6 pad as tall as the via array; the kit allows M6 no more than
# 0.64 um in the vertical direction (M6.W.2), so the arrays keep six rows of cuts at 0.08 um
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: supply pins on M4, reached by dense M5 straps over each macro. The FIFO register files
# draw the most current for their size and sit in the row that feeds from the bump row's side, so
# their stacks to M8 fill each crossing with cuts, their M6 and M7 shapes split (fifo_split_cuts);
# over the other SRAMs and the cells the stacks keep six rows, which leaves the M6 tracks under
# each M8 strap free between the M6 pads
foreach {grid masters split} [list sram [list $trace_master $history_master] {} \
                                   fifo [list $fifo_master] $fifo_split_cuts] {
  set patterns {}
  foreach master $masters {
    lappend patterns "^${master}\$"
  }
  define_pdn_grid -name $grid -macro -cells $patterns -voltage_domains CORE -halo $macro_halo
  add_pdn_stripe -grid $grid -layer M5 -width $sram_m5_strap_width -pitch $sram_m5_strap_pitch \
    -offset [expr {$sram_m5_strap_pitch / 4}]
  add_pdn_connect -grid $grid -layers {M4 M5}
  if {$m6_strap_pitch > 0} {
    add_pdn_connect -grid $grid -layers {M5 M6}
  }
  if {[llength $split]} {
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch -split_cuts $split
  } else {
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch -max_rows 6
  }
}

# PHY: its M7 supply stripes, reached from the M8 straps that cross it
define_pdn_grid -name phy -macro -cells "^${phy_master}\$" -voltage_domains CORE
add_pdn_connect -grid phy -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch

pdngen
global_connect

