# Synthesis
MACRO_LIBS =
MACRO_LEFS =
BLACK_BOXES = rxu_lane rxu_desc

# Floorplan
ASPECT_RATIO = 1.6
TOP_CHANNEL = 10.8
TOP_WEST_MARGIN = 10.8
# A 4.32 um band north of the lanes overflowed global route by 144 tracks with east-west nets (run R06)
TOP_NORTH_MARGIN = 8.64
# The descriptor partition stands at the lanes' height and y, and its column is its own width (plan, Floorplan,
# Compact outline)
TOP_STRIP = 0
TOP_CENTRE_WIDTH = 0
PARTITION_PITCH_X = 0.432
PARTITION_PITCH_Y = 0.064
PARTITIONS = u_lane0 u_lane1 centre u_lane2 u_lane3
PARTITION_ORIENT = u_lane0 R0 u_lane1 R0 u_desc R0 u_lane2 MY u_lane3 MY
UTILIZATION_TOLERANCE = 3

# Routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
# At 0.15 one M4 edge in the crossbar band stayed a track over its adjusted capacity, with free tracks under it (run R08)
ROUTING_ADJUSTMENT = 0.10
CORRIDORS = 0

# Power grid
PDN_PIN_LAYER = M7
PDN_M7_WIDTH = 0.544
PDN_M7_SPACING = 0.192
PDN_M7_PITCH = 10.8
PDN_M7_EDGE_CLEARANCE = 1.0

# Scan
SCAN_CHAINS = 24

# Clock tree
# Flat target for the mean register arrival, in ps from clk, at each corner. The partition clock-pin budgets follow
# from it in CLOCK_BUDGETS. The top's own tree reached a mean of 310 ps at SS and 198 ps at FF in run R09, and the
# targets leave it about 10 ps for the extra stages of the trunk.
CLOCK_TARGET_SLOW = 375
CLOCK_TARGET_FAST = 242
CLOCK_BUDGETS = constraints/clock_budgets.txt
CLOCK_TRUNK = 1
CLOCK_TRUNK_RULE = clock_trunk
CLOCK_TRUNK_ROOT = BUFx12f_ASAP7_75t_SL
CLOCK_TRUNK_BUFFER = BUFx4f_ASAP7_75t_SL
# Buffers a few ps slower than the stage cell at SS, for the last stage of a branch
CLOCK_TRIM_BUFFERS = BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
CLOCK_BRANCH_STAGES = 4
CLOCK_REPEATER = BUFx8_ASAP7_75t_SL
CLOCK_REPEATER_SPACING = 40
CLOCK_STAGES_MAX = 40
