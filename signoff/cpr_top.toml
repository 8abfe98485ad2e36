include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top_bumps.toml"]
design = "design.json"
patience = 4

# The tile's views. CI points this at the stand-ins from the tile's
# placement for its early run (-D tile_views=...). The specification's drop
# budget holds at SS, so power and drop are signed off there, fed at the
# DSP's bumps (the feed points are in the included cpr_top_bumps.toml). The
# typical figures come from a run with -D corner=TT
# -D tile_signoff=cpr_tile-tt, after the tile's own.
[vars]
tile_views = "build/cpr_tile/views"
corner = "SS"
tile_signoff = "cpr_tile"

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
lef = "$tile_views/cpr_tile.lef"
gds = "build/cpr_tile/final/cpr_tile.gds"
lib = { slow = "$tile_views/cpr_tile_SS.lib", typical = "$tile_views/cpr_tile_TT.lib", fast = "$tile_views/cpr_tile_FF.lib" }
report = "build/signoff/$tile_signoff/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, through the tiles' own chains, and compared in functional mode"

# The bench prints the window of the workload's steady acquisition; without
# it the power is averaged over the whole run, reset and start-up included,
# which gave half the window's power.
[power]
workload = "test=workload"
corner = "$corner"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle", "u_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_wdata", "u_regs.response_rdata", "u_regs.response_error"]
reason = "held while the toggle that qualifies them crosses"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are word aligned, so the two byte-address bits are ignored"

# Reset values, idle stages that must hold, and EST writes at the end of busy.
[[extra_bench]]
top = "cpr_gate_tb"
files = ["tb/cpr_gate_tb.sv"]
plusargs = ["+test=reset_values", "+test=estimate_write", "+test=idle_stages"]

# ROT writes at the end of busy, and accesses abandoned by the master.
[[extra_bench]]
top = "cpr_busy_tb"
files = ["tb/cpr_busy_tb.sv"]
plusargs = ["+test=rotation_write", "+test=abandoned_access"]

# STATUS.jump: decisions at the edges of its range in acquisition, holdover
# and tracking, broken blocks, EST and STATUS writes, each reset alone, and a
# clear in the cycle of a set. The bench has its maximum of twelve runs.
[[extra_bench]]
top = "cpr_top_tb"
files = ["tb/cpr_top_tb.sv"]
plusargs = ["+test=jump +seed=2"]
