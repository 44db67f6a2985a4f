# Result partition, D0
include = "signoff/pme_result_d0.limits.toml"
design = "designs/pme_result_d0.json"

[files]
synth = "build/pme_result_d0/synth.v"
def = "build/pme_result_d0/final.def"
gds = "build/pme_result_d0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_result.d0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_result.d0.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[timing.port]]
name = "ev*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pk_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rb_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "vd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rs_hold"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 4.0

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Gated by their access enables, the register files draw 0.14 to 0.20 mW each
# at 1.1 GHz in Liberty's figures, under the 0.99 mW that the specification
# assumes, so each gets the difference added for power and IR.
[power]
macro_mw.fakeregfile_128x64 = 0.86
