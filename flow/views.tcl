# Views of a routed partition for the top: the abstract and netlist, or the timing view of one corner
source [file dirname [info script]]/settings.tcl

set view $::env(VIEW)
if {$view eq "lef"} {
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]

  write_verilog $build_dir/$level.v

  # Layers up to M5 closed but for the pins' edge, M6 open over the corridors and the supply straps only
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set die [$block getDieArea]
  set inset [expr {round($::env(ABSTRACT_PIN_INSET) * $dbu)}]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M5] [$die xMin] [expr {[$die yMin] + $inset}] \
    [$die xMax] [expr {[$die yMax] - $inset}]

  set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  set open {}
  for {set y $::env(CORRIDOR_OFFSET)} {$y < $height} {set y [expr {$y + $::env(CORRIDOR_PITCH)}]} {
    lappend open [list $y [expr {$y + $::env(CORRIDOR_HEIGHT)}]]
  }
  set strap_band [expr {2 * $::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING)}]
  foreach offset $::env(PDN_M6_OFFSETS) {
    for {set y $offset} {$y < $height} {set y [expr {$y + $::env(CORRIDOR_PITCH)}]} {
      set low [expr {$y - $::env(PDN_M6_WIDTH) / 2.0 - $::env(ABSTRACT_STRAP_CLEARANCE)}]
      lappend open [list $low [expr {$low + $strap_band + 2 * $::env(ABSTRACT_STRAP_CLEARANCE)}]]
    }
  }
  set bottom 0.0
  foreach band [concat [lsort -real -index 0 $open] [list [list $height $height]]] {
    lassign $band low high
    if {$low > $bottom} {
      odb::dbObstruction_create $block [$tech findLayer M6] [expr {[$die xMin] + $inset}] [expr {round($bottom * $dbu)}] \
        [expr {[$die xMax] - $inset}] [expr {round(min($low, $height) * $dbu)}]
    }
    set bottom [expr {max($bottom, $high)}]
  }

  # Routed wires in the open bands stay in the abstract as they are, unbloated
  write_abstract_lef -bloat_factor 0 $build_dir/$level.lef
  exec $::env(PYTHON) [file dirname [info script]]/abstract_pins.py $build_dir/$level.lef >@ stdout
} else {
  # One corner a run: with several loaded, every view takes the slow corner's clock-to-output
  read_db $::env(INPUT_DB)
  foreach lib [concat $::env([string toupper $view]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }

  # The view's constraints leave out every driving cell, which the model would count into each arc
  set limits [expr {[info exists ::env(VIEW_LIMITS)] ? $::env(VIEW_LIMITS) : ""}]
  set lines {}
  foreach sdc [concat $::env(SDC) $limits] {
    set handle [open $sdc]
    foreach line [split [read $handle] \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend lines $line
      }
    }
    close $handle
  }
  set view_sdc $build_dir/views_$view.sdc
  set handle [open $view_sdc w]
  puts $handle [join $lines \n]
  close $handle

  set ::env(SIGNOFF_MODE) flow
  set ::clock_tree_built 1
  read_sdc $view_sdc
  source $::env(RC_SETTINGS)

  # One set of extraction rules serves every corner, so the slow run writes the SPEF
  if {$view eq "slow"} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $build_dir/$level.spef
    read_spef $build_dir/$level.spef
  } else {
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
  }

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib
  if {$view eq "slow"} {
    # The top's own flow reads the slow view under the partition's plain name
    file copy -force $build_dir/${level}_$view.lib $build_dir/$level.lib
  }
}
