include = "signoff/rxu_top.limits.toml"
design = "design.json"

[files]
synth = "build/rxu_top/1_synth.v"
def = "build/rxu_top/final.def"
gds = "build/rxu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxu_top.sdc"]

# hardened partitions
[[macro]]
name = "rxu_lane"
lef = "build/rxu_lane/rxu_lane.lef"
gds = "build/rxu_lane/final.gds"
lib = { slow = "build/rxu_lane/rxu_lane_slow.lib", typical = "build/rxu_lane/rxu_lane_typical.lib", fast = "build/rxu_lane/rxu_lane_fast.lib" }

[[macro]]
name = "rxu_desc"
lef = "build/rxu_desc/rxu_desc.lef"
gds = "build/rxu_desc/final.gds"
lib = { slow = "build/rxu_desc/rxu_desc_slow.lib", typical = "build/rxu_desc/rxu_desc_typical.lib", fast = "build/rxu_desc/rxu_desc_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "both resets are asserted at any time and released through a two-stage synchronizer in each domain that they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift"]
reason = "test mode passes both resets straight through the synchronizers, so the tester drives them"

# ring crossing, requests into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cross_req*"]
reason = "request level of the four-phase handshake, two stages in clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cross_write*", "u_ring_node.cross_addr*", "u_ring_node.cross_data*"]
reason = "held stable while the request is up, and taken in clk only when the synchronized request starts the access"

# ring crossing, responses into clk_ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_main.main_ack*", "u_ring_main.main_ready*", "u_ring_main.main_up*", "u_ring_main.main_busy*"]
reason = "acknowledge, ready, up and busy levels of the main side, two stages in clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_main.main_status*", "u_ring_main.main_data*"]
reason = "held stable while the acknowledge is up, and taken in clk_ring only after the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# port budgets in shift mode, as in functional mode
[[timing.port]]
name = ["rtr*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["spm*"]
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# The specification sets no budget for the scan ports, which are used in shift mode only. They get 200 ps there,
# each on its own chain's clock, and 20 ps in functional mode, where they carry nothing.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.02]
output_ns = [0.0, 0.02]
