include = ["signoff/front_end.limits.toml", "signoff/macros.toml"]
design = "designs/front_end.json"

# the database judged; an earlier stage can be named while working (-D stage=3_3_place)
[vars]
stage = "6_final"

[files]
synth = "build/front_end/1_synth.v"
odb = "build/front_end/$stage.odb"
gds = "build/front_end/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/front_end.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/front_end.sdc"]

# every port is registered inside, so the top's wiring and the far register take 861 ps of the core period
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.861]
output_ns = [0.0, 0.861]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
