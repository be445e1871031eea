# Timing-driven global placement, before the scan chains are stitched

source [file join [file dirname [info script]] common.tcl]

load_stage $build/floorplan/3_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# Port buffers at their pins, then the port registers beside them, both fixed before the scan
# chains are stitched by location
file mkdir $build/place
set port_buffer_pass functional
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

save_stage $build/place/4_global.odb
