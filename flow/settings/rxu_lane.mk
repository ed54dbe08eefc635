# Synthesis
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib
BLACK_BOXES =

# Floorplan
UTILIZATION = 54
UTILIZATION_TOLERANCE = 2
AREA_GROWTH = 1.20
# The outline of RTL freeze, which the specification's die-area goal holds, so the utilization follows the cells
PARTITION_WIDTH = 66.312
MACRO_LEFS = $(PLATFORM)/lef/fakeram_256x128.lef
MACRO_WEST = *u_stage_a_*
MACRO_EAST = *u_stage_b_*
MACRO_ORIENT_WEST = MY
MACRO_ORIENT_EAST = R0

# Routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
ROUTING_ADJUSTMENT = 0.25
CORRIDORS = 1

# Power grid
PDN_PIN_LAYER = M6

# Scan
SCAN_CHAINS = 16

# Clock tree
# At 30 ps the port pin registers were clocked up to 27 ps ahead of the port's reference register at SS and 22 ps
# behind it at FF, which shut the window between setup and hold on those ports (run R08).
CTS_MAX_SKEW = 10

# Routing repair
# At 3 ps the flow's own hold at FF read 3.2 ps where sign-off read 0.0 on a crossbar-accept port (run R08).
ROUTED_HOLD_MARGIN = 5

# Setup ECO
# As in the descriptor partition: alloc_ready reaches its pin register through the hold buffers and the reset gate,
# and the buffers-only walk left it at -0.1 ps at SS in the flow (run R17).
SETUP_ECO_MARGIN = 10
