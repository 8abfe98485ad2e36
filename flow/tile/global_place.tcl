source flow/tile/settings.tcl
source flow/common/stage.tcl

open_stage $build_dir/2_2_scan.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# GLOBAL PLACEMENT

global_placement -timing_driven -routability_driven -density $place_density
save_stage 3_1_global_place
