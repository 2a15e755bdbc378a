include = "signoff/bank_slice.limits.toml"
design = "designs/bank_slice.json"

[files]
synth = "build/bank_slice/1_synth.v"
odb = "build/bank_slice/6_final.odb"
gds = "build/bank_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
