source flow/top/settings.tcl
source flow/common/spares.tcl

open_top_stage $build_dir/3_1_spares.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place
set block [ord::get_db_block]

# REPAIR

# Repair can leave a buffer over a tile, up to half a tile from the nearest
# row, which is farther than the legalizer searches by default.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement -max_displacement $legalize_displacement
repair_timing -setup
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

# SPARE TOP-UP

top_up_after_placement $block $build_dir [clock_port_net $block clk] $macro_halo

# TIMING AT SS

estimate_parasitics -placement
report_stage_timing 3_2_place

# Worst paths by start and end, for the RTL.
set paths [open $build_dir/reports/3_2_place.worst.rpt w]
puts $paths [format "%8s  %-48s %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack] {
  puts $paths [format "%8.1f  %-48s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths

# Own cells of the top: macros, taps and end caps aside.
set own_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $tap_cell} {
    incr own_cells
  }
}
puts "own cells: $own_cells"

save_stage 3_2_place
