source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/timing.tcl

set corners {SS FF}
open_top_corners $build_dir/5_3_repair.odb $corners
constrain_built_tree $sdc_file
run_hook final

# FINAL LAYOUT

# Written before any extraction, which drops the router's patches.
file mkdir $build_dir/final
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v

# TIMING ON EXTRACTED WIRES

# The kit has one set of extraction rules, and each corner reads the SPEF
# on its own, or the fast corner's hold is read off the slow corner's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final/$design.spef
}
report_flat_clock final SS
report_flat_clock final FF
report_top_slack "final func" $corners
report_stage_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators

constrain_built_tree $shift_sdc_file
report_top_slack "final shift" $corners
constrain_built_tree $sdc_file

report_design_area
puts [count_flavours]
