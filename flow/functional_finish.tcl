# Fill, the final database, DEF and netlist of the functional ECO (flow/functional_eco.tcl)

set ::env(FINISH_INPUT) $::env(BUILD)/eco/9_functional.odb
source [file join [file dirname [info script]] finish.tcl]
