# Instances of a small base for the ECO edit test, as the base's DEF names them
rst_n_pin$_DFF_P_
u_cfg.read_hit$_SDFF_PP0_
u_cfg.response_data[0]$_DFFE_PP_
u_cfg.response_data[1]$_DFFE_PP_
u_cfg.response_data[2]$_DFFE_PP_
u_cfg.response_data[3]$_DFFE_PP_
u_cfg.response_data[4]$_DFFE_PP_
u_cfg.response_data[5]$_DFFE_PP_
u_cfg.response_data[6]$_DFFE_PP_
u_cfg.response_data[7]$_DFFE_PP_
u_cfg.response_data[10]$_DFFE_PP_
u_cfg.response_data[11]$_DFFE_PP_
u_cfg.state[0]$_SDFFE_PP0P_
u_cfg.state[1]$_SDFFE_PP0P_
u_cpl.r3_valid$_SDFF_PP0_
u_tags.g_open[14].u_gate.u_icg
u_tags.g_open[140].u_gate.u_icg
