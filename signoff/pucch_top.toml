include = ["signoff/pucch_top.limits.toml", "signoff/pucch_top.bumps.toml"]
design = "designs/pucch_top.json"
patience = 3

# the divided AXI clock rises with every other core clock edge
related_clocks = [["core_clk", "axi_clk"]]

[vars]
slice = "build/flow/slice"
top = "build/flow/top"

[files]
synth = "$top/1_synth.v"
odb = "$top/8_final.odb"
gds = "$top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pucch_top_func.sdc"]

[[mode]]
name = "muted"
sdc = ["constraints/pucch_top_muted.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pucch_top_shift.sdc"]

[[macro]]
name = "pucch_slice"
lef = "$slice/pucch_slice.lef"
gds = "$slice/8_final.gds"
lib = { slow = "$slice/pucch_slice_slow.lib", fast = "$slice/pucch_slice_fast.lib", typical = "$slice/pucch_slice_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# scan ports, used only in shift, keep half a core period outside
[[timing.port]]
name = "scan_*"
modes = ["func", "muted"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

# the supply request to the board regulator, also half a core period outside
[[timing.port]]
name = "pwr_ag_req"
modes = ["func", "muted"]
output_ns = [0.0, 0.4444]

# In shift every port keeps its functional budget, the tightest of which is 355 ps.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["pwr_ag_good"]
reason = "the board regulator's supply-good has no clock and passes a two-stage synchronizer"

# The result port's valid flag is cleared by rst_n without a clock, so that no
# transfer completes once the reset falls, and rises only after its own stage releases.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_result_queue.u_valid_sync.*"]
reason = "the result port's valid flag and its release stage clear with rst_n by design, and the flag rises only a cycle after the stage"

# scan inputs feed the slices' chains, which take them only with scan_en high
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func", "muted"]
reason = "scan_en is held low in func and muted, so no slice flip-flop takes its scan input"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
reason = "both resets assert without a clock and are released through reset synchronizers"

# Scan flops are swapped in by the flow at the floorplan and the chains stitched after
# global placement, so the synthesized netlist has neither.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement"

# ports that the interface defines and the design has no use for
[[allow]]
what = "unread_input"
names = ["desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "descriptor bits 127 to 113 are reserved, the register file ignores the protection type, and registers are whole 32-bit words"

[[allow]]
what = "constant_output"
names = ["res_data[35]", "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "bit 35 of a result word is zero by its format, and the register file answers every access with OKAY"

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

[[coverage.exclude]]
module = "power_control"
text = ["default: begin"]
reason = "the sequencer state holds only its seven named codes"
