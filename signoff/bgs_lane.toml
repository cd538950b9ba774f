# Zebulon-BGS lane partition: implementation settings
include = "signoff/bgs_lane.limits.toml"
design = "designs/bgs_lane.json"

[files]
synth = "build/bgs_lane/synth.v"
def = "build/bgs_lane/final.def"
gds = "build/bgs_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bgs_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgs_lane.shift.sdc"]

# line buffer
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan chains are stitched in layout; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_bw_floor", "test_mode", "pix_data[8]", "pix_data[9]", "pix_data[10]", "pix_data[11]", "pix_data[16]", "pix_data[17]", "pix_data[18]", "pix_data[19]"]
reason = "cfg_bw_floor is the ECO 2 bandwidth floor, present and unread in the base; the lane has no reset synchronizer, so test_mode has no load; only the upper four bits of Cb and Cr are used, so pix_data[11:8] and [19:16] are unread"

# Lane ports are flop to flop across the top: the lane keeps 413 ps of the 943 ps period
# inside, and 500 ps go to the top's flop, wire and the other side's setup.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
