include = ["signoff/whitener.limits.toml", "signoff/whitener.power.toml"]
design = "designs/whitener.json"
patience = 4.0
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/whitener/synth.v"
odb = "build/whitener/final.odb"
gds = "build/whitener/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/whitener.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whitener.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rotation_tile"
lef = "build/rotation_tile/rotation_tile.lef"
gds = "build/rotation_tile/rotation_tile.gds"
lib = { slow = "build/rotation_tile/rotation_tile_slow.lib", typical = "build/rotation_tile/rotation_tile_typ.lib", fast = "build/rotation_tile/rotation_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches them, and the RTL ties scan_out low. Tile t chain c runs from scan_in[6t+c] to scan_out[6t+c], and the top's own eight chains use bits 24 to 31"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset enters through reset_sync, two flops on its own clock, which asserts and releases on that clock's edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets released while the chains shift"
