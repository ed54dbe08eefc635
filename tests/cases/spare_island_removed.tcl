# Fault: the island farthest from its nearest neighbour removed, cells and tie nets
# Its own centre is then as far from every other centre as that neighbour, so the removal must leave a point of
# the area beyond the reach. A layout with no such island stops the planting instead of passing the case.
set block [ord::get_db_block]
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
    dict lappend members $number $inst
  }
}
set centres [dict create]
dict for {number insts} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict set centres $number [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chosen ""
set chosen_distance 0
dict for {number centre} $centres {
  set nearest 1e12
  dict for {other other_centre} $centres {
    if {$other ne $number} {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - [lindex $other_centre 0], \
        [lindex $centre 1] - [lindex $other_centre 1]) / $dbu)}]
    }
  }
  if {$nearest > $chosen_distance} {
    set chosen $number
    set chosen_distance $nearest
  }
}
if {$chosen_distance <= $::env(SPARE_REACH) + 1.0} {
  error "spare_island_removed: no island is over [expr {$::env(SPARE_REACH) + 1.0}] um from its nearest neighbour"
}
# Cells and nets are dont_touch, which keeps them from deletion
set nets [lmap side {high low} {$block findNet spare_${chosen}_$side}]
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst [dict get $members $chosen] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "spare_island_removed: island $chosen removed, [format %.1f $chosen_distance] um from its nearest neighbour"
