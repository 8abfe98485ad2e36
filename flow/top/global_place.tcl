source flow/top/settings.tcl

open_top_stage $build_dir/2_2_scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

source flow/top/regions.tcl

# GLOBAL PLACEMENT

# Buffers are kept only once the guide regions are gone, since a buffer
# outside a region's group is fenced out of its channel.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# GUIDE REGIONS OFF

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 3_1_global_place
