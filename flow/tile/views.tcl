source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/views.tcl

# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output.
set corner $::env(VIEW_CORNER)
set shift_sdc_file constraints/cpr_tile_shift.sdc
set view_sdc [sdc_without_drivers $sdc_file $build_dir/views/${design}_$corner.sdc]
open_stage_corners $build_dir/final/$design.odb $view_sdc [list $corner]
constrain_built_tree $view_sdc
run_hook views

# PARASITICS

# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views/${design}_$corner.spef
read_spef $build_dir/views/${design}_$corner.spef

# TIMING MODEL

write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib

# TIMING

constrain_built_tree $sdc_file
report_corner_slack "final func" [list $corner]
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/final_${corner}_func.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/reports/final_${corner}_func.rpt

constrain_built_tree $shift_sdc_file
report_corner_slack "final shift" [list $corner]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/final_${corner}_shift.rpt
