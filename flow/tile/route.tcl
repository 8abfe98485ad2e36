source flow/tile/settings.tcl
source flow/common/stage.tcl

open_stage $build_dir/5_1_grt.odb $sdc_file
constrain_built_tree $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route

# DETAILED ROUTE

# M1 is left to pin access, as in global routing.
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

# CHECKS

set antenna_count [check_antennas -report_file $build_dir/reports/5_2_antenna.rpt]
puts "route: antenna violations $antenna_count"
check_placement -verbose

save_stage 5_2_route
