# Zebulon-BGS top level, revision eco1: the base top layout with the eco1 lanes
include = "signoff/bgs_top.limits.toml"
design = "build/eco1/bgs_top.json"
patience = 3

# The base layout that the revision keeps. A copy taken while the base is rebuilt can be
# named with -D base=FOLDER.
[vars]
base = "build/bgs_top"

[files]
synth = "build/eco1/bgs_top/synth.v"
def = "build/eco1/bgs_top/final.def"
gds = "build/eco1/bgs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bgs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgs_top.shift.sdc"]

# model read-ahead buffer
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# model writeback buffer
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# line buffer, inside each lane
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# hardened lane partition
[[macro]]
name = "bgs_lane"
lef = "build/eco1/bgs_lane/bgs_lane.lef"
gds = "build/eco1/bgs_lane/final.gds"
lib = { slow = "build/eco1/bgs_lane/bgs_lane.lib", typical = "build/eco1/bgs_lane/bgs_lane_tt.lib", fast = "build/eco1/bgs_lane/bgs_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties the top's own scan_out bits low"

# resets
# The clk synchronizer's test-mode bypass joins rst_n to the input of its second flop. In
# functional mode test_mode is 0, so that path carries nothing and only the two-flop path
# remains; the structure search does not apply the case analysis there. The search finds no
# such path from hresetn into the hclk synchronizer's second flop.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clk_reset.stage2_n"]
modes = ["func"]
reason = "test-mode bypass of the clk reset synchronizer, held off by test_mode = 0 in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
gated_by = ["test_mode"]
reason = "rst_n is asynchronous to both clocks and enters the clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
modes = ["func"]
gated_by = ["test_mode"]
reason = "hresetn may fall at any time, asynchronously to hclk, and enters only the hclk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset.stage2_n", "u_hclk_reset.stage2_n"]
modes = ["func"]
reason = "each synchronized reset is synchronized again into the other domain, so that either reset clears both ends of every handshake"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_link.cfg_ack", "u_link.status_req", "u_regs.status_ack"]
modes = ["func"]
reason = "toggle request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_data"]
to = ["u_link.cfg"]
modes = ["func"]
reason = "the configuration group is held stable until the clk side has seen the synchronized request toggle and loads it"

[[crossing]]
scheme = "qualified"
from = ["u_link.status_data"]
to = ["u_regs.status"]
modes = ["func"]
reason = "the status snapshot is held stable until the hclk side has seen the synchronized request toggle and loads it"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "axi_rlast", "axi_rresp[0]", "axi_bresp[0]"]
reason = "registers are word-wide, so haddr[1:0] is ignored; IDLE and BUSY are both ignored, so htrans[0] is not needed; bursts have a known length, so rlast is not needed; SLVERR and DECERR are told apart by no rule, so bit 1 of each response suffices"

# With scan_en held low the scan ports carry no functional value, so functional mode gives
# them only 50 ps of outside delay; shift mode times the chains.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# In shift mode every port keeps the tightest functional budget at the 10 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# The top's DEF is the base's byte for byte (make copies it), so sign-off refuses it as its
# own start. The base's final netlist is the start instead, which holds ports, netlist,
# clock tree and logic. Placement, pins and outline are those of the copied DEF.
[frozen]
start = "$base/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "ECO 1 changes only the lane; the top keeps the base layout and takes the eco1 lane's abstract and GDS"

# At most 1% of the top's 32,910 cells after synthesis may change. A netlist start gives no
# cells_moved, and the copied DEF moves none.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized"
max = 329
