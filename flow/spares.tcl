# Spare islands: the island table's cells, inputs tied to the island's own tie cells, outputs open
source [file dirname [info script]]/load.tcl

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Island table
set island {}
set handle [open $::env(SPARE_ISLAND)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 4 || ![string is integer -strict [lindex $line 2]]} {
    error "spares: unreadable line in $::env(SPARE_ISLAND): $line"
  }
  lassign $line kind cell count inputs
  if {[[ord::get_db] findMaster $cell] in {"" NULL}} {
    error "spares: no cell $cell in the libraries"
  }
  lappend island [list $kind $cell $count $inputs]
}
close $handle

set island_width 0
set spares_per_island 0
set tie_high ""
set tie_low ""
foreach entry $island {
  lassign $entry kind cell count inputs
  set master [[ord::get_db] findMaster $cell]
  set island_width [expr {$island_width + $count * [microns [$master getWidth]]}]
  if {$kind eq "tie_high"} {
    set tie_high $cell
  } elseif {$kind eq "tie_low"} {
    set tie_low $cell
  } else {
    incr spares_per_island $count
  }
}
if {$tie_high eq "" || $tie_low eq ""} {
  error "spares: the island table has no tie_high or tie_low cell"
}

# Rows of the standard-cell area. At the top, the rows around the partitions: the band under them, the band over
# them, the margins at the west and east edges and the channels between them.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [$row getOrient]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(BLACK_BOXES)} {
    set box [$inst getBBox]
    lappend partitions [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

set regions {}
if {[llength $partitions] == 0} {
  set core [$block getCoreArea]
  lappend regions [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
} else {
  set partitions [lsort -real -index 0 $partitions]
  set low [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
  set high [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]
  set core [$block getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x1 [microns [$core xMax]]
  set y1 [microns [$core yMax]]
  set pieces [list [list $x0 $y0 $x1 $low] [list $x0 $high $x1 $y1] [list $x0 $low [lindex $partitions 0 0] $high] \
    [list [lindex $partitions end 2] $low $x1 $high]]
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    lappend pieces [list [lindex $partitions [expr {$index - 1}] 2] $low [lindex $partitions $index 0] $high]
  }
  foreach piece $pieces {
    lassign $piece left bottom right top
    if {$right > $left && $top > $bottom} {
      lappend regions $piece
    }
  }
}

# Pin corridors: a keep-out around every signal pin of the level
set keepouts {}
set keepout $::env(SPARE_PIN_KEEPOUT)
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend keepouts [list [expr {[microns [$box xMin]] - $keepout}] [expr {[microns [$box yMin]] - $keepout}] \
        [expr {[microns [$box xMax]] + $keepout}] [expr {[microns [$box yMax]] + $keepout}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Sample points of the area, and the legal island centres among them: a row with room for the island's half width
# on both sides, rows above and below, and clear of the keep-outs
set step $::env(SPARE_SAMPLE_STEP)
set half_width [expr {$island_width / $::env(SPARE_ISLAND_ROWS) / 2.0 + 1.0}]
set samples {}
set candidates {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2.0}]
  if {int(round(($y0 - [lindex $rows 0 1]) / $row_height)) % int(round($step / $row_height)) != 0} {
    continue
  }
  for {set x [expr {$x0 + $step / 2.0}]} {$x < $x1} {set x [expr {$x + $step}]} {
    if {![inside $x $y $regions]} {
      continue
    }
    lappend samples [list $x $y]
    if {$x - $half_width >= $x0 && $x + $half_width <= $x1 && ![inside $x $y $keepouts]} {
      lappend candidates [list $x $y]
    }
  }
}
if {[llength $samples] == 0 || [llength $candidates] == 0} {
  error "spares: no standard-cell area found ([llength $samples] points, [llength $candidates] legal centres)"
}
puts "spares: [llength $samples] points of the area, [llength $candidates] legal centres"

# Islands that the cell count asks for, with the growth still to come from repair and the clock tree
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set wanted [expr {int(ceil($::env(SPARE_MIN_PERCENT) / 100.0 * $cells * $::env(SPARE_CELL_GROWTH) / $spares_per_island))}]
puts "spares: $cells cells now, at least $wanted islands for $::env(SPARE_MIN_PERCENT)% after growth $::env(SPARE_CELL_GROWTH)"

# Farthest point first: each island goes to the legal centre nearest the point of the area that is farthest from
# every island so far, until every point is within the reach and the count is met. A point whose nearest legal
# centre already holds an island is as close as it can be, and leaves the search.
set reach $::env(SPARE_PLACE_REACH)
set distance [lrepeat [llength $samples] 1e9]
set settled [lrepeat [llength $samples] 0]
set centres {}
set sum_x 0
set sum_y 0
foreach point $samples {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set far [list [expr {$sum_x / [llength $samples]}] [expr {$sum_y / [llength $samples]}]]
set far_index -1
while {1} {
  lassign $far far_x far_y
  set best ""
  set best_distance 1e9
  foreach candidate $candidates {
    lassign $candidate x y
    set d [expr {hypot($x - $far_x, $y - $far_y)}]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best in $centres} {
    lset settled $far_index 1
  } else {
    lappend centres $best
    lassign $best centre_x centre_y
    set index 0
    foreach point $samples d $distance {
      set new [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}]
      if {$new < $d} {
        lset distance $index $new
      }
      incr index
    }
  }

  set worst -1
  set index 0
  foreach d $distance done $settled {
    if {!$done && $d > $worst} {
      set worst $d
      set far_index $index
    }
    incr index
  }
  if {($worst <= $reach || $worst < 0) && [llength $centres] >= $wanted} {
    break
  }
  if {[llength $centres] > $::env(SPARE_MAX_ISLANDS)} {
    error "spares: over $::env(SPARE_MAX_ISLANDS) islands, and a point is still [format %.1f $worst] um from the nearest"
  }
  set far [lindex $samples $far_index]
}
set worst [tcl::mathfunc::max {*}$distance]
if {$worst > $::env(SPARE_REACH) - 1.0} {
  error "spares: a point of the area is [format %.1f $worst] um from the nearest island centre"
}
puts "spares: [llength $centres] islands, farthest point [format %.1f $worst] um from an island centre"

# Cells of each island, in SPARE_ISLAND_ROWS rows about its centre. Detailed placement legalizes them with the rest.
proc row_at {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 orient
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} {
      return $row
    }
  }
  return ""
}

set site_width $::env(SITE_WIDTH)
set number 0
set spare_cells 0
foreach centre $centres {
  incr number
  set prefix [format "spare_%02d" $number]
  lassign $centre centre_x centre_y
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]

  set placed {}
  foreach entry $island {
    lassign $entry kind cell count inputs
    set master [[ord::get_db] findMaster $cell]
    for {set copy 1} {$copy <= $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie_high" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $high
        } elseif {$kind eq "tie_low" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [expr {$inputs eq "high" ? $high : $low}]
        }
      }
      $inst setDoNotTouch 1
      lappend placed $inst
      if {$kind ni {tie_high tie_low}} {
        incr spare_cells
      }
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1

  # Rows from the centre row downwards and upwards, each filled left to right about the centre
  set rows_used $::env(SPARE_ISLAND_ROWS)
  set first_row [expr {-($rows_used / 2)}]
  set per_row [expr {int(ceil([llength $placed] / double($rows_used)))}]
  for {set row_index 0} {$row_index < $rows_used} {incr row_index} {
    set members [lrange $placed [expr {$row_index * $per_row}] [expr {($row_index + 1) * $per_row - 1}]]
    set y [expr {$centre_y + ($first_row + $row_index) * $row_height}]
    set row [row_at $centre_x $y]
    if {$row eq ""} {
      set row [row_at $centre_x $centre_y]
    }
    lassign $row x0 y0 x1 y1 orient
    set width 0
    foreach inst $members {
      set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    set x [expr {max($x0, min($x1 - $width, $centre_x - $width / 2.0))}]
    set x [expr {$x0 + round(($x - $x0) / $site_width) * $site_width}]
    foreach inst $members {
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y0 * $::dbu)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    }
  }
}
global_connect
puts "spares: $number islands, $spare_cells spare cells and [expr {2 * $number}] tie cells"

write_db $build_dir/5_2_spares.odb
write_def $build_dir/5_2_spares.def
