source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/timing.tcl
source flow/common/hold_trim.tcl

set corners {SS FF}
open_top_corners $build_dir/5_2_route.odb $corners
constrain_built_tree $sdc_file
set_routing_layers -signal $signal_layers -clock $trunk_layers
run_hook repair_routed
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES

# The ends that global routing's estimate let through are read on the
# extracted wires, as sign-off reads them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $build_dir/reports
write_spef $build_dir/reports/5_3_extracted.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/reports/5_3_extracted.spef
}
report_top_slack 5_3_routed $corners

# REPAIR

# Only the ends under the margins are mended, by sizing and buffers. Every
# other cell keeps its place and its wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
delay_early_tile_inputs FF $tile_input_budget $tile_input_guard $early_input_buffer

# Hold buffers that the estimates asked for and the extracted wires no
# longer need come out of paths short of setup, before setup is repaired.
trim_slow_holds $hold_trim_setup $hold_trim_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement -max_displacement $legalize_displacement

# A net on a new, resized or moved cell loses its wires and is routed anew.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "repair after routing: $changed cells changed, [dict size $touched] nets routed anew"

# FILL AND ROUTE

filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $build_dir/reports/5_3_route_drc.rpt -verbose 1 \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
set antenna_count [check_antennas -report_file $build_dir/reports/5_3_antenna.rpt]
puts "route: antenna violations $antenna_count"

save_stage 5_3_repair
