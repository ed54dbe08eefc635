# RXU descriptor partition timing views: limit on the output loads (fF)

# Without a limit on the design, the view writer works out the clock pin's minimum period with every output loaded
# to its driver's own limit (92 fF on scan_out[0], whose net also feeds the tag unit's idle logic), where that path
# does not fit in the period. The view then claims loads that the partition cannot drive. The limit is twice the
# set_load of the partition's constraints and above every net on the partition's outputs in the top (9.7 fF of wire
# at the most in the top's slow extraction of run R14), and the top's capacitance check holds the top to it.
set_max_capacitance 20 [current_design]
