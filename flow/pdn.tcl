# Power grid of d2dcap: M1/M2 rails, M5 straps at the cell level and over the SRAMs, M5 to M8 via
# stacks at every crossing, the M8/M9 mesh, M7 only in via stacks and the PHY's own stripes. The
# grid itself is defined in pdn_grid.tcl (settings and reasons in settings.tcl).

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/floorplan/2_scan.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] pdn_grid.tcl]

# Each supply reaches every pin
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/floorplan/3_pdn.odb $build/floorplan/3_pdn.def
