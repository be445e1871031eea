# Timing model of the final layout at one corner. Each corner gets a session of its own: with several
# corners loaded, the fast model takes the slow clock-to-output and hides hold at the top.

source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF)
set handoff_data $::env(HANDOFF_DATA)
set corner $::env(VIEW_CORNER)
set libraries [dict create \
  ss [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] \
  tt [concat $::env(TYPICAL_LIBS) $::env(MACRO_TYPICAL_LIBS)] \
  ff [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)]]
if {![dict exists $libraries $corner]} {
  puts "views: unknown corner '$corner', not one of [dict keys $libraries]"
  exit 1
}

define_corners $corner
foreach lib [dict get $libraries $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_FINAL)/${design_top}.odb
read_spef -corner $corner $handoff/${design_top}.spef

# The functional constraints without set_driving_cell: the model would count the clock port's
# driving cell into every arc, and the top brings its own drivers
set source [open $::env(FUNC_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $::env(FUNC_SDC)"
set view_sdc $handoff_data/views_$corner.sdc
set out [open $view_sdc w]
puts -nonewline $out [join $kept "\n"]
close $out

set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -corner $corner -library_name ${design_top}_[string toupper $corner] \
  $handoff/${design_top}_$corner.lib
