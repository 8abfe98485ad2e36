# Tracker top: APB registers, symbol buffer and broadcast, selection, loop filter, derotator, and sixteen tiles.
# Speed grade 2.x, 1.25 GHz; release 2.3 power.
kind = "block"
kit = "asap7"
cells = 25400                  # ceiling: twice the top's own planned 12,700 of the 1.25 GHz grade (size_ratio 1.0 below)

[limits]
ir_drop_pct = 2.5              # top share of the 3% budget; each tile holds 0.5%
size_ratio = 1.0               # the cells figure above is the ceiling itself

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Core ports: 40% of the 0.8 ns period outside on inputs and 45% on outputs, as 400 and 450 ps were of 1.0 ns.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw = { fakeram7_128x64 = 3.75, fakeram_256x64 = 3.75 }   # 3 mW per SRAM at 1.0 GHz, scaled to 1.25 GHz

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_throughput_symbols_per_cycle"
min = 1.0

# Outline of the 1.25 GHz grade: 317.034 x 253.530 um (80,377.6 um2), from the tile at 58% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 80400.0

# Release 2.3 power, tiles and SRAMs included: 16 tiles at their 7.25 mW goal (116.0), the top's own cells
# 10% below 2.2's 8.7 mW (7.8), and the SRAMs as in 2.2, 10.6 mW by their typical Liberty plus 3 x 3.75 mW.
[[goal]]
figure = "power_mw"
max = 145.7
