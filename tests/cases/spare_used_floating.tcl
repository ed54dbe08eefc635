# Fault: the used NAND of island 19 with input B on no net
source [file dirname [info script]]/spare_used.tcl
set nand [[ord::get_db_block] findInst spare_19_nand_1]
$nand setDoNotTouch 0
[$nand findITerm B] disconnect
$nand setDoNotTouch 1
puts "spare_used_floating: spare_19_nand_1/B on no net"
