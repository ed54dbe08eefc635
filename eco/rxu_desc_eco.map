# Where each port of the change logic meets the release 1.1 netlist of the descriptor partition
#
# net   PORT PIN       the port takes the net that is on PIN
# pin   PORT PIN       PIN leaves its net and is driven by the port
# tie0  - PIN          PIN leaves its net and gets a tie-low cell of its own
# clock PATTERN PIN    new registers and clock gates whose names match PATTERN take the clock net on PIN
# gate  PATTERN CELL   the gated clock of each new clock gate that matches PATTERN gets a buffer CELL
#
# PIN is INSTANCE/PIN, and * in an instance name stands for the suffix that synthesis gave a register. A bus port
# takes one pin a bit, with % replaced by the bit's index in the list after the pin, most significant first.

# registers and memories that the change reads
net reset                  rst_n_pin$*/QN
net scan_en                u_errors.g_lane[0].g_kind[6].u_gate.u_icg/SE
net request_valid_n        cfg_valid_held$*/QN
net request_write_n        cfg_write_pin$*/QN
net request_addr_n[15:0]   cfg_addr_pin[%]$*/QN          15:0
net request_slots_n[3:0]   cfg_data_pin[%]$*/QN          19:16
net state_n[2:0]           u_cfg.state[%]$*/QN           2:0
net high_rdata_fields[13:0] u_static_high.u_ram/rd_out[%] 22:16,6:0
net high_rdata_copy[3:0]   u_static_high.u_ram/rd_out[%] 51:48
net low_rdata_slots[3:0]   u_static_low.u_ram/rd_out[%]  19:16
net r1_valid_n             u_cpl.r1_valid$*/QN
net r2_valid_n             u_cpl.r2_valid$*/QN
net r2_match1_n            u_cpl.r2_match1$*/QN
net r2_head_n[15:0]        u_cpl.r2_head[%]$*/QN         15:0
net r3_head_n[15:0]        u_cpl.r3_head[%]$*/QN         15:0
net r2_seq_n[15:0]         u_cpl.r2_seq[%]$*/QN          15:0
net r3_valid_n             u_cpl.r3_valid$*/QN
net r3_error_n             u_cpl.r3_error$*/QN
net r3_lane_n[1:0]         u_cpl.r3_lane[%]$*/QN         1:0
net r3_error_kind_n[2:0]   u_cpl.r3_error_kind[%]$*/QN   2:0

# second cycle of a static write
net state0_d_old           u_cfg.state[0]$*/D
pin state0_d               u_cfg.state[0]$*/D
net response_valid_d_old   u_cfg.response_valid$*/D
pin response_valid_d       u_cfg.response_valid$*/D
net low_enable_old         u_static_low.u_ram/ce_in
pin low_enable             u_static_low.u_ram/ce_in
net high_enable_old        u_static_high.u_ram/ce_in
pin high_enable            u_static_high.u_ram/ce_in
pin high_write             u_static_high.u_ram/we_in
net high_wdata_fields_old[13:0] u_static_high.u_ram/wd_in[%] 22:16,6:0
pin high_wdata_fields[13:0] u_static_high.u_ram/wd_in[%] 22:16,6:0
pin high_wdata_copy[3:0]   u_static_high.u_ram/wd_in[%]  51:48
tie0 -                     u_static_high.u_ram/wd_in[%]  45:32,27:24,13:7

# DESC_HIGH reads the copy as 0
net response_copy_d_old[3:0] u_cfg.response_data[%]$*/D 51:48
pin response_copy_d[3:0]   u_cfg.response_data[%]$*/D    51:48

# LAPPED
net error_kind0_d          u_cpl.r3_error_kind[0]$*/D
net error_kind1_d_old      u_cpl.r3_error_kind[1]$*/D
pin error_kind1_d          u_cpl.r3_error_kind[1]$*/D
net response_count_d_old[31:0] u_cfg.response_data[%]$*/D 31:0
pin response_count_d[31:0] u_cfg.response_data[%]$*/D    31:0

# clocks of the new registers, from their neighbours. The LAPPED counters are read into the configuration port's
# response registers, where placement puts them. Their clock gates take two leaf nets there that feed only the
# open-grant counts' clock gates, so that they see the same insertion as those.
clock u_cfg.static_copy*   u_cfg.state[0]$*/CLK
clock u_cpl.r2_slots*      u_cpl.r2_threshold[0]$*/CLK
clock u_errors.g_lapped[0].* u_tags.g_open[101].u_gate.u_icg/CLK
clock u_errors.g_lapped[1].* u_tags.g_open[101].u_gate.u_icg/CLK
clock u_errors.g_lapped[2].* u_tags.g_open[14].u_gate.u_icg/CLK
clock u_errors.g_lapped[3].* u_tags.g_open[14].u_gate.u_icg/CLK
gate u_errors.g_lapped[*].u_gate.u_icg BUFx12f_ASAP7_75t_SL
