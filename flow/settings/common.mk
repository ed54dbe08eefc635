# Kit
PLATFORM = $(FLOW_HOME)/platforms/asap7
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
LIB_DIR = $(PLATFORM)/lib/NLDM
RC_SETTINGS = $(PLATFORM)/setRC.tcl
TRACKS = $(PLATFORM)/openRoad/make_tracks.tcl

# Synthesis
SLOW_LIBS = $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SLVT_MAX_PERCENT = 32
KEEP_MODULES = rxu_sync* rxu_reset_sync*

# Floorplan
SITE = asap7sc7p5t
SITE_WIDTH = 0.054
MACRO_PITCH_Y = 2.160
MACRO_HALO = 2.160
MACRO_GAP = 2.160
LOGIC_BAND = 8.640
LOGIC_STRIP_MIN = 10.8
# Rows, rails and straps stop a rail pair short of the north and south edges. With the rows on the edge, the M5
# strap ends and their via pads reached 0.023 um past the outline, the edge rows' gate cuts 0.022 um and the M1 and
# M2 rails 0.009 um (top of run R10).
CORE_INSET_Y = 0.54
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25

# Pins
PIN_LAYER_VERTICAL = M5
PIN_LAYER_HORIZONTAL = M6
PIN_WIDTHS = M4 0.024 M5 0.024 M6 0.032 M7 0.032
PIN_CLEARANCE = 0.1
PIN_DEPTH = 0.240

# Corridors of the top on M6
CORRIDOR_LAYER = M6
CORRIDOR_PITCH = 11.52
CORRIDOR_HEIGHT = 3.84
CORRIDOR_OFFSET = 1.92

# Power grid
PDN_RAIL_WIDTH = 0.018
PDN_RAIL_PITCH = 0.54
PDN_M5_WIDTH = 0.12
PDN_M5_SPACING = 0.072
PDN_M5_PITCH = 5.4
PDN_M5_OFFSET = 0.3
PDN_M6_WIDTH = 0.288
PDN_M6_SPACING = 0.096
PDN_M6_OFFSETS = 0.48 6.24
PDN_MACRO_M5_PITCH = 2.7
PDN_MACRO_M5_OFFSET = 1.0
PDN_M6_M7_CUT_PITCH = 0.34 0.08

# Scan
SCAN_PAIRS = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
SCAN_EXCLUDE_MODULES = rxu_sync rxu_reset_sync
SCAN_MAX_LENGTH = 400
SCAN_ENABLE = scan_en
SCAN_IN = scan_in
SCAN_OUT = scan_out

# Placement
PLACE_DENSITY = 0.62
PLACE_PAD = 1

# Abstracts
ABSTRACT_PIN_INSET = 0.5
ABSTRACT_STRAP_CLEARANCE = 0.4

# Corners
FAST_LIBS = $(LIB_DIR)/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz
TYPICAL_LIBS = $(LIB_DIR)/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz
RC_RULES = $(PLATFORM)/rcx_patterns.rules

# Clock tree
SRAM_MASTERS = fakeram* fakeregfile*
SRAM_CLOCK_PINS = clk rclk wclk
CLOCK_WIRE_LAYER = M5
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
CTS_MAX_SKEW = 30
CTS_EXTRA_ARGS =
CLOCK_PORT = clk
CLOCK_TRUNK = 0
CLOCK_GATE_SWAP = ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
SETUP_MARGIN = 5
HOLD_MARGIN = 10
HOLD_DONT_USE = *_ASAP7_75t_R *_ASAP7_75t_L
EXTRACTED_REPAIR_ROUNDS = 6
ROUTED_SETUP_MARGIN = 5
ROUTED_HOLD_MARGIN = 3

# Routing
MIN_CLOCK_LAYER = M4
GLOBAL_ROUTE_ITERATIONS = 100
DETAILED_ROUTE_ITERATIONS = 64

# Finishing
FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
LAYER_TECH = $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS = $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY = fake*
