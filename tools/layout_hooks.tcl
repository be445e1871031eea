# Hooks that fit the layout tool (laypnr) to the project's constraints

# laypnr has no SDC all_fanin, only OpenROAD's get_fanin with the same options
if {[info commands all_fanin] eq ""} {
  proc all_fanin {args} {
    return [get_fanin {*}$args]
  }
}
