source flow/top/settings.tcl
source flow/common/spares.tcl

open_top_stage $build_dir/3_1_global_place.odb
run_hook spares
set block [ord::get_db_block]

# LEGAL PLACES

# Global placement leaves some registers on halos and in channels without
# rows, so the sites are found on the legalized logic, and the islands go
# into its gaps.
detailed_placement -max_displacement $legalize_displacement

# ISLANDS

# The tiles, the SRAMs and their halos hold no rows for islands. Spare flops
# and clock gates hang on clk, the clock of all but the APB slave's few
# registers.
set spare_keep_out [spare_keep_out_boxes $block $macro_halo]
set clock_net [clock_port_net $block clk]
read_row_gaps $block $macro_halo
set islands [add_islands $block {} [spare_sites $block {}] $clock_net]

write_spare_list $build_dir/reports/spares.tsv $islands
puts "spares: [expr {[llength $islands] / 2}] islands, [expr {[llength $islands] / 2 * [llength $spare_cells] / 3}] cells"

save_stage 3_1_spares
