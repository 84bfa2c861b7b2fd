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
