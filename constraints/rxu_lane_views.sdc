# RXU lane partition timing views: limit on the output loads (fF)

# As in the descriptor partition's views: without a limit the view writer works out the clock pin's minimum period
# with every output at its driver's own limit, and the view claims loads that the lane cannot drive in the period.
# The limit is twice the set_load of the lane's constraints, and the top's capacitance check holds the top to it.
set_max_capacitance 20 [current_design]
