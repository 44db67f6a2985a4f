# Slice top, C0 change on the routed B0 top
include = ["signoff/pme_top.limits.toml", "signoff/pme_top.feed.toml"]
design = "designs/pme_top_c0.json"

[files]
synth = "build/pme_top_c0/synth.v"
def = "build/pme_top_c0/final.def"
gds = "build/pme_top_c0/final.gds"

# B0's 10 ps of hold uncertainty and 120 ps of data transition stand in these
# constraints, since the locked limits already set both keys and a second value is refused.
[[mode]]
name = "func"
sdc = ["constraints/pme_top.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_top.b0.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "pme_bank"
lef = "build/pme_bank_b0/views/pme_bank.lef"
gds = "build/pme_bank_b0/final.gds"
lib = { slow = "build/pme_bank_b0/views/pme_bank_ss.lib", typical = "build/pme_bank_b0/views/pme_bank_tt.lib", fast = "build/pme_bank_b0/views/pme_bank_ff.lib" }

[[macro]]
name = "pme_result"
lef = "build/pme_result_b0/views/pme_result.lef"
gds = "build/pme_result_b0/final.gds"
lib = { slow = "build/pme_result_b0/views/pme_result_ss.lib", typical = "build/pme_result_b0/views/pme_result_tt.lib", fast = "build/pme_result_b0/views/pme_result_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "pb_rst_n"]
modes = ["func"]
reason = "each reset is asserted and released through two flip-flops on its own clock"

[[allow]]
what = "unread_input"
names = ["axi_wstrb", "scan_mode"]
reason = "byte strobes are ignored by the specification, and scan_mode has no function with muxed scan flops and no asynchronous resets"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# C0 adds the response decode and the bridge's region gate on the routed B0 top.
# The tie cell of axi_bresp and axi_rresp loses its loads and is removed. The fill
# that the added cells replace is not counted as placement (reports/eco/changes.tsv lists it).
[frozen]
start = "build/pme_top_b0/final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = ["_06523_"]
reason = "_06523_ is the tie cell of the response ports, which the decode now drives"

# Added, resized and removed at most 1% of the B0 top's cells
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_resized + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 1
