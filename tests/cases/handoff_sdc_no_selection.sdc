# A test case of the hand-off SDC copy: the mode comes from a global variable of the reader, not from the
# expected selection block, so a copy can't fix it. scripts/handoff_sdc.py must fail.
set mode $::sdc_mode
if {$mode ni {func shift flow}} {
  error "handoff_sdc_no_selection.sdc: unknown mode $mode"
}
create_clock -name clk -period [expr {$mode eq "shift" ? 10000.0 : 888.9}] [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
