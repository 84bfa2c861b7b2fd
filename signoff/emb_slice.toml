include = "signoff/emb_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

[power]
mode = "func"
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeregfile_128x64 = 0.8
# bumps at 50 um per rail, VSS offset by half a pitch in both directions, each fed on its nearest M9 strap
sources.VDD = [["M9", 38.08, 33.0], ["M9", 81.28, 33.0], ["M9", 135.28, 33.0], ["M9", 189.28, 33.0], ["M9", 38.08, 83.0], ["M9", 81.28, 83.0], ["M9", 135.28, 83.0], ["M9", 189.28, 83.0], ["M9", 38.08, 133.0], ["M9", 81.28, 133.0], ["M9", 135.28, 133.0], ["M9", 189.28, 133.0]]
sources.VSS = [["M9", 13.88, 8.0], ["M9", 57.08, 8.0], ["M9", 111.08, 8.0], ["M9", 165.08, 8.0], ["M9", 208.28, 8.0], ["M9", 13.88, 58.0], ["M9", 57.08, 58.0], ["M9", 111.08, 58.0], ["M9", 165.08, 58.0], ["M9", 208.28, 58.0], ["M9", 13.88, 108.0], ["M9", 57.08, 108.0], ["M9", 111.08, 108.0], ["M9", 165.08, 108.0], ["M9", 208.28, 108.0], ["M9", 13.88, 158.0], ["M9", 57.08, 158.0], ["M9", 111.08, 158.0], ["M9", 165.08, 158.0], ["M9", 208.28, 158.0]]

[[coverage.exclude]]
module = "flush_ctrl"
text = ["default: state_q <= IDLE;"]
reason = "state_q is reset to IDLE and every arm assigns one of the five codes of state_t, so the three unused codes never occur"

[[coverage.exclude]]
module = "reg_bridge"
text = ["default: begin"]
reason = "core_state_q is reset to CORE_IDLE and every arm assigns one of the three codes of core_state_t, so the fourth code never occurs"

[[coverage.exclude]]
module = "lane"
text = ["lfsr <= seed_value == 32'd0 ? RESET_SEED : seed_value;"]
reason = "ctrl_regs already replaces a written zero by the lane's reset seed and loads seed_value at the edge before seed_wr, so seed_value is never zero while seed_wr is high"

[[coverage.exclude]]
module = "lane_group"
text = ["if (job_far) begin"]
reason = "at LANES = 4 a group has four phases a window and far_match is the constant zero, so job_far never rises; the arm serves LANES = 8 only"

[[coverage.exclude]]
module = "lookup"
text = ["default: if (~dbg_req) dbg_state_q <= 2'd0;"]
reason = "ctrl_regs drops dbg_req at the edge at which dbg_state_q enters 2, and a new debug read needs the bridge to accept a new request first, which takes at least two more edges, so state 2 always lasts one cycle"
