# Scan flops: each plain flop becomes its scan twin; SI and SE stay open until the chains are
# stitched by location after global placement

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/floorplan/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The flops that the map names, before any is replaced
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_master_map [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_master_map [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}

# Flops that keep no scan twin: the reset synchronizers' asynchronous flops
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match "SDFH*" $master] && ![string match "ICG*" $master]} {
    lappend unscanned "[$inst getName] $master"
  }
}
puts "scan_swap: $swapped flops replaced by scan flops, [llength $unscanned] sequential cells left plain"

file mkdir $build/floorplan
set report [open $build/floorplan/scan_swap.rpt w]
puts $report "scan_flops $swapped"
foreach line $unscanned {
  puts $report "plain $line"
}
close $report

save_stage $build/floorplan/2_scan.odb
