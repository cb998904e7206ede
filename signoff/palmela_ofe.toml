include = "signoff/palmela_ofe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/palmela_ofe.v"
def = "build/pnr/final.def"
gds = "build/pnr/palmela_ofe.gds"

[[mode]]
name = "func"
sdc = ["constraints/palmela_ofe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palmela_ofe_shift.sdc"]

# Own behavioural models: the kit's OR writes into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
