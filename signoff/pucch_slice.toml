include = "signoff/pucch_slice.limits.toml"
design = "designs/pucch_slice.json"

[files]
synth = "build/flow/slice/1_synth.v"
odb = "build/flow/slice/6_final.odb"
gds = "build/flow/slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pucch_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pucch_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# Every port meets a top register across the channel; the top's side takes 60% of the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
