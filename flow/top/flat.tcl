source flow/top/settings.tcl

# One corner a session, as sign-off times it. The tile is read as its routed
# netlist with its own parasitics on each copy, so the clock and the paths
# across the tile pins are timed flat.
set corner $::env(FLAT_CORNER)
set tile_netlist $::env(TOP_TILE_NETLIST)
set tile_spef $::env(TOP_TILE_SPEF_$corner)

read_libraries $corner
foreach lib $sram_libs {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $build_dir/final/$design.v
link_design $design

set clock_tree_built 1
read_sdc $sdc_file

# PARASITICS

read_spef $build_dir/final/$design.spef
set tiles 0
foreach inst [get_cells -filter "ref_name == $tile_master" *] {
  read_spef -path [get_full_name $inst] $tile_spef
  incr tiles
}
puts "flat: $tiles tiles with their parasitics"

# CLOCK

report_clock_latency -clock clk
report_clock_skew -clock clk
puts [format "flat %s: mean clk arrival at the registers %.1f ps" $corner [mean_clock_arrival clk]]

# The budget counts skew on late arrivals alone, so the early derate is
# set to the late one for a second report, then put back.
set_timing_derate -early 1.05 -cell_delay
set_timing_derate -early 1.05 -net_delay
puts "flat $corner, late arrivals only:"
report_clock_latency -clock clk
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay

# SLACK

foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set path [lindex $paths 0]
  puts [format "flat %s %s: worst slack %.1f ps, %s to %s" $corner $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/flat_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/reports/flat_$corner.rpt
