include = "signoff/cpr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cpr_top/synth/cpr_top.v"
def = "build/cpr_top/final/cpr_top.def"
gds = "build/cpr_top/final/cpr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/views/cpr_tile.lef"
gds = "build/cpr_tile/final/cpr_tile.gds"
lib = { slow = "build/cpr_tile/views/cpr_tile_SS.lib", typical = "build/cpr_tile/views/cpr_tile_TT.lib", fast = "build/cpr_tile/views/cpr_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and compared in functional mode"

[power]
workload = "test=workload"
