# Zebulon-BGS lane partition, revision eco2: the routed base lane with ECO 2
include = "signoff/bgs_lane.limits.toml"
design = "build/eco2/bgs_lane.json"

# The base layout that the ECO started from. A copy taken while the base is rebuilt can be
# named with -D base=FOLDER.
[vars]
base = "build/bgs_lane"

[files]
synth = "build/eco2/bgs_lane/synth.v"
def = "build/eco2/bgs_lane/final.def"
gds = "build/eco2/bgs_lane/final.gds"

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
names = ["test_mode", "pix_data[8]", "pix_data[9]", "pix_data[10]", "pix_data[11]", "pix_data[16]", "pix_data[17]", "pix_data[18]", "pix_data[19]"]
reason = "the lane has no reset synchronizer, so test_mode has no load; only the upper four bits of Cb and Cr are used, so pix_data[11:8] and [19:16] are unread"

# Lane ports are flop to flop across the top: the lane keeps 413 ps of the 943 ps period
# inside, and 500 ps go to the top's flop, wire and the other side's setup.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The ECO adds logic and four flops, so logic and placement are not held. Clock tree, ports,
# pins, their order and the outline are those of the base. The four BW_FLOOR flops are the
# clock tree's only new sinks, on an existing leaf.
[frozen]
start = "$base/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_ctrl.bw_floor*"]
reason = "ECO 2 is a script on the routed base lane, with clock tree, pins and outline frozen; the BW_FLOOR capture flops join an existing clk leaf"

# At most 1% of the lane's 26,642 cells after synthesis may be added or moved.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 266
