source flow/tile/settings.tcl
source flow/common/stage.tcl

open_stage $build_dir/2_1_floorplan.odb $sdc_file
run_hook scan

source flow/common/scan_swap.tcl
report_stage_timing 2_2_scan

save_stage 2_2_scan
