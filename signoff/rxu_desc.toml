include = "signoff/rxu_desc.limits.toml"
design = "designs/rxu_desc.json"

[files]
synth = "build/rxu_desc/1_synth.v"
def = "build/rxu_desc/final.def"
gds = "build/rxu_desc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxu_desc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxu_desc.sdc"]

# static field SRAMs, head and bitmap register files
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# staging SRAMs of the lanes, for the top's testbench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# port budgets
# A quarter of the cycle at each end and half for the top's wire. The hold budgets allow each level's mean register
# clock arrival 25 ps from the common latency budget.
[[timing.port]]
name = ["alloc_*", "done_*", "cmsg_*", "cfg_*", "rst_n", "scan_in*", "scan_out*"]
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

[[allow]]
what = "unread_input"
names = ["cfg_req_data[14]", "cfg_req_data[15]", "cfg_req_data[46]", "cfg_req_data[47]", "cfg_req_data[48]", "cfg_req_data[49]", "cfg_req_data[50]", "cfg_req_data[51]", "cfg_req_data[52]", "cfg_req_data[53]", "cfg_req_data[54]", "cfg_req_data[55]", "cfg_req_data[56]", "cfg_req_data[57]", "cfg_req_data[58]", "cfg_req_data[59]", "cfg_req_data[60]", "cfg_req_data[61]", "cfg_req_data[62]", "cfg_req_data[63]"]
reason = "no register of the map has a field in these data bits, and the specification has writes ignore them"
