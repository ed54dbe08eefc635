# A test case of the hand-off SDC copy: the mode selection is as expected, but the period comes from another variable
# of the environment, which a copy with the mode fixed can't carry. scripts/handoff_sdc.py must fail.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "handoff_sdc_unknown_variable.sdc: unknown mode $mode"
}
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
