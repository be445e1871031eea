# Spare cells of a database (CHECK_DB, default the final one) against its start layout (CHECK_START, a
# DEF): every spare_* cell placed legally on a row in the row's orientation, dont_touch, supplied,
# every input on a spare tie cell's net (a flop's clock pin may be on a clock net of other
# registers), no output loaded; every cell of the start but fill in its place. Every check prints one
# line; any failure ends the session with status 1.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/${design_top}.odb"}]
set start_def [expr {[info exists ::env(CHECK_START)] ? $::env(CHECK_START) : ""}]
foreach {what path} [list database $database start $start_def] {
  if {$path eq "" || ![file exists $path]} {
    puts "FAIL $what: '$path' is missing (CHECK_DB, CHECK_START)"
    exit 1
  }
}
if {[file extension $start_def] ne ".def"} {
  puts "FAIL start: $start_def is not a DEF; the start layout is read as DEF text"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc result {name problems {detail ""}} {
  if {[llength $problems] == 0} {
    puts "PASS $name $detail"
  } else {
    incr ::failures
    puts "FAIL $name: [llength $problems] problems, first: [lrange $problems 0 4]"
  }
}

proc is_supply {mterm} {
  return [expr {[$mterm getSigType] in {POWER GROUND}}]
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
result present [expr {[llength $spares] > 0 ? {} : [list "no spare_* instance"]}] "[llength $spares] spare cells"

# Rows by height
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set width [expr {[$row getSiteCount] * [$row getSpacing]}]
  dict lappend rows $y [list $x [expr {$x + $width}] [$row getSpacing] [$row getOrient]]
}

# Placement: on a row piece, on its site grid, in its orientation, overlapping no other cell
set problems {}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
foreach inst $spares {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend problems "$name:unplaced"
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set on_row 0
  if {[dict exists $rows $y]} {
    foreach piece [dict get $rows $y] {
      lassign $piece x0 x1 step orient
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
        set on_row 1
        if {([$box xMin] - $x0) % $step != 0} {
          lappend problems "$name:off_site"
        }
        if {[$inst getOrient] ne $orient} {
          lappend problems "$name:[$inst getOrient]_on_$orient"
        }
      }
    }
  }
  if {!$on_row} {
    lappend problems "$name:off_row"
    continue
  }
  foreach other [dict get $occupied $y] {
    lassign $other x0 x1 other_name
    if {$other_name ne $name && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend problems "$name:overlaps:$other_name"
    }
  }
}
result spare_placement $problems

if {[catch {check_placement -report_file_name [file rootname $database]_check_placement.rpt} message]} {
  result check_placement [list $message]
} else {
  result check_placement {} "(whole design)"
}

# dont_touch on the cells and the tie nets; supplies on supply nets
set problems {}
set supplies {}
foreach inst $spares {
  if {![$inst isDoNotTouch]} {
    lappend problems [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[is_supply [$iterm getMTerm]]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend supplies "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && ![$net isDoNotTouch]} {
    lappend problems [$net getName]
  }
}
result dont_touch $problems
result supplies $supplies

# Inputs on the net of a spare tie cell, or a flop's clock pin on a clock net of other registers;
# outputs of the other spares open; tie nets reach spares only
set untied {}
set clocked 0
set loaded {}
set tie_loads {}
foreach inst $spares {
  set name [$inst getName]
  set is_tie [string match TIE* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[is_supply $mterm]} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
      if {[$mterm getSigType] eq "CLOCK" && $driver ne "" && ![string match spare_* [[$driver getInst] getName]]} {
        set on_tree 0
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getSigType] eq "CLOCK" && ![string match spare_* [[$other getInst] getName]]} {
            set on_tree 1
          }
        }
        if {$on_tree} {
          incr clocked
          continue
        }
      }
      if {$driver eq "" || ![string match spare_* [[$driver getInst] getName]] \
          || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend untied "$name/[$mterm getName]"
      }
    } elseif {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        if {!$is_tie} {
          lappend loaded "$name/[$mterm getName]->[[$other getInst] getName]"
        } elseif {![string match spare_* [[$other getInst] getName]]} {
          lappend tie_loads "$name->[[$other getInst] getName]"
        }
      }
      if {[$net getBTermCount] > 0} {
        lappend [expr {$is_tie ? "tie_loads" : "loaded"}] "$name/[$mterm getName]->port"
      }
    }
  }
}
result inputs_tied $untied "($clocked flop clock pins on clock nets of other registers)"
result outputs_open $loaded
result tie_nets_spare_only $tie_loads

# Cells of the start layout, fill aside, in the same place and orientation
set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set start [open $start_def]
set in_components 0
set checked 0
set moved {}
set missing {}
set resized 0
while {[gets $start line] >= 0} {
  if {!$in_components} {
    set in_components [string match "COMPONENTS *" $line]
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
    continue
  }
  if {$master in $filler_masters} {
    continue
  }
  incr checked
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne [dict get $orientations $orient]} {
    lappend moved "$name:($x,$y,$orient)->($now_x,$now_y,[$inst getOrient])"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
close $start
result start_cells_read [expr {$checked > 0 ? {} : [list "no placed component in $start_def"]}] "$checked cells of the start, fill aside"
result start_cells_kept $missing
result start_cells_in_place $moved "($resized resized)"

if {$failures > 0} {
  puts "check_spares: $failures checks failed"
  exit 1
}
puts "check_spares: all checks passed"
