# Fault: island 02 short of its second NAND
set block [ord::get_db_block]
set inst [$block findInst spare_02_nand_2]
if {$inst in {"" NULL}} {
  error "spare_short_island: no spare_02_nand_2 in $::env(INPUT_DB)"
}
# The cell and its tie net are dont_touch, which keeps them from the change, so the marks come off for it and the
# net's goes back on after it
set tie_net [$block findNet spare_02_high]
$tie_net setDoNotTouch 0
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
$tie_net setDoNotTouch 1
