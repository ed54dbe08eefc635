# expect: nets left without wires: eco_wrap_n
# A changed net's wires removed after routing
odb::dbWire_destroy [[$block findNet eco_wrap_n] getWire]
