include = "signoff/pucch_slice.limits.toml"
design = "designs/pucch_slice.json"

# another build folder: signoff run ... -D slice=FOLDER
[vars]
slice = "build/flow/slice"

[files]
synth = "$slice/1_synth.v"
odb = "$slice/8_final.odb"
gds = "$slice/8_final.gds"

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

# Scan flops are swapped in by the flow at the floorplan and the chains stitched after
# global placement, so the synthesized netlist has neither.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement"

# code that no input reaches
[[coverage.exclude]]
module = "regenerator"
text = ["3'd1: {c, s} = {13'sd0, 13'sd2048};", "3'd3: {c, s} = {13'sd0, -13'sd2048};"]
reason = "covers of length four take only the phases 0 and 2 (NR physical channels and modulation, orthogonal sequences of PUCCH format 1)"

[[coverage.exclude]]
module = "slice_control"
text = ["if (state[0] == FULL && state[1] == FULL) begin"]
reason = "a full buffer is taken for processing in the cycle after it fills, and the other buffer is then free, filling or in processing, so both are never full together"

[[coverage.exclude]]
module = "slice_control"
text = ["default: phase <= IDLE;"]
reason = "the phase register holds only its six named states"
