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

source [file dirname [info script]]/route_detail.tcl
lassign [route_in_detail $build_dir/7_route] violations antennas

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
puts "route: extracted, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

# Hold buffers on the paths that miss setup at SS, removed where hold at FF keeps its margin without them. Hold
# repair sizes the port paths for its margin on estimated wires, and on extracted wires some of that is left over.
proc trim_hold_buffers {setup_margin hold_margin} {
  set removed {}
  set ::unread_paths 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
    set hold_path [lindex [find_timing_paths -path_delay min -corner fast -to [get_property $path endpoint] -group_path_count 1] 0]
    if {$hold_path eq ""} {
      continue
    }
    set needed [expr {$setup_margin - [get_property $path slack]}]
    set room [expr {[get_property $hold_path slack] - $hold_margin}]
    set fast_arrival {}
    foreach point [get_property $hold_path points] {
      if {[catch {dict set fast_arrival [get_full_name [get_property $point pin]] [get_property $point arrival]}]} {
        incr ::unread_paths
        continue
      }
    }

    set previous ""
    foreach point [get_property $path points] {
      if {[catch {set name [get_full_name [get_property $point pin]]}]} {
        incr ::unread_paths
        break
      }
      if {$needed > 0 && [regexp {^(hold\d+)/Y$} $name -> inst] && $previous eq "$inst/A" && $inst ni $removed
        && [dict exists $fast_arrival $name] && [dict exists $fast_arrival $previous]} {
        set fast_delay [expr {[dict get $fast_arrival $name] - [dict get $fast_arrival $previous]}]
        set through [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $name] -group_path_count 1] 0]
        if {$through ne "" && $room >= $fast_delay && [get_property $through slack] - $hold_margin >= $fast_delay} {
          lappend removed $inst
          set room [expr {$room - $fast_delay}]
          set needed [expr {$needed - ([get_property $point arrival] - $previous_arrival)}]
        }
      }
      set previous $name
      set previous_arrival [get_property $point arrival]
    }
  }
  if {[llength $removed]} {
    remove_buffers [get_cells $removed]
  }
  puts "route: [llength $removed] hold buffers removed from paths short of setup, $::unread_paths path points unread"
}

# Rounds of repair on the extracted wires while a corner misses. The port paths have the narrowest windows: their
# capture registers can sit early at SS and late at FF against the port's reference register, so setup goes first and
# hold repair then takes only what setup leaves.
for {set round 1} {$round <= $::env(EXTRACTED_REPAIR_ROUNDS)} {incr round} {
  if {[corner_slack slow max] >= $::env(ROUTED_SETUP_MARGIN) && [corner_slack fast min] >= $::env(ROUTED_HOLD_MARGIN) \
    && [corner_slack slow min] >= $::env(ROUTED_HOLD_MARGIN)} {
    break
  }
  global_route -start_incremental
  trim_hold_buffers $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  set_dont_use $::env(HOLD_DONT_USE)
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
  unset_dont_use $::env(HOLD_DONT_USE)
  set_dont_use $::env(DONT_USE)
  detailed_placement
  global_route -end_incremental
  check_placement

  lassign [route_in_detail $build_dir/7_route] violations antennas
  extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
  puts "route: extracted repair round $round, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"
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

# Partition clock pins against their budgets on extracted wires, ahead of the flat run
if {$::env(CLOCK_TRUNK)} {
  source [file dirname [info script]]/clock_trunk.tcl
  trunk_report $build_dir/7_route.clock_pins
}

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def

if {$violations > 0 || $antennas > 0} {
  error "route: $violations router violations and $antennas antenna violations left"
}
