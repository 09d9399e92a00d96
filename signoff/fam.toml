include = "signoff/fam.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fam/synth.v"
odb = "build/fam/final.odb"
gds = "build/fam/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fam_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/fam_scan.sdc"]
