include = ["signoff/cardigan_cpe.limits.toml", "signoff/cardigan_cpe.sources.toml"]
design = "$eco/design.json"

# Release 1.2.1 as eco/eco.mk places it, the final database that it starts
# from, and the base run for the rebuilt files
[vars]
eco = "build/eco_drops"
base = "build/cardigan_cpe/final"
run = "build/flow/run"

[files]
synth = "$eco/synth/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# The change rewires placed spares on M1 to M4 and their vias. Every layer
# that it leaves alone keeps its wires, vias and fill exactly.
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change of release 1.2.1: the drop rule of the command queue and DROPS on placed spares, and metal revision bit 0 moved to its spare high tie"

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

[[rebuilt]]
committed = "signoff/cardigan_cpe.sources.toml"
built = "$run/reports/sources.toml"

[[rebuilt]]
committed = "rtl/cpe_tables_pkg.sv"
built = "build/generated/cpe_tables_pkg.sv"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[5]", "s_axis_tuser[6]", "s_axis_tuser[7]", "s_axis_tuser[8]",
         "s_axis_tuser[9]", "s_axis_tuser[10]", "s_axis_tuser[11]", "s_axis_tuser[12]"]
reason = "the occasion number in tuser[12:5] travels with the estimates for the host, and the block does not use it (interface, section Input stream)"
