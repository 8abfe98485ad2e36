# CLOCKS

# The tester runs both clocks at 100 MHz while shifting.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# MODE

# Shift mode: every scan mux selects its chain.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# PORT LOADS

set_load 4 [all_outputs]

# PORT DRIVERS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# TESTER

# Every port gets 40% of the shift period, against the mean clock arrival
# at the port registers of its chain's clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {in_valid in_start in_data[*] scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {out_valid out_data[*] out_phase[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[8]}]

set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS

# The zero input delays only give the reset paths a start, and the bounds
# below time them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

set core_reset_stages [get_cells {u_core_reset_sync.stage1* u_core_reset_pclk_sync.stage1*}]
set apb_reset_stages [get_cells {u_apb_reset_sync.stage1* u_apb_reset_clk_sync.stage1*}]

# rst_n is asynchronous and reaches only the first stages of its
# synchronizers, one in each domain, so it is bounded instead of timed, at
# one core period.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stages
# The synchronizers settle any arrival, so no hold check applies.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stages
# presetn likewise reaches only the first stages of its synchronizers.
set_max_delay 800 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_stages
# The synchronizers settle any arrival, so no hold check applies.
set_false_path -hold -from [get_ports presetn] -to $apb_reset_stages

# APB TO CORE

set request_toggle [get_cells {u_apb_slave.request_toggle*}]
set request_held [get_cells {u_apb_slave.request_address* u_apb_slave.request_write*
  u_apb_slave.request_wdata*}]

# The request toggle crosses through u_request_sync, bounded at one core
# period. Address, write flag and write data are held while it crosses, and
# the core reads them two clk edges after the first synchronizer stage can
# see the toggle, so these buses keep a bound of 1.0 ns: the read mux that
# takes them needs more than one core period.
set_max_delay 800 -ignore_clock_latency -from $request_toggle -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from $request_held -to [get_clocks clk]
# Held and synchronized data has no hold relation to clk.
set_false_path -hold -from $request_toggle -to [get_clocks clk]
set_false_path -hold -from $request_held -to [get_clocks clk]

# CORE TO APB

set acknowledge_toggle [get_cells {u_regs.acknowledge_toggle*}]
set response_held [get_cells {u_regs.response_*}]

# The acknowledge toggle crosses through u_acknowledge_sync, bounded at one
# core period. Read data and the error flag are held while it crosses, and
# the APB side loads them only after the synchronized toggle has changed,
# so these keep the longest bound, 1.0 ns.
set_max_delay 800 -ignore_clock_latency -from $acknowledge_toggle -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from $response_held -to [get_clocks pclk]
# Held and synchronized data has no hold relation to pclk.
set_false_path -hold -from $acknowledge_toggle -to [get_clocks pclk]
set_false_path -hold -from $response_held -to [get_clocks pclk]
