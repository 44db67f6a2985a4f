# Slice top, E0
include = ["signoff/pme_top_d0.limits.toml", "signoff/pme_top.feed.toml"]
design = "designs/pme_top_e0.json"

[files]
synth = "build/pme_top_e0/synth.v"
def = "build/pme_top_e0/final.def"
gds = "build/pme_top_e0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_top.d0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_top.d0.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "pme_bank"
lef = "build/pme_bank_d0/views/pme_bank.lef"
gds = "build/pme_bank_d0/final.gds"
lib = { slow = "build/pme_bank_d0/views/pme_bank_ss.lib", typical = "build/pme_bank_d0/views/pme_bank_tt.lib", fast = "build/pme_bank_d0/views/pme_bank_ff.lib" }

[[macro]]
name = "pme_result"
lef = "build/pme_result_d0/views/pme_result.lef"
gds = "build/pme_result_d0/final.gds"
lib = { slow = "build/pme_result_d0/views/pme_result_ss.lib", typical = "build/pme_result_d0/views/pme_result_tt.lib", fast = "build/pme_result_d0/views/pme_result_ff.lib" }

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

# E0 is a change in metal alone on the routed D0 top with its spare cells.
[frozen]
start = "build/pme_top_d0/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the table write lock is wired from spare cells, so every cell, its master and its place, fill included, stay as in D0"
