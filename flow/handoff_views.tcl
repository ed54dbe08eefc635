# Hand-off views of a routed level, one kind or one corner a run (mk/handoff.mk):
#   VIEW=abstract                the top's LEF abstract, for the tile that instantiates it
#   VIEW=slow, typical or fast   the top's Liberty timing view of that corner
#   VIEW=sdc                     a level's constraints as read in mode MODE at corner CORNER, written out resolved
#   VIEW=readback                a LEF read back with the kit's LEFs, its macro's pins written out for the check
# Outputs go to HANDOFF_OUT; the level's own build folder is only read.
source [file dirname [info script]]/settings.tcl

set view $::env(VIEW)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

# Liberty of a corner: the cells, the level's SRAMs and the partitions' own views of that corner
proc read_corner_libs {corner} {
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  foreach partition $::env(BLACK_BOXES) {
    set lib $::env(BUILD_ROOT)/$partition/${partition}_$corner.lib
    if {![file isfile $lib]} {
      error "handoff_views: no $corner view of the partition $partition at $lib"
    }
    read_liberty $lib
  }
}

# The level's parasitics, from the SPEF that the hand-off delivers. A name that the netlist lacks stops the run.
proc read_level_spef {} {
  tee -variable text -quiet [list read_spef $::env(LEVEL_SPEF)]
  set unmatched [regexp -all -inline -line {^.*STA-16(?:47|50|54)\].*$} $text]
  if {[llength $unmatched]} {
    error "handoff_views: $::env(LEVEL_SPEF) names [llength $unmatched] objects that the design lacks, such as\
      [lindex $unmatched 0]"
  }
  tee -variable text -quiet {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "handoff_views: no count of unannotated drivers in\n$text"
  }
  puts "handoff_views: $count drivers without parasitics after reading $::env(LEVEL_SPEF)"
}

if {$view eq "abstract"} {
  # Every routing layer is closed over the die but for the pins' edges and the supply straps of the top layer, which
  # the tile reaches from above. Wires in those openings stay in the abstract as they are, unbloated.
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set die [$block getDieArea]
  set inset [expr {round($::env(ABSTRACT_PIN_INSET) * $dbu)}]
  set clearance [expr {round($::env(ABSTRACT_STRAP_CLEARANCE) * $dbu)}]
  set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  if {$top_layer eq "NULL"} {
    error "handoff_views: no layer $::env(MAX_ROUTING_LAYER)"
  }
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    set name [$layer getName]
    if {$type eq "IMPLANT"} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
      continue
    }
    if {$type ne "ROUTING" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
      continue
    }
    if {$name eq $::env(PIN_LAYER_VERTICAL)} {
      # Pins on the north and south edges
      odb::dbObstruction_create $block $layer [$die xMin] [expr {[$die yMin] + $inset}] [$die xMax] [expr {[$die yMax] - $inset}]
    } elseif {$name eq $::env(PIN_LAYER_HORIZONTAL)} {
      # Pins on the west and east edges
      odb::dbObstruction_create $block $layer [expr {[$die xMin] + $inset}] [$die yMin] [expr {[$die xMax] - $inset}] [$die yMax]
    } elseif {$name eq $::env(PDN_PIN_LAYER)} {
      # Open over each supply strap of the layer and its clearance, closed between them
      set open {}
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
          continue
        }
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $name} {
              lappend open [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
          }
        }
      }
      if {![llength $open]} {
        error "handoff_views: no supply pin on $name"
      }
      set left [$die xMin]
      foreach band [concat [lsort -integer -index 0 $open] [list [list [$die xMax] [$die xMax]]]] {
        lassign $band low high
        if {$low > $left} {
          odb::dbObstruction_create $block $layer $left [$die yMin] [expr {min($low, [$die xMax])}] [$die yMax]
        }
        set left [expr {max($left, $high)}]
      }
    } else {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_factor 0 $out_dir/$level.lef
  exec $::env(PYTHON) [file dirname [info script]]/abstract_pins.py $out_dir/$level.lef >@ stdout
} elseif {$view in {slow typical fast}} {
  # The top as one cell of one corner: a run a corner, as with the partitions' views, so that no corner's
  # clock-to-output stands in another's
  read_db $::env(INPUT_DB)
  read_corner_libs $view

  # The view's constraints leave out every driving cell, which the model would count into each arc
  set handle [open $::env(SDC)]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend lines $line
    }
  }
  close $handle
  set view_sdc $::env(HANDOFF_WORK)/${level}_views_$view.sdc
  file mkdir $::env(HANDOFF_WORK)
  set handle [open $view_sdc w]
  puts $handle [join $lines \n]
  close $handle

  read_level_spef
  set ::env(SIGNOFF_MODE) flow
  set ::clock_tree_built 1
  read_sdc $view_sdc
  source $::env(RC_SETTINGS)

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/${level}_$view.lib
} elseif {$view eq "sdc"} {
  # A level's constraints as the layout tool resolves them, read as sign-off reads them: the level's SPEF first, then
  # the SDC with SIGNOFF_MODE set to MODE and the tree built, at one corner. The port budgets count from the register
  # nearest the mean clock arrival, which the SDC picks when it is read, so the written file holds this corner's pick.
  set mode $::env(MODE)
  set corner $::env(CORNER)
  if {$mode ni {func shift}} {
    error "handoff_views: unknown mode $mode"
  }
  if {$corner ni {slow typical fast}} {
    error "handoff_views: unknown corner $corner"
  }
  read_db $::env(INPUT_DB)
  read_corner_libs $corner
  read_level_spef
  unset -nocomplain ::env(PARTITION_VIEWS)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  report_worst_slack -max
  report_worst_slack -min
  write_sdc -no_timestamp $::env(SDC_OUT)
} elseif {$view eq "readback"} {
  # The technology and cell LEFs, then the LEF under test; its macro's size and pin shapes as the tool read them
  set report $::env(READBACK_REPORT)
  file delete -force $report
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  tee -variable text -quiet [list read_lef $::env(READBACK_LEF)]
  puts $text
  set master [[ord::get_db] findMaster $::env(READBACK_MACRO)]
  set handle [open $report.tmp w]
  puts $handle "readback lef $::env(READBACK_LEF)"
  foreach line [split $text \n] {
    if {[regexp {\[(ERROR|WARNING) } $line]} {
      puts $handle "message $line"
    }
  }
  if {$master eq "NULL"} {
    puts $handle "macro $::env(READBACK_MACRO) none"
  } else {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $handle [format "macro %s size %.3f %.3f" [$master getName] [expr {[$master getWidth] / double($dbu)}] \
      [expr {[$master getHeight] / double($dbu)}]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          puts $handle [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getSigType] \
            [$mterm getIoType] [expr {$layer eq "NULL" ? "none" : [$layer getName]}] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }
  puts $handle "end"
  close $handle
  file rename -force $report.tmp $report
} else {
  error "handoff_views: unknown view $view"
}
