# Fill, final database, netlist and timing
set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl

# Fill: decap cells, largest first, then plain filler in the gaps that no decap fits
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

# Decap cells came after routing, so the router's checker looks again. A decap cell beside a marker gives its gap
# to plain filler.
proc decaps_at_markers {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set boxes {}
  foreach line [split $text \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*(violation type|srcs|$)} $line] == 0} {
      error "finish: unread line in the checker's report: $line"
    }
  }
  set decaps {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(DECAP_CELLS)} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMin] <= $x1 * $::dbu && [$box xMax] >= $x0 * $::dbu && [$box yMin] <= $y1 * $::dbu && [$box yMax] >= $y0 * $::dbu} {
        lappend decaps $inst
        break
      }
    }
  }
  return [list [llength $boxes] $decaps]
}

::drt::check_drc -output_file $build_dir/8_finish.drc
lassign [decaps_at_markers $build_dir/8_finish.drc] markers decaps
puts "finish: $markers checker markers after fill, [llength $decaps] decap cells beside them"
if {[llength $decaps] > 0} {
  foreach inst $decaps {
    odb::dbInst_destroy $inst
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  ::drt::check_drc -output_file $build_dir/8_finish.drc
  lassign [decaps_at_markers $build_dir/8_finish.drc] markers decaps
  puts "finish: $markers checker markers with plain filler there"
}
if {$markers > 0} {
  error "finish: $markers checker markers after fill, see $build_dir/8_finish.drc"
}

# Placement repair can take away a tie cell whose only loads left were module ports that nothing inside reads, and
# the module nets then name a neighbouring tie net for those ports, at times a spare island's. Such a port is taken
# off the spare net, so that in the netlist as in the database a spare tie serves its island alone. A spare net with
# any other cell pin on it is left for the spare check to fail.
set released 0
foreach net [get_nets -quiet {spare_*_high spare_*_low}] {
  set ports {}
  set others 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} {
      lappend ports [get_full_name $pin]
    } elseif {![string match spare_* [get_full_name $cell]]} {
      incr others
    }
  }
  if {$others > 0} {
    continue
  }
  foreach port $ports {
    puts "finish: module port $port taken off [get_full_name $net]; nothing inside reads it"
    disconnect_pin [get_full_name $net] $port
    incr released
  }
}
puts "finish: $released module ports taken off spare tie nets"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing and size of the final layout
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
set report $build_dir/final.timing
set handle [open $report w]
foreach corner {slow fast} {
  puts $handle "setup $corner [corner_slack $corner max]"
  puts $handle "hold $corner [corner_slack $corner min]"
}
close $handle
report_tns >> $report
report_tns -min >> $report
report_design_area >> $report
foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $report
  report_clock_skew -corner $corner >> $report
}
puts "finish: setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"
