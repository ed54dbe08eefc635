# Fault: the used inverter of island 19 driving the design net that already drives the used NAND's inputs
source [file dirname [info script]]/spare_used.tcl
set inverter [[ord::get_db_block] findInst spare_19_inverter_1]
$inverter setDoNotTouch 0
[$inverter findITerm Y] connect $design_net
$inverter setDoNotTouch 1
puts "spare_used_contention: spare_19_inverter_1/Y on [$design_net getName]"
