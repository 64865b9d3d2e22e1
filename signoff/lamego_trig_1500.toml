# Lamego-TRIG top level, 1.5 GHz grade: sign-off configuration
include = "signoff/lamego_trig_1500.limits.toml"
design = "design_1500.json"
patience = 3

[files]
synth = "build/1500/lamego_trig/synth/lamego_trig.v"
def = "build/1500/lamego_trig/eco/lamego_trig.def"
gds = "build/1500/lamego_trig/gds/lamego_trig.gds"

[[mode]]
name = "func"
sdc = ["constraints/lamego_trig/func.sdc"]
vars = { PERIOD_PS = "667" }

[[mode]]
name = "shift"
sdc = ["constraints/lamego_trig/shift.sdc"]
vars = { PERIOD_PS = "667" }

# No writable register has a field above bit 15, by the register map of the
# interface description
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits 31:16, which no writable register has, since every written field lies in bits 15:0"

# Crossings between clk and reg_clk, and the resets. The schemes are those
# of the specification's section on resets and of the register port in the
# interface description.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_port.request", "u_control.u_registers.ack", "u_control.u_reset.in_reset"]
reason = "request and acknowledge levels of the register port handshake, and the main domain's reset state, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_reset.u_reset_sync.stages"]
reason = "main reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_control.u_port.u_reset_sync.stages"]
reason = "register port reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.u_port.port_in_reset", "u_control.u_reset.u_reset_sync.stages[1]"]
reason = "reset state of each domain, carried to the other domain through a two-flop synchronizer for assertion and release"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_port.command_write", "u_control.u_port.command_address", "u_control.u_port.command_data"]
reason = "register command held on the register port side from the request until the acknowledge, and taken in the main domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_registers.read_data"]
reason = "read data held in the main domain from the acknowledge until the next request, and taken on the register port side only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "assertion of the main reset: rst_n clears the reset synchronizer at once, and every flop of the domain takes its synchronous reset from the synchronizer's output at the next edges. A flop that goes metastable at the assertion edge is reset again one edge later, while the release is synchronized."

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan data, which the tiles' scan flops take only in the shift mode; in the functional mode scan_en holds every scan multiplexer on its functional input"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The hardened tile of the same grade, from its routed database, each
# corner's timing view written in a session of its own. Its run is the
# grade's own, not the one in the default folder.
[[macro]]
name = "lane_tile"
lef = "build/1500/lamego_trig/tile_tree/lane_tile.lef"
gds = "build/1500/lane_tile/gds/lane_tile.gds"
lib = { slow = "build/1500/lamego_trig/tile_tree/lane_tile_ss.lib", typical = "build/1500/lamego_trig/tile_tree/lane_tile_tt.lib", fast = "build/1500/lamego_trig/tile_tree/lane_tile_ff.lib" }
report = "build/1500/signoff/lane_tile_1500/report.json"
