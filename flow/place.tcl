# Global placement; after the chains, repair, legalization and placed timing
source [file dirname [info script]]/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$::env(PLACE_STEP) eq "first"} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
  set stage 5_1_place
} else {
  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  check_placement
  set stage 5_3_place

  estimate_parasitics -placement
  set report $build_dir/5_3_place.timing
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} >> $report
  report_checks -path_delay min -group_path_count 3 >> $report
  report_worst_slack -max
}

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
