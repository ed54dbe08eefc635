# Outline, rows, macros, taps, corridors and pins
source [file dirname [info script]]/load.tcl

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Measured areas
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
puts "floorplan: standard cells [format %.1f $std_area] um2, macros [format %.1f $macro_area] um2"

# Outline
if {$level eq "rxu_top"} {
  source [file dirname [info script]]/top_outline.tcl
} else {
  # The macro columns and a logic band at each end set the height, the area sets the width
  set core_area [expr {$std_area * $::env(AREA_GROWTH) / ($::env(UTILIZATION) / 100.0) + $macro_area}]
  set height 0
  set columns_width 0
  foreach side {WEST EAST} {
    set column_height [expr {2 * $::env(LOGIC_BAND) - $::env(MACRO_GAP)}]
    set column_width 0
    foreach inst [$block getInsts] {
      foreach pattern $::env(MACRO_$side) {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
          set column_height [expr {$column_height + [snap_up [expr {[[$inst getMaster] getHeight] / double($dbu)}] $::env(MACRO_PITCH_Y)] + $::env(MACRO_GAP)}]
          set column_width [expr {max($column_width, [[$inst getMaster] getWidth] / double($dbu))}]
        }
      }
    }
    set height [expr {max($height, [snap_up $column_height $::env(MACRO_PITCH_Y)])}]
    set columns_width [expr {$columns_width + $column_width + $::env(MACRO_HALO)}]
  }

  # A partition that stands in the top's row takes the row's height, if its macros fit under it
  if {[info exists ::env(PARTITION_HEIGHT)] && $::env(PARTITION_HEIGHT) ne ""} {
    if {$::env(PARTITION_HEIGHT) < $height} {
      error "floorplan: the macro columns need [format %.3f $height] um, more than PARTITION_HEIGHT $::env(PARTITION_HEIGHT) um"
    }
    set height [snap_up $::env(PARTITION_HEIGHT) $::env(MACRO_PITCH_Y)]
  }

  # Sites a multiple of 8 plus 4, so that a mirrored copy keeps its pins on the top's tracks
  set width [expr {max($core_area / $height, $columns_width + $::env(LOGIC_STRIP_MIN))}]
  set sites [expr {int(ceil($width / $::env(SITE_WIDTH) - 1e-9))}]
  set sites [expr {$sites + (12 - $sites % 8) % 8}]
  set width [expr {$sites * $::env(SITE_WIDTH)}]

  # A partition whose outline is fixed keeps its width, and its utilization is measured against it
  if {[info exists ::env(PARTITION_WIDTH)] && $::env(PARTITION_WIDTH) ne ""} {
    set fixed_sites [expr {int(round($::env(PARTITION_WIDTH) / $::env(SITE_WIDTH)))}]
    if {$fixed_sites % 8 != 4 || $fixed_sites * $::env(SITE_WIDTH) < $columns_width + $::env(LOGIC_STRIP_MIN)} {
      error "floorplan: PARTITION_WIDTH $::env(PARTITION_WIDTH) um is not 8n+4 sites or leaves no logic strip"
    }
    puts "floorplan: width fixed at [format %.3f [expr {$fixed_sites * $::env(SITE_WIDTH)}]] um, the area asks for [format %.3f $width] um"
    set width [expr {$fixed_sites * $::env(SITE_WIDTH)}]
  }
}
puts "floorplan: outline [format %.3f $width] x [format %.3f $height] um"

# The rows stop CORE_INSET_Y short of the north and south edges, so that no rail, strap end, via pad or gate cut of an
# edge row reaches past the outline
set inset $::env(CORE_INSET_Y)
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $inset $width [expr {$height - $inset}]] \
  -site $::env(SITE)
source $::env(TRACKS)

# Macros
source [file dirname [info script]]/macros.tcl

# Rows and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Corridors of the top
if {$::env(CORRIDORS)} {
  set corridor_layer [$tech findLayer $::env(CORRIDOR_LAYER)]
  set die [$block getDieArea]
  # A corridor that the north edge cuts stays open to the top as far as the edge
  for {set y $::env(CORRIDOR_OFFSET)} {$y < $height} {set y [expr {$y + $::env(CORRIDOR_PITCH)}]} {
    odb::dbObstruction_create $block $corridor_layer [$die xMin] [expr {round($y * $dbu)}] \
      [$die xMax] [expr {round(min($y + $::env(CORRIDOR_HEIGHT), $height) * $dbu)}]
  }
}

# Pins from the map
set blocks_file $build_dir/2_floorplan.blocks
set handle [open $blocks_file w]
puts $handle "die 0 0 $width $height"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [format "block %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts $handle "port [$bterm getName]"
  }
}
close $handle
exec $::env(PYTHON) [file dirname [info script]]/gen_pins.py --level $level --blocks $blocks_file --out $build_dir/2_pins.tcl
source $build_dir/2_pins.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
