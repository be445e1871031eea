# Static IR drop of VDD and VSS at the slow corner, fed at the power bumps that flow/bumps.py maps
# onto the M9 straps. Macros draw the specification's powers (typed in below from the requirements;
# the limits file's macro_mw is what the sign-off adds to each macro's Liberty power, not the whole),
# cells a static estimate at the default activity. Sheet and cut resistances are the kit's
# setRC.tcl figures as ir_layers.tcl sets them. The worst drop of each rail, and the worst at
# the PHY's supply pins, must stay within the specification's share of the supply.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/${design_top}.odb"}]
set sources_file [expr {[info exists ::env(CHECK_SOURCES)] ? $::env(CHECK_SOURCES) : "$build/floorplan/power.sources.toml"}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/${design_top}.limits.toml"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build/checks"}]
file mkdir $report_dir
foreach file [list $database $sources_file $limits_file] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

# Drop limit from the limits file
set text [open $limits_file]
set limits [read $text]
close $text
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> drop_limit_pct]} {
  puts "FAIL limits: no ir_drop_pct in $limits_file"
  exit 1
}
# The specification's powers of the macros (requirements, power section): 6 mW per 256x128 RAM,
# 3 mW per 64x64 register file, 2 mW per 256x32 RAM, 45 mW for the PHY tap
set macro_mw {fakeram_256x128 6.0 fakeregfile_64x64 3.0 fakeram7_256x32 2.0 d2d_rxphy 45.0}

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
foreach net {VDD VSS} {
  if {[llength [dict get $points $net]] == 0} {
    puts "FAIL sources: no feed point of $net in $sources_file"
    exit 1
  }
}

load_stage $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# Kit resistances: setRC.tcl gives kohm per um of minimum-width wire and kohm a cut; the kit gives
# M8, M9 and V8 none, so M8 and M9 take M7's sheet resistance and V8 takes V7's cut resistance
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# The kit's slow corner runs at 0.63 V
set supply 0.63
set drop_limit [expr {$supply * $drop_limit_pct / 100.0}]
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow

# Macro powers
set counted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}] -corner slow
    dict incr counted $master
  }
}
foreach master [dict keys $macro_mw] {
  if {![dict exists $counted $master]} {
    puts "FAIL macros: no instance of $master"
    exit 1
  }
}

# Cells: static estimate at the default activity
report_power -corner slow > $report_dir/ir_power.rpt

# Each net from its own bumps, a source per feed point on an M9 strap
set worst {}
foreach net {VDD VSS} volts [list $supply 0.0] {
  set source_file $report_dir/ir_sources_$net.txt
  set out [open $source_file w]
  foreach point [dict get $points $net] {
    lassign $point x y
    puts $out "$x, $y, $m9_strap_width, $volts"
  }
  close $out
  set voltage_file $report_dir/ir_$net.csv
  file delete $voltage_file
  analyze_power_grid -net $net -corner slow -vsrc $source_file -voltage_file $voltage_file \
    -error_file $report_dir/ir_${net}_errors.txt
  if {![file exists $voltage_file]} {
    puts "FAIL $net: no voltage file from the analysis"
    exit 1
  }

  # Worst drop over all pins, and over the PHY's pins
  set text [open $voltage_file]
  gets $text header
  set columns [split [string map {" " ""} $header] ,]
  set instance_column [lsearch -regexp $columns {(?i)^inst}]
  set voltage_column [lsearch -regexp $columns {(?i)^volt}]
  if {$instance_column < 0 || $voltage_column < 0} {
    puts "FAIL $net: unread header '$header' in $voltage_file"
    exit 1
  }
  set all_worst 0.0
  set phy_worst ""
  set rows 0
  while {[gets $text line] >= 0} {
    set fields [split [string map {" " ""} $line] ,]
    set voltage [lindex $fields $voltage_column]
    if {![string is double -strict $voltage]} {
      puts "FAIL $net: unread line '$line' in $voltage_file"
      exit 1
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set all_worst [expr {max($all_worst, $drop)}]
    if {[lindex $fields $instance_column] eq "u_phy"} {
      set phy_worst [expr {$phy_worst eq "" ? $drop : max($phy_worst, $drop)}]
    }
    incr rows
  }
  close $text
  if {$rows == 0 || $phy_worst eq ""} {
    puts "FAIL $net: $rows pins in $voltage_file, PHY pins [expr {$phy_worst eq "" ? "missing" : "present"}]"
    exit 1
  }
  dict set worst $net all $all_worst
  dict set worst $net phy $phy_worst
}

set failures 0
foreach net {VDD VSS} {
  foreach where {all phy} label {"worst pin" "PHY supply pins"} {
    set drop [dict get $worst $net $where]
    set figure [format "%s %s: %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" $net $label [expr {$drop * 1e3}] \
      [expr {100.0 * $drop / $supply}] $supply $drop_limit_pct]
    if {$drop > $drop_limit} {
      puts "FAIL $figure"
      incr failures
    } else {
      puts "PASS $figure"
    }
  }
}
if {$failures > 0} {
  puts "ir_estimate: $failures drops over the limit"
  exit 1
}
puts "ir_estimate: both rails within the limit"
