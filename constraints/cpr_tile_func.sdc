# CLOCK

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE

# Scan shift is off in functional mode; capture is timed here as well.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SPINE INTERFACE

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

# Every input comes from a spine register, and 520 ps of the cycle lie
# outside the tile, which keeps 280 ps for the pin-to-flop paths and their
# hold buffers. The top's earliest data reached a tile pin 19.1 ps ahead of
# the mean clock at the tile's flops (flat at FF), so hold counts from -20.
set_input_delay {*}$outside -max 520 $inputs
set_input_delay {*}$outside -min -20 $inputs
# Outputs feed spine registers beside the tiles, 600 ps outside.
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
