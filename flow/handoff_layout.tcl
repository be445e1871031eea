# Hand-off views of the final layout that need no timing library: the netlist with power pins, the
# parasitics and the abstract

source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF)
set handoff_data $::env(HANDOFF_DATA)
read_db $::env(HANDOFF_FINAL)/${design_top}.odb

# Netlist with power pins for integration LVS; fill, decap and tap cells stay out, as in the netlist
# without power pins
write_verilog -include_pwr_gnd -remove_cells [concat $filler_masters [list $tap_master]] \
  $handoff/${design_top}_pg.v

# Parasitics. The kit's rules hold one extraction corner, so one SPEF serves SS, TT and FF. The
# timing reports and the timing models read this file.
set_wire_values
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $handoff/${design_top}.spef

# Abstract: pins as drawn, and every layer that the block uses blocked over the whole outline, since
# the block is routed up to M7 and its grid fills M8 and M9
write_abstract_lef -bloat_occupied_layers $handoff/${design_top}.lef
