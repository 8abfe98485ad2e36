source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/common/spares.tcl

open_stage $build_dir/3_1_global_place.odb $sdc_file
run_hook spares
set block [ord::get_db_block]

# LEGAL PLACES

detailed_placement

# SITES

# Islands are sited on the globally placed logic with a few um to spare,
# since legalization and repair still move cells.
set spare_keep_out [spare_keep_out_boxes $block 0]
set control [spare_control_points $block $spare_control_patterns]
set flops [lmap inst [spare_flop_insts $block] { inst_centre $inst }]
set sites [cover_points $control {} [expr {$spare_near_um - $spare_drift_um}]]
set near_sites [llength $sites]
set sites [concat $sites [cover_points $flops $sites [expr {$spare_far_um - $spare_drift_um}]]]
puts "spares: [llength $control] control sites, [llength $flops] flops"

# ISLANDS

set clock_net [clock_port_net $block $clock_port]
set islands {}
foreach site $sites {
  set island [format %02d [expr {[llength $islands] / 2}]]
  lappend islands $island [create_island $block $island $site $clock_net]
}
write_spare_list $build_dir/reports/spares.tsv $islands

# ROOM

# Placement goes on from where the logic stands, with the islands held, so
# that the logic makes room around them. Left to the legalizer, the cells
# under an island were pushed aside, and the derotator's products lost
# 60 ps at the top.
set spare_insts [concat {*}[dict values $islands]]
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -density $place_density
foreach inst $spare_insts {
  $inst setPlacementStatus PLACED
}
puts "spares: [llength $sites] islands ($near_sites for control), [expr {[llength $sites] * [llength $spare_cells] / 3}] cells"

save_stage 3_1_spares
