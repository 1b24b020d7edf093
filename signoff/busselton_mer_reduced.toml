include = "signoff/busselton_mer_reduced.limits.toml"
design = "design.json"
patience = 4

# s_axi_aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

# build folders: the base outline's and this one's
[vars]
base = "build/busselton_mer"
build = "build/busselton_mer_reduced"

# synth is the base's netlist, which the floorplan stage copies
[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# the base's database after scan stitching: the netlist stays but for buffering and sizing, and the pins
# keep their shapes and order
[frozen]
start = "$base/7_global_place.odb"
keep = ["ports", "logic", "pins", "pin_order"]

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the scan ports stand in the RTL with their outputs tied low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and window word is 32 bits wide, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[31]"]
reason = "no writable register or window word has a bit 31"

# reduced outline for stepping B: the base's 4585.14 um core height, the east edge moved in to 56%
# starting utilization (7.503 mm2 of cells and macros over a 2922.24 um core width), a 2.94 x 4.60 mm die
[[goal]]
figure = "die_area_um2"
min = 13390000
max = 13660000

[[goal]]
figure = "core_height_um"
min = 4585.1
max = 4585.2
