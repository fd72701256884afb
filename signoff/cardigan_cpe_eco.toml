include = ["signoff/cardigan_cpe.limits.toml", "signoff/cardigan_cpe.sources.toml"]
design = "$eco/design.json"

# The trial metal change as eco/eco.mk places it, and the final database
# that it starts from
[vars]
eco = "build/eco"
base = "build/cardigan_cpe/final"
run = "build/flow/run"

[files]
synth = "$eco/synth/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Only the revision bit's net is routed again, on M1 to M3. Every other
# layer keeps its wires, vias and fill exactly.
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change: revision bit 0 moves from its low tie to the spare high tie beside it"

[[mode]]
name = "func"
sdc = ["flow/cardigan_cpe.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cardigan_cpe.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL carries the scan ports with scan_out tied low"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[5]", "s_axis_tuser[6]", "s_axis_tuser[7]", "s_axis_tuser[8]",
         "s_axis_tuser[9]", "s_axis_tuser[10]", "s_axis_tuser[11]", "s_axis_tuser[12]"]
reason = "the occasion number in tuser[12:5] travels with the estimates for the host, and the block does not use it (interface, section Input stream)"
