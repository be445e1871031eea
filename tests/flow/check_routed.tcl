# Result of the flow for CI: no unrouted signal net, no router violation, a buffer at each port, no
# unconstrained endpoint, no negative setup slack at the slow corner nor hold slack at the fast one,
# on extracted parasitics.
# A failure whose key signoff/pending lists is printed as PENDING and passes; any other ends the
# session with status 1.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/${design_top}.odb"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build/checks"}]
if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  exit 1
}
file mkdir $report_dir

# Pending rows: the first word is a key NAME:CHECK or NAME:CHECK:ITEM, with * in NAME and ITEM
set pending {}
if {[file exists $pending_file]} {
  set text [open $pending_file]
  foreach line [split [read $text] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pending [lindex [split $line] 0]
    }
  }
  close $text
  puts "check_routed: [llength $pending] rows in $pending_file"
} else {
  puts "check_routed: no $pending_file, nothing is pending"
}

proc listed {check item} {
  foreach key $::pending {
    set parts [split $key :]
    if {![string match [lindex $parts 0] $::design_top] || [lindex $parts 1] ne $check} {
      continue
    }
    if {[llength $parts] == 2 || [string match [join [lrange $parts 2 end] :] $item]} {
      return $key
    }
  }
  return ""
}

set failures 0
proc result {check item ok figure} {
  if {$ok} {
    puts "PASS $check:$item $figure"
    return
  }
  set key [listed $check $item]
  if {$key ne ""} {
    puts "PENDING $check:$item $figure (listed as $key)"
  } else {
    puts "FAIL $check:$item $figure"
    incr ::failures
  }
}

read_libraries
read_db $database
set block [ord::get_db_block]

# Signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result routing unrouted [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets [lrange $unrouted 0 4]"

# Wiring faults by metal, and the router's own rule check over the whole design
set wiring_faults [wiring_faults]
result routing wiring [expr {$wiring_faults == 0}] "$wiring_faults faults"
set drc_file $report_dir/routed_drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
  puts "FAIL routing:router_violations: no report from the rule check"
  incr failures
} else {
  set text [open $drc_file]
  set drc_text [read $text]
  close $text
  set violations [regexp -all -line {^\s*violation type:} $drc_text]
  if {$violations == 0 && [string trim $drc_text] ne ""} {
    puts "FAIL routing:router_violations: unread report $drc_file"
    incr failures
  } else {
    result routing router_violations [expr {$violations == 0}] "$violations violations, $drc_file"
  }
}

# Port buffers: a signal port that reaches a cell meets one buffer and nothing else; clock ports
# meet their trees
set unbuffered {}
set clock_port_names {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_port_names [$bterm getName]
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] != 1 || ![is_repeater $master] || ![string match "BUF*" [$master getName]]} {
    lappend unbuffered [$bterm getName]
  }
}
result electrical port_buffers [expr {[llength $unbuffered] == 0}] \
  "[llength $unbuffered] ports without a buffer of their own [lrange [lsort -dictionary $unbuffered] 0 4]; clock ports [lsort $clock_port_names]"

# Timing on extracted parasitics with the constraints as after the tree
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(FUNC_SDC)}]
set_wire_values
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained.rpt
set text [open $report_dir/unconstrained.rpt]
set unconstrained 0
set unread {}
foreach line [split [read $text] "\n"] {
  if {[regexp {(\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[string trim $line] ne "" && ![string match {\[INFO*} $line]} {
    lappend unread $line
  }
}
close $text
if {$unconstrained == 0 && [llength $unread] > 0} {
  puts "FAIL constrained:unconstrained: unread line '[lindex $unread 0]' in $report_dir/unconstrained.rpt"
  incr failures
} else {
  result constrained unconstrained [expr {$unconstrained == 0}] "$unconstrained endpoints, $report_dir/unconstrained.rpt"
}

foreach {kind corner mode} {max slow setup min fast hold} {
  set slack [worst_slack -$kind -corner $corner]
  if {![string is double -strict $slack]} {
    puts "FAIL slack:$mode/func/$corner: no slack figure ($slack)"
    incr failures
    continue
  }
  set slack_ps [expr {$slack}]
  result slack $mode/func/$corner [expr {$slack_ps >= 0}] [format "worst %.1f ps" $slack_ps]
  report_checks -path_delay $kind -corner $corner -group_path_count 20 -format end -digits 1 > $report_dir/${mode}_${corner}_ends.rpt
}

if {$failures > 0} {
  puts "check_routed: $failures checks failed"
  exit 1
}
puts "check_routed: all checks pass or are pending"
