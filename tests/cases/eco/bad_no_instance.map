# expect: matches 0 instances
# r9_valid is not in the base
# registers that the change reads
net reset                 rst_n_pin$*/QN
net scan_en               u_tags.g_open[14].u_gate.u_icg/SE
net event_n               u_cpl.r9_valid$*/QN
net read_n                u_cfg.read_hit$*/QN

# the count over the response's low bits, and the bits above it read as 0
net response_d_old[3:0]   u_cfg.response_data[%]$*/D    3:0
pin response_d[3:0]       u_cfg.response_data[%]$*/D    3:0
tie0 -                    u_cfg.response_data[%]$*/D    7:4

# clocks of the new register and clock gate
clock read_held*          u_cfg.state[0]$*/CLK
clock u_gate.u_icg        u_tags.g_open[14].u_gate.u_icg/CLK
gate u_gate.u_icg         BUFx4_ASAP7_75t_R
