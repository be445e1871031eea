# Static IR drop of VDD and VSS, layer by layer: where between the bumps and the worst pins the drop
# accrues. The grid is solved as in ir_estimate.tcl (bumps of flow/bumps.py as 2.8 um sources on the
# M9 straps), with sheet and cut resistances taken from the kit's setRC.tcl (converted to ohms a
# square at each layer's minimum width, and ohms a cut); the kit gives M8, M9 and V8 none, so M8 and
# M9 take M7's sheet resistance and V8 takes V7's cut resistance.
#
# Instance powers come from one of two sources:
#   IR_POWER_TSV    a table of instance and total watts (the sign-off's power/instances.tsv); the
#                   macros then draw what the table gives plus IR_MACRO_ADD (master=mW,...), or
#                   with IR_MACRO_SPEC=1 the specification's powers (SPEC_MACRO_MW below)
#   (unset)         the static estimate at the default activity, with the macros at the
#                   specification's powers (SPEC_MACRO_MW below)
# For each rail, the report gives the worst pin, the drop at the PHY's supply pins, the worst drop at
# each SRAM master, and writes the solved grid of each rail as a netlist (NET.sp), from which
# tests/flow/ir_path.py follows the drop from the worst pins back to the bumps, layer by layer.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/${design_top}.odb"}]
set sources_file [expr {[info exists ::env(CHECK_SOURCES)] ? $::env(CHECK_SOURCES) : "$build/floorplan/power.sources.toml"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build/checks/ir_layers"}]
set power_tsv [expr {[info exists ::env(IR_POWER_TSV)] ? $::env(IR_POWER_TSV) : ""}]
set macro_add [expr {[info exists ::env(IR_MACRO_ADD)] ? $::env(IR_MACRO_ADD) : ""}]
set pin_sources [expr {[info exists ::env(IR_PIN_SOURCES)] && $::env(IR_PIN_SOURCES) eq "1"}]
set macro_spec [expr {[info exists ::env(IR_MACRO_SPEC)] && $::env(IR_MACRO_SPEC) eq "1"}]
file mkdir $report_dir
foreach file [list $database $sources_file] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
if {$power_tsv ne "" && ![file exists $power_tsv]} {
  puts "FAIL input: $power_tsv is missing"
  exit 1
}

# The specification's powers of the macros (requirements, power section): 6 mW per 256x128 RAM,
# 3 mW per 64x64 register file, 2 mW per 256x32 RAM, 45 mW for the PHY tap
set SPEC_MACRO_MW {fakeram_256x128 6.0 fakeregfile_64x64 3.0 fakeram7_256x32 2.0 d2d_rxphy 45.0}

# Kit resistances: setRC.tcl gives kohm per um of minimum-width wire and kohm a cut
set sheet_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Feed points of each net
set text [open $sources_file]
set net ""
set points {VDD {} VSS {}}
foreach line [split [read $text] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=\s*\[} $line -> net]} {
    continue
  }
  if {[regexp {^\s*\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\],?\s*$} $line -> layer x y]} {
    if {$net eq "" || $layer ne "M9"} {
      puts "FAIL sources: unexpected feed point '$line'"
      exit 1
    }
    dict lappend points $net [list $x $y]
  } elseif {[regexp {^\s*\]} $line]} {
    set net ""
  }
}
close $text

if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  # A DEF in place of the database, for a layout tool that reads another database schema
  read_libraries
  read_physical_libraries
  read_def $::env(CHECK_DEF)
  set database $::env(CHECK_DEF)
} else {
  load_stage $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} [concat $sheet_ohms $cut_ohms] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    puts "FAIL kit: no layer $layer"
    exit 1
  }
  $tech_layer setResistance $ohms
}

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow

# Instance powers
set macro_masters [dict keys $SPEC_MACRO_MW]
set macro_power {}
if {$power_tsv ne ""} {
  set added {}
  foreach item [split $macro_add ,] {
    if {[regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $item -> master milliwatts]} {
      dict set added $master [expr {$milliwatts * 1e-3}]
    } elseif {[string trim $item] ne ""} {
      puts "FAIL IR_MACRO_ADD: unread item '$item'"
      exit 1
    }
  }
  set text [open $power_tsv]
  gets $text header
  if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    puts "FAIL $power_tsv: unread header '$header'"
    exit 1
  }
  set set_count 0
  set missing 0
  while {[gets $text line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {![string is double -strict $watts]} {
      puts "FAIL $power_tsv: unread line '$line'"
      exit 1
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    set master [[$inst getMaster] getName]
    if {$macro_spec && [dict exists $SPEC_MACRO_MW $master]} {
      set watts [expr {[dict get $SPEC_MACRO_MW $master] * 1e-3}]
    } elseif {[dict exists $added $master]} {
      set watts [expr {$watts + [dict get $added $master]}]
    }
    if {[lsearch -exact $macro_masters $master] >= 0} {
      dict set macro_power $name $watts
    }
    if {$watts > 0} {
      set_pdnsim_inst_power -inst $name -power $watts -corner slow
      incr set_count
    }
  }
  close $text
  puts "powers: $set_count instances from $power_tsv, $missing of its instances not in the layout"
} else {
  report_power -corner slow > $report_dir/power.rpt
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $SPEC_MACRO_MW $master]} {
      set watts [expr {[dict get $SPEC_MACRO_MW $master] * 1e-3}]
      set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner slow
      dict set macro_power [$inst getName] $watts
    }
  }
  puts "powers: cells at the default activity, macros at the specification's powers"
}

