include = "signoff/emb_slice.limits.toml"
design = "eco2/design.json"
patience = 4

# release 1.1's function with the repairs of eco2/, synthesized and laid out again by release 1.0's flow settings
# with variant 12's clock branches for the tag SRAMs (flow/settings_12)
[files]
synth = "build/flow12/1_synth.v"
odb = "build/flow12/6_final.odb"
gds = "build/flow12/6_final.gds"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the fabric clock tree to the core clock tree, so that shift holds across the skew between the trees"

[[allow]]
what = "constant_output"
names = ["miss_data", "miss_side[29]", "miss_side[30]", "miss_side[31]", "miss_side[32]", "miss_side[33]", "miss_side[34]", "miss_side[35]", "miss_side[36]", "miss_side[37]", "miss_side[38]", "miss_side[39]", "wb_side[37]", "wb_side[38]", "wb_side[39]"]
reason = "a miss request carries only its row ID, so its payload and exponent field are zero, and the reserved sideband bits are driven zero"

[[allow]]
what = "unread_input"
names = ["fill_side[37]", "fill_side[38]", "fill_side[39]", "s_upd_tuser[29]", "s_upd_tuser[30]", "s_upd_tuser[31]", "htrans[0]"]
reason = "reserved fill sideband bits and the unused top bits of TUSER are ignored, and the AHB slave treats sequential and non-sequential transfers alike"

[[crossing]]
scheme = "synchroniser"
from = ["bridge.request_q", "bridge.acknowledge_q", "regs.core_ready_q"]
reason = "request and acknowledge levels of the register bridge's four-phase handshake, and the core's ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "qualified"
from = ["bridge.addr_hold_q", "bridge.write_hold_q", "bridge.wdata_hold_q"]
to = ["bridge.addr_capture_q", "bridge.write_capture_q", "bridge.wdata_capture_q"]
reason = "held in the fabric domain while the request level is high, and captured by the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["bridge.rdata_hold_q"]
to = ["bridge.rdata_capture_q"]
reason = "held in the core domain before the acknowledge rises, and captured by the fabric only once the synchronized acknowledge is seen"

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

# every leaf buffer of the core tree swapped to a BUFx2, timed at TT
[[fault]]
name = "clock_slew"
build = "env CLOCK_SLEW_FAULT_DB=build/flow12/6_final.odb openroad -no_init -no_splash -exit tests/faults/clock_slew.tcl"
command = "env FLOW_BUILD=build/flow12 CORNER=TT MODE=func openroad -no_init -no_splash -exit scripts/clock_slew.tcl"
says = "clock slew: FAIL at TT in func"
needs = ["build/flow12/6_final.odb", "build/flow12/6_final.spef"]
