# A database with faults that check_spares must find, made from one with spares (FAULT_DB) into
# FAULT_OUT: a cell of the start moved by one site, a spare input taken off its tie net and put on
# another spare's output, a spare without dont_touch, a spare turned against its row, and a spare
# off its supply.

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# The first inverter of the start by name, one site to the right
set inverters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R" && ![string match spare_* [$inst getName]]} {
    lappend inverters [$inst getName]
  }
}
set moved [$block findInst [lindex [lsort $inverters] 0]]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 54}] $y
puts "plant: moved [$moved getName] from ($x, $y)"

# spare_g01_inv1_1/A off the tie net, onto the output of spare_g01_inv1_0; dont_touch of the cells
# and the net bars the change and is set again after it
set pair [list [$block findInst spare_g01_inv1_0] [$block findInst spare_g01_inv1_1]]
foreach inst $pair {
  $inst setDoNotTouch 0
}
set driver [[lindex $pair 0] findITerm Y]
set load [[lindex $pair 1] findITerm A]
set tie_net [$load getNet]
$tie_net setDoNotTouch 0
$load disconnect
set net [odb::dbNet_create $block fault_net]
$driver connect $net
$load connect $net
foreach inst $pair {
  $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1
puts "plant: spare_g01_inv1_1/A driven by spare_g01_inv1_0/Y"

[$block findInst spare_g02_nand2_0] setDoNotTouch 0
puts "plant: spare_g02_nand2_0 without dont_touch"

# Turned in place: the same box, the other orientation
set turned [$block findInst spare_g03_nor2_0]
lassign [$turned getLocation] x y
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MX" : "R0"}]
$turned setLocation $x $y
puts "plant: spare_g03_nor2_0 turned to [$turned getOrient]"

# A spare off its supply
set unpowered [$block findInst spare_g04_buf2_0]
$unpowered setDoNotTouch 0
[$unpowered findITerm VDD] disconnect
$unpowered setDoNotTouch 1
puts "plant: spare_g04_buf2_0/VDD disconnected"

file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT)
