# RXU descriptor partition, release 1.2 change logic on its own (ps, fF)

# main clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]

# The inputs are register outputs and SRAM read data of the partition, and the outputs drive register D pins and
# SRAM inputs, so each side gets the delay of a register or an SRAM output and of an SRAM input's setup.
set_input_delay 200 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 150 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 2 [all_outputs]
