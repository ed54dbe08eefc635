# Fault: one SRAM moved a micron into the logic strip, off its pitch and its core edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1000}] [expr {$y + 1000}]
    $inst setPlacementStatus FIRM
    break
  }
}
