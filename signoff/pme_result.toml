# Result partition
include = "signoff/pme_result.limits.toml"
design = "designs/pme_result.json"

[files]
synth = "build/pme_result/synth.v"
def = "build/pme_result/final.def"
gds = "build/pme_result/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_result.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_result.shift.sdc"]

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
