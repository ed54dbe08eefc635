# Fault: the used NAND of island 19 with input B on a new net that nothing drives
source [file dirname [info script]]/spare_used.tcl
set block [ord::get_db_block]
set nand [$block findInst spare_19_nand_1]
$nand setDoNotTouch 0
set iterm [$nand findITerm B]
$iterm disconnect
$iterm connect [odb::dbNet_create $block eco_spare_19_open]
$nand setDoNotTouch 1
puts "spare_used_undriven: spare_19_nand_1/B on eco_spare_19_open"
