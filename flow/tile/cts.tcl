source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/spares.tcl

set corners {SS FF}
set shift_sdc_file constraints/cpr_tile_shift.sdc
set setup_margin 10                     ;# ps, for the routed wires
set hold_margin 10                      ;# ps, for flat timing at the top
open_stage_corners $build_dir/3_3_stitch.odb $sdc_file $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK TREE

# LVT buffers keep the insertion delay near the tile's share of 200 ps at SS.
# Clusters of up to 64 registers: the tree of the 2.3 tile has 99 buffers
# against 2.2's 111, for a register slew near 50 ps at SS.
set cts_args {
  -root_buf BUFx12f_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_size 64
}
run_hook cts
clock_tree_synthesis {*}$cts_args
set spare_lists [lmap name {spares spares_place spares_tree} { file join $build_dir reports $name.tsv }]
if {[top_up_after_tree [ord::get_db_block] $build_dir [clock_port_net [ord::get_db_block] $clock_port] 0]} {
  clock_tree_synthesis {*}$cts_args
}
protect_spare_logic [ord::get_db_block] $spare_lists
constrain_built_tree $sdc_file
estimate_parasitics -placement
report_corner_slack 4_1_tree $corners

# REPAIR

# Hold buffers on the inputs eat into their setup budget, so setup is
# repaired once more after them.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Sign-off times the shift mode at both corners too, so its scan paths get
# a hold repair of their own.
constrain_built_tree $shift_sdc_file
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
constrain_built_tree $sdc_file

detailed_placement
check_placement -verbose

# TIMING

estimate_parasitics -placement
report_clock_latency -scenes SS
report_clock_skew -scenes SS
report_corner_slack 4_1_cts $corners
report_stage_timing 4_1_cts

save_stage 4_1_cts
