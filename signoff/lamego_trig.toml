# Lamego-TRIG top level: sign-off configuration
include = "signoff/lamego_trig.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lamego_trig/synth/lamego_trig.v"
def = "build/lamego_trig/place/lamego_trig.def"

[[mode]]
name = "func"
sdc = ["constraints/lamego_trig/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lamego_trig/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The hardened tile, from its views of the chosen tile stage
[[macro]]
name = "lane_tile"
lef = "build/lamego_trig/tile/lane_tile.lef"
lib = { slow = "build/lamego_trig/tile/lane_tile_ss.lib", typical = "build/lamego_trig/tile/lane_tile_tt.lib", fast = "build/lamego_trig/tile/lane_tile_ff.lib" }
