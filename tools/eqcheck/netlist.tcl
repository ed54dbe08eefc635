# Netlist of a placed level for eqcheck, without the physical-only cells
read_db $::env(EQ_DATABASE)
write_verilog -remove_cells $::env(EQ_PHYSICAL_CELLS) $::env(EQ_NETLIST)
