# Static IR drop of the final layout at SS for the hand-off reports: VDD and VSS fed at the power
# bumps of the bump map, macros at the specification's powers, cells at a static estimate with the
# default activity. flow/handoff_ir.py reads what this session writes.

source [file join [file dirname [info script]] common.tcl]

set handoff_data $::env(HANDOFF_DATA)
set sources_file $::env(HANDOFF_BUMPS)
set data_dir $handoff_data/ir
file mkdir $data_dir

# The specification's macro powers for IR analysis, in mW: 6 per 256x128, 3 per 64x64 and 2 per
# 256x32 (estimates), and the PHY's 45 at its supply pins
set macro_mw {fakeram_256x128 6.0 fakeregfile_64x64 3.0 fakeram7_256x32 2.0 d2d_rxphy 45.0}

# Feed points of each net on its M9 straps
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
foreach net {VDD VSS} {
  if {[llength [dict get $points $net]] == 0} {
    puts "FAIL sources: no feed point of $net in $sources_file"
    exit 1
  }
}

load_stage $::env(HANDOFF_FINAL)/${design_top}.odb
set block [ord::get_db_block]

# The kit's slow corner runs at 0.63 V
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow

# Macros at the specification's powers, and their outlines for the report and the map
set out [open $data_dir/macros.tsv w]
puts $out "instance\tmaster\tpower_mw\tlx\tly\tux\tuy"
set counted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} {
    continue
  }
  set milliwatts [dict get $macro_mw $master]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}] -corner slow
  dict incr counted $master
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] $master $milliwatts [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]]] "\t"]
}
close $out
foreach master [dict keys $macro_mw] {
  if {![dict exists $counted $master]} {
    puts "FAIL macros: no instance of $master"
    exit 1
  }
}
set die [$block getDieArea]
set out [open $data_dir/die.txt w]
puts $out "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
close $out

report_power -corner slow > $data_dir/power.rpt

# Each net from its own bumps, a source per feed point on an M9 strap
foreach net {VDD VSS} volts [list $supply 0.0] {
  set source_file $data_dir/sources_$net.txt
  set out [open $source_file w]
  foreach point [dict get $points $net] {
    lassign $point x y
    puts $out "$x, $y, $m9_strap_width, $volts"
  }
  close $out
  set voltage_file $data_dir/$net.csv
  file delete $voltage_file
  analyze_power_grid -net $net -corner slow -vsrc $source_file -voltage_file $voltage_file \
    -error_file $data_dir/${net}_errors.txt
  if {![file exists $voltage_file]} {
    puts "FAIL $net: no voltage file from the analysis"
    exit 1
  }
}
puts "handoff_ir: voltages of VDD and VSS in $data_dir"
