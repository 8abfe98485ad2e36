source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/common/spares.tcl

open_stage $build_dir/3_1_global_place.odb $sdc_file
run_hook spares
set block [ord::get_db_block]

# LEGAL PLACES

# Islands go into the gaps of the legalized placement.
detailed_placement

# ISLANDS

set spare_keep_out [spare_keep_out_boxes $block 0]
set clock_net [clock_port_net $block $clock_port]
read_row_gaps $block 0
set islands [add_islands $block {} [spare_sites $block {}] $clock_net]

write_spare_list $build_dir/reports/spares.tsv $islands
puts "spares: [expr {[llength $islands] / 2}] islands, [expr {[llength $islands] / 2 * [llength $spare_cells] / 3}] cells"

save_stage 3_1_spares
