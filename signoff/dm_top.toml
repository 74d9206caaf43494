include = "signoff/dm_top.limits.toml"
design = "design.json"

[vars]
lane_views = "build/dm_lane/results/asap7/dm_lane/base"
dematcher_views = "build/dm_dematcher/results/asap7/dm_dematcher/base"

[files]
synth = "build/dm_top/results/asap7/dm_top/base/1_2_yosys.v"
odb = "build/dm_top/results/asap7/dm_top/base/6_final.odb"
gds = "build/dm_top/results/asap7/dm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dm_top.shift.sdc"]

# In the functional mode the scan ports carry no data, so they get a nominal
# 10% of their chain's clock that keeps them timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# hardened partitions
[[macro]]
name = "dm_lane"
lef = "$lane_views/dm_lane.lef"
gds = "$lane_views/6_final.gds"
lib = { slow = "$lane_views/dm_lane_slow.lib", typical = "$lane_views/dm_lane_typ.lib", fast = "$lane_views/dm_lane_fast.lib" }

[[macro]]
name = "dm_dematcher"
lef = "$dematcher_views/dm_dematcher.lef"
gds = "$dematcher_views/6_final.gds"
lib = { slow = "$dematcher_views/dm_dematcher_slow.lib", typical = "$dematcher_views/dm_dematcher_typ.lib", fast = "$dematcher_views/dm_dematcher_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# crossings, all in the register ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/request$*"]
stages = 3
reason = "ring request toggle; the core passes it through three flops so that it sees the ring reset flag first"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst$*"]
reason = "registered ring reset, seen by the core side of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core/core_ack$*"]
reason = "core acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/request_write*", "u_ring_node/request_address*", "u_ring_node/request_wdata*"]
reason = "request operation, address and data: the low data half is loaded on the ring_clk edge that flips the request toggle and the rest before it, and all of it is held until the response has gone out; the core takes the bus on the clk edge after the toggle leaves its third flop, and the SDC bounds toggle and bus to one clk period, so the bus has settled at least two clk periods before it is taken"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core/core_status*", "u_ring_core/core_rdata*"]
reason = "response status and read data, changed only with the acknowledge toggle and taken once the ring side has seen it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, each into its own reset synchronizer"

# scan of the top's own flops is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own chains are stitched in the layout, and scan_out[3] is tied low in the RTL"
