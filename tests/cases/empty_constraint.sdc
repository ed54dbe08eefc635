# Fault: a constraint on a port that the lane does not have
source constraints/rxu_lane.sdc
set_input_delay 100 -clock clk [get_ports link_flits]