# Solve each rail, then read the per-layer voltage maps at the worst places
set report [open $report_dir/ir_layers.rpt w]
puts $report "# Static IR drop layer by layer of $database"
puts $report "# powers: [expr {$power_tsv eq "" ? "default activity, macros at the specification's powers" : ($macro_spec ? "$power_tsv, macros at the specification's powers" : "$power_tsv, macros plus {$macro_add}")}]"
set failed 0
foreach net {VDD VSS} volts [list $supply 0.0] {
  set source_file $report_dir/sources_$net.txt
  set out [open $source_file w]
  foreach point [dict get $points $net] {
    lassign $point x y
    puts $out "$x, $y, $m9_strap_width, $volts"
  }
  close $out
  set voltage_file $report_dir/$net.voltage.csv
  file delete $voltage_file
  if {$pin_sources} {
    # The bump points as the net's only pins: the supply pins (the M9 straps) become plain wires,
    # and a square of the strap's width at each point becomes a pin
    set net_object [$block findNet $net]
    set wire [odb::dbSWire_create $net_object ROUTED]
    foreach port [$net_object getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net_object getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    set half [expr {round($m9_strap_width * 1000 / 2)}]
    foreach point [dict get $points $net] {
      lassign $point x y
      set cx [expr {round($x * 1000)}]
      set cy [expr {round($y * 1000)}]
      odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net -corner slow -voltage_file $voltage_file
  } else {
    analyze_power_grid -net $net -corner slow -vsrc $source_file -voltage_file $voltage_file
  }
  if {![file exists $voltage_file]} {
    puts "FAIL $net: no voltage file from the analysis"
    exit 1
  }
  # Pins: worst over all, at the PHY, at each macro
  set text [open $voltage_file]
  gets $text header
  set worst {0 "" 0 0 ""}
  set phy_worst {0 "" 0 0 ""}
  set macro_worst {}
  while {[gets $text line] >= 0} {
    lassign [split [string map {" " ""} $line] ,] name terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      puts "FAIL $net: unread line '$line'"
      exit 1
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y $layer]
    }
    if {$name eq "u_phy" && $drop > [lindex $phy_worst 0]} {
      set phy_worst [list $drop $name $x $y $layer]
    }
    if {[dict exists $macro_power $name]} {
      if {![dict exists $macro_worst $name] || $drop > [dict get $macro_worst $name]} {
        dict set macro_worst $name $drop
      }
    }
  }
  close $text
  if {[lindex $phy_worst 1] eq ""} {
    puts "FAIL $net: no PHY pin in $voltage_file"
    exit 1
  }
  # The solved grid as a netlist, for the path of the drop (tests/flow/ir_path.py)
  write_pg_spice -net $net -vsrc $source_file -corner slow $report_dir/$net.sp
  puts $report ""
  puts $report "## $net"
  foreach spot [list $worst $phy_worst] label {"worst pin" "worst PHY pin"} {
    lassign $spot drop name x y layer
    puts $report [format "%s: %s at (%.3f, %.3f) on %s, %.2f mV (%.2f%%)" $label $name $x $y $layer \
      [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}]]
  }
  puts $report "worst drop at each macro master:"
  set by_master {}
  dict for {name drop} $macro_worst {
    set master [[[$block findInst $name] getMaster] getName]
    if {![dict exists $by_master $master] || $drop > [lindex [dict get $by_master $master] 0]} {
      dict set by_master $master [list $drop $name]
    }
  }
  dict for {master item} $by_master {
    lassign $item drop name
    puts $report [format "  %s: %.2f mV (%.2f%%) at %s, drawing %.2f mW" $master [expr {$drop * 1e3}] \
      [expr {100.0 * $drop / $supply}] $name [expr {[dict get $macro_power $name] * 1e3}]]
  }
}
close $report
