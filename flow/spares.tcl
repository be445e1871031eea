# Spare cells for metal-only fixes, after the clock trees and before routing: groups of small cells
# in free sites of the logic regions (flow/spare_cells.tcl), inputs tied, outputs open, the flops'
# clock pins on the leaf net of the nearest register of the tree. Every other cell stays where it
# is. The stage also writes the placement before the spares, against which make check-spares holds
# the cells of the tree stage in their places.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

load_stage $build/cts/${design_top}_cts.odb
file mkdir $build/spares
write_def $build/spares/6_before_spares.def

set spare_count [insert_spare_cells $build/spares/spare_cells.rpt]
puts "spares: $spare_count spare cells (report $build/spares/spare_cells.rpt)"
global_connect
check_placement

save_stage $build/spares/6_spares.odb $build/spares/6_spares.def
