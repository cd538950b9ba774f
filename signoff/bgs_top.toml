# Zebulon-BGS top level: implementation settings
include = "signoff/bgs_top.limits.toml"
design = "designs/bgs_top.json"

[files]
synth = "build/bgs_top/synth.v"
def = "build/bgs_top/final.def"
gds = "build/bgs_top/final.gds"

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
lef = "build/bgs_lane/bgs_lane.lef"
gds = "build/bgs_lane/final.gds"
lib = { slow = "build/bgs_lane/bgs_lane.lib", typical = "build/bgs_lane/bgs_lane_tt.lib", fast = "build/bgs_lane/bgs_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties the top's own scan_out bits low"

# configuration group, status snapshot and resets between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is synchronized into both domains"

# With scan_en held low the scan ports carry no functional value, so functional mode gives
# them no outside delay; shift mode times the chains.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# In shift mode every port keeps the tightest functional budget at the 10 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
