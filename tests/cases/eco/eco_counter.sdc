# ECO edit test: the change logic on its own (ps, fF)

# main clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]

# register outputs of the base in, register D pins out
set_input_delay 200 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 150 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 2 [all_outputs]
