# Scoring tile: one hardened view, placed sixteen times in the top. Speed grade 2.x, 1.25 GHz; release 2.3 power.
kind = "block"
kit = "asap7"
cells = 27400                  # ceiling: twice the planned 13,700 of the 1.25 GHz grade (size_ratio 1.0 below)

[limits]
ir_drop_pct = 0.5              # tile share of the 3% budget; the top holds 2.5%
size_ratio = 1.0               # the cells figure above is the ceiling itself

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline of the 1.25 GHz grade at 58% starting utilization: 59.13 um square (3,496.4 um2).
[[goal]]
figure = "die_area_um2"
max = 3500.0

# Release 2.3 power: acquisition energy a symbol back to 1.x's, 5.798 mW at 1.0 GHz, so 7.25 mW at 1.25 GHz.
[[goal]]
figure = "power_mw"
max = 7.25
