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

# PORTS THE SPECIFICATION LEAVES UNUSED
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "addresses are word aligned and bits [1:0] are ignored, and no writable field is wider than 16 bits, so the upper data half and its two strobes are never read (interface description, register map)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY (interface description, register map)"

# DECKS
# The kit's main decks (front end, back end, wells) run in full. The extra
# decks are left out, as a release of over 10,000 cells leaves them out: in
# top_signoff_1 four of the six ran clean in 20 to 60 minutes each, and two
# ran single-threaded and flat for over three hours without ending.
[decks]
extra_rules = false
