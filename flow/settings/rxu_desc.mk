# Synthesis
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
BLACK_BOXES =

# Floorplan
UTILIZATION = 52
UTILIZATION_TOLERANCE = 2
AREA_GROWTH = 1.14
# The lanes' height, so that the partition stands in the top's row at their height (plan, Floorplan, Compact outline)
PARTITION_HEIGHT = 187.92
MACRO_LEFS = $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
MACRO_WEST = *u_static_low* *u_head0* *u_bitmap0*
MACRO_EAST = *u_static_high* *u_head1* *u_bitmap1*
MACRO_ORIENT_WEST = MY
MACRO_ORIENT_EAST = R0

# Routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
# At 0.2 the configuration pin registers, which now load every cycle, left a 3-track overflow in one spot of
# 2 x 2 um at the north edge (run R07); the top's value routes it with no router violation.
ROUTING_ADJUSTMENT = 0.15
CORRIDORS = 1

# Power grid
PDN_PIN_LAYER = M6

# Scan
SCAN_CHAINS = 20

# Clock tree
# At 30 ps the port pin registers were clocked up to 27 ps ahead of the port's reference register at SS and 22 ps
# behind it at FF, which shut the window between setup and hold on those ports (run R08).
CTS_MAX_SKEW = 10

# Routing repair and the routed ECO
# At 3 ps the flow's own hold at FF read 1.5 ps on cfg_req_write where sign-off read -0.8 ps (run R19).
ROUTED_HOLD_MARGIN = 5

# Setup ECO
# Sign-off's extraction at SS read the port paths up to 6 ps slower than the flow's own: alloc_tag_pin[23] was above
# the 5 ps margin in the flow and -0.7 ps at sign-off (run R16).
SETUP_ECO_MARGIN = 10
