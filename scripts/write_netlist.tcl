# Netlist of a layout stage, without the physical-only cells (taps and fill)
read_db $::env(NETLIST_DB)
write_verilog -remove_cells $::env(NETLIST_PHYSICAL_CELLS) $::env(NETLIST_OUT)
