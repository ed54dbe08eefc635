# RXU lane partition constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "rxu_lane.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# main clock
create_clock -name clk -period [expr {$shift ? 10000.0 : 888.9}] [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging SRAMs have only a typical view, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# test mode
if {$mode eq "func"} {
  # Functional mode holds the scan enable off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
  # Shift mode holds the scan enable on.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# A timing view written with a driver on the clock port counts the driver's delay into every arc, so the flow sets
# PARTITION_VIEWS while it writes the views and the clock port is then left undriven.
if {[info exists ::env(PARTITION_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set ::partition_edge [at_mean_arrival clk]

# A partition pin leaves 222 ps of the cycle to its register, a quarter of the cycle at each end and half for the
# top's wire. For hold we assume that each level's mean register clock arrival lands within 25 ps of the flat target
# (375 ps at SS, 242 ps at FF), which the top holds by its clock-pin budgets, so two levels' registers can be clocked
# 50 ps apart. Every output is therefore held 25 ps past this partition's mean edge, and every input may change 25 ps
# before it.
proc input_budget {ports max} {
  set_input_delay {*}$::partition_edge -max $max $ports
  set_input_delay {*}$::partition_edge -min -25 $ports
}
proc output_budget {ports max} {
  set_output_delay {*}$::partition_edge -max $max $ports
  set_output_delay {*}$::partition_edge -min -25 $ports
}

# router link
# The link pins are fed straight from the top's router ports, 360 ps after the edge, plus 40 ps for the top's input
# buffer and wire above the lane.
input_budget [get_ports {link_flit[*] link_valid}] 400
output_budget [get_ports link_credit] 400

# allocation
input_budget [get_ports {alloc_ready alloc_gnt_*}] 667
output_budget [get_ports {alloc_req_* alloc_err_len}] 667

# completion
input_budget [get_ports done_credit] 667
output_budget [get_ports {done_valid done_tag[*] done_seq[*] done_gen}] 667

# crossbar
input_budget [get_ports {xbar_credit xbar_acc_*}] 667
output_budget [get_ports {xbar_valid xbar_addr[*] xbar_data[*] xbar_ctx[*]}] 667

# reset
input_budget [get_ports rst_n] 667

# scan
input_budget [get_ports {scan_in[*]}] 667
output_budget [get_ports {scan_out[*]}] 667
if {$mode eq "flow"} {
  # The flow leaves the scan enable free, so that its tree is built and shift paths get hold repair.
  input_budget [get_ports {scan_en test_mode}] 0
}
