# Hooks that fit the layout tool (laypnr) to the project's constraints

# laypnr has no SDC all_fanin, only OpenROAD's get_fanin with the same options
if {[info commands all_fanin] eq ""} {
  proc all_fanin {args} {
    return [get_fanin {*}$args]
  }
}

# Wiring faults by metal (opens, dead ends, rings), with laypnr's own check_wiring
proc wiring_faults {} {
  return [check_wiring]
}

# Hold repair whose missing ends are aimed past the margin (laypnr's repair_timing -hold_beyond)
proc repair_hold_beyond {margin beyond} {
  repair_timing -hold -hold_margin $margin -hold_beyond $beyond
}
