# A trial of the power grid on a finished layout: the layout's supply wires are replaced by the grid
# of flow/pdn_grid.tcl, with the settings of GRID_SETTINGS (a Tcl file sourced after
# flow/settings.tcl) where given, and the result is written to GRID_DB for tests/flow/ir_layers.tcl.
# The supply pins (the M9 straps) are drawn anew. Signal wires stay as they were, so the trial's database serves the drop analysis only. The counts
# of via stacks between M5 and M8 of each net are reported, since a stack that pdngen leaves out
# lengthens the M5 path of the cells around it.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/${design_top}.odb"}]
if {![info exists ::env(GRID_DB)]} {
  puts "FAIL input: GRID_DB (the trial database to write) is not set"
  exit 1
}
if {[info exists ::env(GRID_SETTINGS)] && $::env(GRID_SETTINGS) ne ""} {
  source $::env(GRID_SETTINGS)
}

read_libraries
read_db $database
set block [ord::get_db_block]
# GRID_MOVES: a Tcl file that moves macros before the grid is drawn (cells stay where they were)
if {[info exists ::env(GRID_MOVES)] && $::env(GRID_MOVES) ne ""} {
  source $::env(GRID_MOVES)
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source [file join [file dirname [info script]] .. .. flow pdn_grid.tcl]

# Via stacks from M5 to M8 by net: the M7 to M8 vias that stand on a M5 strap's stack
foreach net_name {VDD VSS} {
  set stacks 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [string match "via7_8_*" [$via getName]]} {
        incr stacks
      }
    }
  }
  puts "grid_trial: $net_name has $stacks vias between M7 and M8"
}
write_db $::env(GRID_DB)
write_def [file rootname $::env(GRID_DB)].def
