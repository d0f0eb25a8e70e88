# dfse: the top level, the spine and sixteen hardened tiles
include = "signoff/dfse.limits.toml"
design = "designs/dfse.json"

# axi_clk is clk divided by two outside the block, with rising edges aligned at the pins
related_clocks = [["clk", "axi_clk"]]

# The routed tile's views; CI points this at the placed tile's early views
[vars]
tile_views = "build/tile/views"

[files]
synth = "build/top/synth/dfse.v"
def = "build/top/orfs/results/asap7/dfse/base/6_final.def"
gds = "build/top/orfs/results/asap7/dfse/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfse_shift.sdc"]

[[macro]]
name = "dfse_tile"
lef = "$tile_views/dfse_tile.lef"
gds = "$tile_views/dfse_tile.gds"
lib = { slow = "$tile_views/dfse_tile_SS.lib", typical = "$tile_views/dfse_tile_TT.lib", fast = "$tile_views/dfse_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the spine's flops for scan flops and stitches them ahead of the tiles' chains and into chain 32; the RTL wires only the tiles' chains"

[power]
workload = "case=workload"
