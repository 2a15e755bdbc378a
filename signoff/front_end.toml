include = "signoff/front_end.limits.toml"
design = "designs/front_end.json"

[files]
synth = "build/front_end/1_synth.v"
odb = "build/front_end/6_final.odb"
gds = "build/front_end/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/front_end.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/front_end.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
