# Lane tile, 1.5 GHz grade: sign-off configuration of the hardened tile
include = "signoff/lane_tile_1500.limits.toml"
design = "designs/lane_tile_1500.json"

[files]
synth = "build/1500/lane_tile/synth/lane_tile.v"
def = "build/1500/lane_tile/eco/lane_tile.def"
gds = "build/1500/lane_tile/gds/lane_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_tile/func.sdc"]
vars = { PERIOD_PS = "667" }

[[mode]]
name = "shift"
sdc = ["constraints/lane_tile/shift.sdc"]
vars = { PERIOD_PS = "667" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The plan gives every tile the test pins on its bottom edge. The tile has
# no reset synchronizer, which is all that test_mode bypasses, so the pin
# has no load inside the tile.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "tile pin of the plan with no load in the tile: test_mode bypasses only the reset synchronizers, which stand in the control region"

# The lane straps are tied at the top and never switch
[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "lane number straps, tied to constants in the top and never switching"

# Partition budgets of the tile's ports at 667 ps, derived from one lateral leg of eight
# tile boundaries in the specification's section on the floorplan and timing budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.016, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["wrap*_in*", "pair_wrap_in*", "result_in*", "chain8_in*"]
modes = ["func"]
input_ns = [0.016, 0.524]

[[timing.port]]
name = ["wrap*_out*", "pair_wrap_out*", "result_out*", "chain8_out*", "hold*_out*", "pair_hold_out*", "result_hold_out*"]
modes = ["func"]
output_ns = [-0.020, 0.496]

[[timing.port]]
name = ["chain4_in*"]
modes = ["func"]
input_ns = [0.016, 0.422]

[[timing.port]]
name = ["chain4_out*"]
modes = ["func"]
output_ns = [-0.020, 0.394]

[[timing.port]]
name = ["chain2_in*"]
modes = ["func"]
input_ns = [0.016, 0.371]

[[timing.port]]
name = ["chain2_out*"]
modes = ["func"]
output_ns = [-0.020, 0.343]

[[timing.port]]
name = ["chain1_in*", "pair_in*", "cfg_*_in*", "scan_in*"]
modes = ["func"]
input_ns = [0.016, 0.345]

[[timing.port]]
name = ["chain1_out*", "pair_out*", "cfg_*_out*", "scan_out*"]
modes = ["func"]
output_ns = [-0.020, 0.317]

[[timing.port]]
name = ["sample*"]
modes = ["func"]
input_ns = [0.0, 0.327]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.016, 0.250]

# A buffer of the top's clock tree drives the clock pin
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

# The neighbour's port buffer drives every other input
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_SL"
load_ff = 2
