source flow/tile/settings.tcl
source flow/common/stage.tcl

open_stage $build_dir/5_2_route.odb $sdc_file
constrain_built_tree $sdc_file
run_hook final

# FINAL LAYOUT

# Written before any extraction, which drops the router's patches.
file mkdir $build_dir/final $build_dir/views
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v

# ABSTRACT

write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef

report_design_area
puts [count_flavours]
