# Clock trees after they are built: insertion delay and skew of each clock at the slow and fast
# corners, over the clock pins of registers and macros, against the flow's targets.
# Every clock and corner prints one line; any failure ends the session with status 1.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/cts/${design_top}_cts.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  exit 1
}
load_stage $database
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Clock arrival at each register and macro clock pin of a clock, the clocks' source pins aside:
# the late arrival is the slow corner's, the early one the fast corner's
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name $pin] in $sources} {
      continue
    }
    # all_registers follows the netlist past case analysis; the pin's own clocks do not
    if {$name ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
      continue
    }
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {$slow eq "" || $fast eq "" || [string is double -strict $slow] == 0 || [string is double -strict $fast] == 0} {
      continue
    }
    lappend late $slow
    lappend early $fast
  }
  if {[llength $late] == 0} {
    puts "FAIL $name: no clock pin has an arrival"
    incr failures
    continue
  }
  foreach corner {slow fast} arrivals [list $late $early] {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    set problems {}
    if {$skew > $clock_skew_limit} {
      lappend problems "skew over $clock_skew_limit"
    }
    if {$latest > $clock_latency_limit} {
      lappend problems "insertion over $clock_latency_limit"
    }
    set figures [format "%d pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" [llength $arrivals] $earliest $latest $mean $skew]
    if {[llength $problems]} {
      puts "FAIL $name $corner: $figures ([join $problems {, }])"
      incr failures
    } else {
      puts "PASS $name $corner: $figures"
    }
  }
}

# Order of a lock loss in the lane FIFOs (rtl/d2d_lane_fifo.sv, "Lock in the core"): the core stops
# its reads two clk edges after the one that launches lock's fall, which holds only if no first
# stage of u_pointer_sync can take the cleared write pointer at that launching edge itself. The PHY
# changes lock no earlier than 177.4 ps (SS) and 92.5 ps (FF) after its clk pin (doc/phy.rst,
# Timing), and the pointer changes later still, behind the word reset and a word-clock edge. So at
# each corner the clock of every such first stage must arrive after the PHY's clk pin by less than
# that, less a hold allowance for the flop (LOCK_HOLD_ALLOWANCE ps overrides it). The arrivals are
# read as above: the late ones for the slow corner, the early ones for the fast corner.
set lock_earliest {slow 177.4 fast 92.5}
set lock_hold_allowance [expr {[info exists ::env(LOCK_HOLD_ALLOWANCE)] ? $::env(LOCK_HOLD_ALLOWANCE) : 20.0}]
set phy_clock [get_pins u_phy/clk]
set first_stages [get_pins {u_rx_a.u_fifo.u_pointer_sync.stage1_q*/CLK u_rx_b.u_fifo.u_pointer_sync.stage1_q*/CLK}]
if {[llength $phy_clock] != 1 || [llength $first_stages] != 14} {
  puts "FAIL lock_order: found [llength $phy_clock] PHY clock pins and [llength $first_stages] first stages, not 1 and 14"
  incr failures
} else {
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set phy_arrival [get_property $phy_clock $property]
    set latest [tcl::mathfunc::max {*}[lmap pin $first_stages {get_property $pin $property}]]
    set lead [expr {$latest - $phy_arrival}]
    set bound [expr {[dict get $lock_earliest $corner] - $lock_hold_allowance}]
    set figures [format "first stages of u_pointer_sync at most %.1f ps after u_phy/clk (%.1f ps), bound %.1f ps" $lead $phy_arrival $bound]
    if {$lead < $bound} {
      puts "PASS lock_order $corner: $figures"
    } else {
      puts "FAIL lock_order $corner: $figures"
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "check_clocks: $failures clock and corner pairs failed"
  exit 1
}
puts "check_clocks: all clocks within the targets"
