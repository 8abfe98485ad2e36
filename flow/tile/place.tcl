source flow/tile/settings.tcl
source flow/common/stage.tcl

open_stage $build_dir/3_1_spares.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# REPAIR

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS

estimate_parasitics -placement
report_stage_timing 3_2_place

save_stage 3_2_place
