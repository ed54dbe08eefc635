# Fault: the island farthest from its nearest neighbour removed, cells and tie nets, with every island whose centre
# lies within the reach plus 5 um of its centre. That centre is then more than the reach from every island left, so
# the removal leaves a point of the area beyond the reach, however densely the islands stand.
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
set radius [expr {$::env(SPARE_REACH) + 5.0}]
set centre [dict get $centres $chosen]
set removed {}
dict for {number other_centre} $centres {
  if {hypot([lindex $centre 0] - [lindex $other_centre 0], [lindex $centre 1] - [lindex $other_centre 1]) / $dbu <= $radius} {
    lappend removed $number
  }
}
if {[llength $removed] == [dict size $centres]} {
  error "spare_island_removed: every island lies within $radius um of island $chosen"
}

# Cells and nets are dont_touch, which keeps them from deletion
foreach number $removed {
  set nets [lmap side {high low} {$block findNet spare_${number}_$side}]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst [dict get $members $number] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
puts "spare_island_removed: islands $removed removed, all within $radius um of island $chosen's centre"
