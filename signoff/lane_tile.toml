# Lane tile: sign-off configuration of the hardened tile
include = "signoff/lane_tile.limits.toml"
design = "designs/lane_tile.json"

[files]
synth = "build/lane_tile/synth/lane_tile.v"
def = "build/lane_tile/place/lane_tile.def"

[[mode]]
name = "func"
sdc = ["constraints/lane_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Partition budgets of the tile's ports, derived from one lateral leg of eight
# tile boundaries in the specification's section on the floorplan and timing budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["wrap*_in*", "pair_wrap_in*", "result_in*", "chain8_in*"]
modes = ["func"]
input_ns = [-0.010, 0.591]

[[timing.port]]
name = ["wrap*_out*", "pair_wrap_out*", "result_out*", "chain8_out*"]
modes = ["func"]
output_ns = [-0.020, 0.575]

[[timing.port]]
name = ["chain4_in*"]
modes = ["func"]
input_ns = [-0.010, 0.471]

[[timing.port]]
name = ["chain4_out*"]
modes = ["func"]
output_ns = [-0.020, 0.455]

[[timing.port]]
name = ["chain2_in*"]
modes = ["func"]
input_ns = [-0.010, 0.411]

[[timing.port]]
name = ["chain2_out*"]
modes = ["func"]
output_ns = [-0.020, 0.395]

[[timing.port]]
name = ["chain1_in*", "pair_in*", "cfg_*_in*", "scan_in*"]
modes = ["func"]
input_ns = [-0.010, 0.381]

[[timing.port]]
name = ["chain1_out*", "pair_out*", "cfg_*_out*", "scan_out*"]
modes = ["func"]
output_ns = [-0.020, 0.365]

[[timing.port]]
name = ["sample*"]
modes = ["func"]
input_ns = [0.0, 0.327]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [-0.010, 0.250]

# A buffer of the top's clock tree drives the clock pin
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2
