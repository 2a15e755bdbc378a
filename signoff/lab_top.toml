include = ["signoff/lab_top.limits.toml", "signoff/macros.toml", "signoff/faults.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lab_top/1_synth.v"
odb = "build/lab_top/6_final.odb"
gds = "build/lab_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lab_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lab_top.sdc"]

# scan ports in the clock of their chain: 4 ns outside in shift, the north interface's 500 ps in func
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# constant within each mode
[[timing.port]]
name = ["scan_en", "test_mode"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# partitions, by the views that the flow writes from each placed partition
[[macro]]
name = "front_end"
lef = "build/front_end/views/front_end.lef"
lib = { slow = "build/front_end/views/front_end_ss.lib", typical = "build/front_end/views/front_end_tt.lib", fast = "build/front_end/views/front_end_ff.lib" }
gds = "build/front_end/6_final.gds"

[[macro]]
name = "bank_slice"
lef = "build/bank_slice/views/bank_slice.lef"
lib = { slow = "build/bank_slice/views/bank_slice_ss.lib", typical = "build/bank_slice/views/bank_slice_tt.lib", fast = "build/bank_slice/views/bank_slice_ff.lib" }
gds = "build/bank_slice/6_final.gds"
