# Fill, final database, netlist and timing
set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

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
