# RXU top constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "rxu_top.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# main clock
create_clock -name clk -period [expr {$shift ? 10000.0 : 888.9}] [get_ports clk]

# ring clock
create_clock -name clk_ring -period [expr {$shift ? 10000.0 : 4000.0}] [get_ports clk_ring]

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

# test mode
if {$mode eq "func"} {
  # Functional mode holds the scan enable and the reset bypass of the synchronizers off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$shift} {
  # Shift mode holds the scan enable and the reset bypass of the synchronizers on.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival clk_ring]

# router links
set link_inputs [get_ports {rtr?_flit[*] rtr?_valid}]
set_input_delay {*}$main_edge -max 360 $link_inputs
set_input_delay {*}$main_edge -min 0 $link_inputs
set_output_delay {*}$main_edge -max 360 [get_ports rtr?_credit]
set_output_delay {*}$main_edge -min 0 [get_ports rtr?_credit]

# credit messages
set_input_delay {*}$main_edge -max 360 [get_ports rtr_cmsg_ready]
set_input_delay {*}$main_edge -min 0 [get_ports rtr_cmsg_ready]
set cmsg_outputs [get_ports {rtr_cmsg_data[*] rtr_cmsg_valid}]
set_output_delay {*}$main_edge -max 360 $cmsg_outputs
set_output_delay {*}$main_edge -min 0 $cmsg_outputs

# scratchpad
set_input_delay {*}$main_edge -max 440 [get_ports spm*_ready]
set_input_delay {*}$main_edge -min 0 [get_ports spm*_ready]
set spm_outputs [get_ports {spm*_addr[*] spm*_data[*] spm*_valid}]
set_output_delay {*}$main_edge -max 440 $spm_outputs
set_output_delay {*}$main_edge -min 0 $spm_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_frame[*]}]
set_input_delay {*}$ring_edge -max 1600 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*]}]
set_output_delay {*}$ring_edge -max 1600 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan ports
# Every chain is on one clock: chain 107 holds the ring node's flops on clk_ring and the others are on clk, which the
# stitching and the floorplan check keep so. Each scan port is timed on its own chain's clock. In shift mode both
# clocks carry the tester's 100 MHz clock and the ports get 200 ps outside. In functional mode the ports carry
# nothing, and the far lanes' chains cross most of the die to the west edge, so there they get 20 ps.
set scan_budget [expr {$shift ? 200 : 20}]
set main_inputs {}
set main_outputs {}
for {set chain 0} {$chain < 107} {incr chain} {
  lappend main_inputs "scan_in\[$chain\]"
  lappend main_outputs "scan_out\[$chain\]"
}
set scan_main_inputs [get_ports $main_inputs]
set scan_main_outputs [get_ports $main_outputs]
set_input_delay {*}$main_edge -max $scan_budget $scan_main_inputs
set_input_delay {*}$main_edge -min 0 $scan_main_inputs
set_output_delay {*}$main_edge -max $scan_budget $scan_main_outputs
set_output_delay {*}$main_edge -min 0 $scan_main_outputs
set_input_delay {*}$ring_edge -max $scan_budget [get_ports {scan_in[107]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[107]}]
set_output_delay {*}$ring_edge -max $scan_budget [get_ports {scan_out[107]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[107]}]
if {$mode eq "flow"} {
  # The flow leaves the test controls free, so that the scan enable tree is built and shift paths get hold repair.
  set test_inputs [get_ports {scan_en test_mode}]
  foreach edge [list $main_edge $ring_edge] {
    set_input_delay {*}$edge -max 0 -add_delay $test_inputs
    set_input_delay {*}$edge -min 0 -add_delay $test_inputs
  }
  # The test controls switch only in shift mode, whose clocks run at 10 ns, and hold still in functional mode, so the
  # flow times their long wires across the die to the shift period rather than to the main clock's.
  set_max_delay 10000 -from $test_inputs
}

# resets
# Both resets are asserted at any time and released through two-stage synchronizers, so they keep only a bound of
# one main cycle to the synchronizers and, in test mode, to the registers that they reset.
set reset_inputs [get_ports {rst_n rst_ring_n}]
set_max_delay 888.9 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ring crossing
# The ring node hands requests to clk and responses back by a four-phase handshake with two-stage synchronizers, and
# holds the data stable while the request is up. Paths between the two clocks therefore keep only a bound of one main
# cycle, which limits the skew of the held data against the synchronized request.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
