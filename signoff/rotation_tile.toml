include = "signoff/rotation_tile.limits.toml"
design = "designs/rotation_tile.json"

[files]
synth = "build/rotation_tile/synth.v"
odb = "build/rotation_tile/final.odb"
gds = "build/rotation_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rotation_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rotation_tile.sdc"]

# MACROS
# The tile holds no SRAM, but the top's RTL around it in the bench does.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS
# The links and the factor port run between a top flop in the channel and a
# tile flop, and the top's side takes 60% of the period.
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["fwd_*", "ret_*", "fac_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches them into six chains (scan_in[5:0] to scan_out[5:0]) of at most 1,000 flops, and the RTL ties scan_out low"

# STATIC INPUTS
[[crossing]]
scheme = "static"
from = ["cfg_tile"]
reason = "the tile index is tied to a constant at the top and never changes"

# UNREAD TEST INPUT
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile keeps the full set of test ports, but has no logic that test mode changes: its clock gates open on scan_en, and its reset arrives already synchronized from the top, whose synchronizers take test_mode"

# HAND-OFF VIEWS
# The release keeps the tile's abstract and timing views under handoff/, and
# each must equal the one that make writes from the final database.
[[rebuilt]]
committed = "handoff/rotation_tile/rotation_tile.lef"
built = "build/rotation_tile/rotation_tile.lef"

[[rebuilt]]
committed = "handoff/rotation_tile/rotation_tile_*.lib"
built = "build/rotation_tile/rotation_tile_*.lib"
