source flow/top/settings.tcl

open_top_stage $build_dir/2_1_floorplan.odb
run_hook scan

set scan_enable_port scan_en
source flow/common/scan_swap.tcl

# The swap makes every flop anew, which drops the exceptions that name
# flops, so the constraints are read again before the report.
read_sdc $sdc_file
report_stage_timing 2_2_scan

save_stage 2_2_scan
