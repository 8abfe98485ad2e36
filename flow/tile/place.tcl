source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/common/spares.tcl

open_stage $build_dir/3_1_spares.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place
set block [ord::get_db_block]

# REPAIR

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# SPARE TOP-UP

top_up_after_placement $block $build_dir [clock_port_net $block $clock_port] 0

# TIMING AT SS

estimate_parasitics -placement
report_stage_timing 3_2_place

save_stage 3_2_place
