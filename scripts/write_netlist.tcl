# Netlist of a placed level, without the physical-only cells
read_db $::env(NETLIST_DB)
write_verilog -remove_cells $::env(NETLIST_PHYSICAL_CELLS) $::env(NETLIST_OUT)
