# Bank partition
include = "signoff/pme_bank.limits.toml"
design = "designs/pme_bank.json"

[files]
synth = "build/pme_bank/synth.v"
def = "build/pme_bank/final.def"
gds = "build/pme_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
