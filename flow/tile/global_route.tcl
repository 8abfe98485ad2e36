source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/recover.tcl
source flow/common/hold_trim.tcl

set corners {SS FF}
set setup_margin 20                     ;# ps, for the detailed wires
set hold_margin 12                      ;# ps, for flat timing at the top
set port_hold_margin 12                 ;# ps, sign-off read up to 5.1 ps less on 2.3
open_stage_corners $build_dir/4_1_cts.odb $sdc_file $corners
constrain_built_tree $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook global_route

# GLOBAL ROUTE

file mkdir $build_dir/reports
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack 5_1_routed $corners

# REPAIR

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# The tree stage padded the paths from the input ports to the margin, and
# the routed tile keeps that within a ps. The routes' estimate reads their
# hold about 5 ps shorter and would pad them again, which costs the far
# tiles' setup at the top a buffer's delay on scan_in (28 ps). Their nets
# are held while the rest is repaired, and their padding is trimmed once
# the routes are repaired.
set port_nets [input_port_nets [ord::get_db_block] [list $clock_port]]
foreach net $port_nets {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin
foreach net $port_nets {
  $net setDoNotTouch 0
}

# POWER RECOVERY

# On the routes' parasitics, after their repair: a recovery on placement
# estimates left paths that the routes then read short, and their repair
# took most cells back to SLVT.
estimate_parasitics -global_routing
recover_power $spare_control_patterns $recovery_margin $hold_margin $recovery_keep_port_paths

# Smaller drives can break a slew or load limit that no timed path shows.
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repaired.rpt

# PORT PATH HOLD TRIM

estimate_parasitics -global_routing
global_route -start_incremental
trim_port_holds $port_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_trimmed.rpt

# FILL

# Filler and decap cells go in ahead of detailed routing, so the router sees
# the decaps' M1. Each gap takes the flavour of its neighbours' implant.
set fill_cells {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
filler_placement $fill_cells
check_placement -verbose

# TIMING

estimate_parasitics -global_routing
report_corner_slack 5_1_grt $corners
report_stage_timing 5_1_grt

save_stage 5_1_grt
