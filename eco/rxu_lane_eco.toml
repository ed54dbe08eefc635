# Kept outside the build and CI since the lanes were laid out anew; it ran at commit 61d499e as signoff/rxu_lane_eco.toml
include = "signoff/rxu_lane.limits.toml"
design = "designs/rxu_lane.json"

# The lane of release 1.5: release 1.4's routed lane with the fix wired in metal (mk/metal.mk), proved against the
# fixed RTL synthesized whole
[files]
synth = "build/metal/rxu_lane/1_synth.v"
def = "build/metal/rxu_lane/final.def"
gds = "build/metal/rxu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxu_lane.sdc"]

# staging SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# memories of the descriptor partition, for the top's testbench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# port budgets
# A quarter of the cycle at each end and half for the top's wire. The hold budgets allow each level's mean register
# clock arrival 25 ps from the common latency budget.
[[timing.port]]
name = ["link_*"]
input_ns = [-0.025, 0.4]
output_ns = [-0.025, 0.4]

[[timing.port]]
name = ["alloc_*", "done_*", "xbar_*", "rst_n", "scan_in*", "scan_out*"]
input_ns = [-0.025, 0.667]
output_ns = [-0.025, 0.667]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has synchronous resets only and no test-mode logic; the port keeps its pins alike with the top's test controls"

# A metal-only change: every cell of release 1.4's lane in its place, fill, decap and taps too, the clock tree, the
# pins and the outline. The change may use V1 and M2 to M5, so M6 is held. The check counts a via's enclosures on both
# of its metals, so M1 can't be held here, since each new V1 via lands on a cell's M1 pin; make metal-layers compares
# the GDS layer by layer and shows the M1 mask unchanged.
[frozen]
start = "build/rxu_lane/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6"]
reason = "release 1.5 rewires three spare cells of release 1.4's lane in metal, so the base layers stay as made"
