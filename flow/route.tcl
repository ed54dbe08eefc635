# Global route, repair on its wires, detailed route and antennas
set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Global route, and a stop on any overflow. The router can end with edges over their capacity and no error, so the
# total of its final congestion report decides.
tee -variable global_text -quiet [list global_route -guide_file $build_dir/7_route.guide \
  -congestion_report_file $build_dir/7_route.congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -verbose]
puts $global_text
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $global_text -> overflow]} {
  error "route: no final congestion report from global route"
}
set handle [open $build_dir/7_route.overflow w]
puts $handle "overflow $overflow"
close $handle
if {$overflow > 0} {
  error "route: global route overflows by $overflow tracks, see $build_dir/7_route.congestion"
}

estimate_parasitics -global_routing
puts "route: global route, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_dont_use $::env(HOLD_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use $::env(HOLD_DONT_USE)
set_dont_use $::env(DONT_USE)
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
set report $build_dir/7_route.timing
set handle [open $report w]
foreach corner {slow fast} {
  puts $handle "global setup $corner [corner_slack $corner max]"
  puts $handle "global hold $corner [corner_slack $corner min]"
}
close $handle
puts "route: after repair, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

# ASAP7's LEF has no antenna rules, so the check counts nothing there; it stays for kits that have them.
set antennas [check_antennas -report_file $build_dir/7_route.antenna_global]
if {$antennas > 0} {
  repair_antennas
}

# Detailed route, then the router's violations and the antenna check
proc route_in_detail {build_dir} {
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $build_dir/7_route.drc -verbose 1
  set handle [open $build_dir/7_route.drc]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "route: unread lines in the router's violation report"
  }
  set antennas [check_antennas -report_file $build_dir/7_route.antenna]
  puts "route: $violations router violations, $antennas antenna violations"
  return [list $violations $antennas]
}

lassign [route_in_detail $build_dir] violations antennas

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
puts "route: extracted, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

# One round of repair on the extracted wires where a corner still misses. The port paths have the narrowest
# windows, and routing moves them by a few ps either way.
if {[corner_slack slow max] < 0 || [corner_slack fast min] < 0 || [corner_slack slow min] < 0} {
  global_route -start_incremental
  repair_timing -setup
  set_dont_use $::env(HOLD_DONT_USE)
  repair_timing -hold
  unset_dont_use $::env(HOLD_DONT_USE)
  set_dont_use $::env(DONT_USE)
  detailed_placement
  global_route -end_incremental
  check_placement

  lassign [route_in_detail $build_dir] violations antennas
  extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
}

set handle [open $report a]
foreach corner {slow fast} {
  puts $handle "routed setup $corner [corner_slack $corner max]"
  puts $handle "routed hold $corner [corner_slack $corner min]"
}
puts $handle "overflow $overflow"
puts $handle "router violations $violations"
puts $handle "antenna violations $antennas"
close $handle
report_tns >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
report_design_area >> $report
puts "route: final, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def

if {$violations > 0 || $antennas > 0} {
  error "route: $violations router violations and $antennas antenna violations left"
}
