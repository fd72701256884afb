# What the 1.0 GHz and 1.2 GHz configurations share: the flow's results,
# the macros' models and the listed cases

# The flow's results, as the Makefile's RUN and FINAL place them
[vars]
run = "build/flow/run"
final = "build/cardigan_cpe/final"

[files]
synth = "$run/1_synth.v"
odb = "$final/final.odb"
gds = "$final/final.gds"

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
