* Model cards of a device type that the simulator does not have
.model nmos_rvt bsimcmg_missing type = 1 igcmod = 1
.model pmos_rvt bsimcmg_missing type = -1 igcmod = 1
