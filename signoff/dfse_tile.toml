# dfse_tile: the hardened tile as routed by flow/tile
include = "signoff/dfse_tile.limits.toml"
design = "designs/dfse_tile.json"

[files]
synth = "build/tile/synth_o12/dfse_tile.v"
def = "build/tile/orfs/results/asap7/dfse_tile/base/6_final.def"
gds = "build/tile/orfs/results/asap7/dfse_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfse_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfse_tile_shift.sdc"]

# Port budgets of the tile
# Every input is registered at its pin (the sample pins after an AND gate with the input register's
# enable) and every output leaves from a register, so the tile takes 40% of the period on each side
# and the spine the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop after the floorplan, stitches the eight chains by location after global placement, and drives each scan_out pin through an AND gate with scan_en after routing; the RTL ties scan_out low"

[power]
workload = "case=tile_workload"
