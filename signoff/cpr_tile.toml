include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[files]
synth = "build/cpr_tile/synth/cpr_tile.v"
def = "build/cpr_tile/final/cpr_tile.def"
gds = "build/cpr_tile/final/cpr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and compared in functional mode"

# The tile's own port budget at 0.8 ns: 520 ps outside on the inputs, with
# hold from the top's earliest data (20 ps ahead of the tile's mean clock),
# and 600 ps outside on the outputs.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.02, 0.52]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The specification's drop budget holds at SS, so power and drop are signed
# off there. The typical figures come from a run with -D corner=TT.
[vars]
corner = "SS"

# The bench prints the window of the workload's steady acquisition; without
# it the power is averaged over the whole run, reset and start-up included,
# which gave half the window's power.
[power]
corner = "$corner"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
