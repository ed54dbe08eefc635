# Macro placement by query, on a pitch that keeps pin stubs on tracks

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc macros_matching {block patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend group $inst
      }
    }
    if {[llength $group] == 0} {
      error "macros: no macro instance matches $pattern"
    }
    lappend found {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group]
  }
  return $found
}

if {$level eq "rxu_top"} {
  dict for {name place} $partition_place {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
} else {
  # Two columns flush with the west and east core edges, pins towards the centre
  foreach side {WEST EAST} {
    set column [macros_matching $block $::env(MACRO_$side)]
    set column_height [expr {$::env(MACRO_GAP) * ([llength $column] - 1)}]
    foreach inst $column {
      set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu)}]
    }
    set y [expr {[snap_down [expr {($height - $column_height) / 2.0}] $::env(MACRO_PITCH_Y)] + $column_height}]
    foreach inst $column {
      set master [$inst getMaster]
      set macro_width [expr {[$master getWidth] / double($dbu)}]
      set y [snap_down [expr {$y - [$master getHeight] / double($dbu)}] $::env(MACRO_PITCH_Y)]
      set x [expr {$side eq "WEST" ? 0.0 : $width - $macro_width}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $::env(MACRO_ORIENT_$side) -exact
      set y [expr {$y - $::env(MACRO_GAP)}]
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
