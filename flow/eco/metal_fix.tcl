source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/spares.tcl
source flow/top/timing.tcl

set corners {SS FF}
open_top_corners $::env(METAL_START_DB) $corners
constrain_built_tree $sdc_file
set_routing_layers -signal $signal_layers -clock $trunk_layers
run_hook metal_fix
set block [ord::get_db_block]
file mkdir $build_dir/reports

# CONE TIMING

proc report_cone {label pin file} {
  set setup [find_timing_paths -scenes SS -path_delay max -to [get_pins $pin] -group_path_count 1]
  set hold [find_timing_paths -scenes FF -path_delay min -to [get_pins $pin] -group_path_count 1]
  if {[llength $setup] == 0 || [llength $hold] == 0} {
    error "metal fix: no timed path ends at $pin"
  }
  puts [format "metal fix %s: %s setup at SS %.1f ps, hold at FF %.1f ps" $label $pin \
    [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
  report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
}

set gate_name $::env(METAL_GATE)
set gate [$block findInst $gate_name]
if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "metal fix: $gate_name is not a clock gate of the start database"
}
set enable_pin "[string map {\\ {}} $gate_name]/ENA"

foreach corner $corners {
  read_spef -corner $corner $::env(METAL_START_SPEF)
}
report_top_slack "metal fix start" $corners
report_cone start $enable_pin $build_dir/reports/metal_fix_start.rpt

# ISLAND

set enable [[$gate findITerm ENA] getNet]
set driver NULL
set sinks {}
foreach iterm [$enable getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  } elseif {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
if {$driver eq "NULL"} {
  error "metal fix: [$enable getName] has no cell driving it"
}

set members [dict create]
foreach {island name} [read_spare_list $::env(METAL_SPARES) 1] {
  dict lappend members $island [$block findInst $name]
}
set driver_centre [inst_centre $driver]
set distance inf
foreach candidate [dict keys $members] centre [island_centres $members] {
  if {[manhattan $driver_centre $centre] < $distance} {
    set distance [manhattan $driver_centre $centre]
    set island $candidate
  }
}
if {$distance > $spare_near_um} {
  error [format "metal fix: the nearest island to %s is %.1f um away" [$driver getName] $distance]
}

set nand [$block findInst spare_${island}_nand2_0]
set inverter [$block findInst spare_${island}_inv_0]
set high [$block findNet spare_${island}_high]
set low [$block findNet spare_${island}_low]
if {[[$nand findITerm A] getNet] ne $high || [[$nand findITerm Y] getNet] ne "NULL" ||
    [[$inverter findITerm A] getNet] ne $low || [[$inverter findITerm Y] getNet] ne "NULL"} {
  error "metal fix: spare_${island}_nand2_0 or spare_${island}_inv_0 is already in use"
}
puts [format "metal fix: enable %s from %s (%s), %d sinks, island %s at %.1f um" [$enable getName] \
  [$driver getName] [[$driver getMaster] getName] [llength $sinks] $island $distance]

# SPLICE

# Only connections change. The enable goes through the spare NAND2, whose
# B input stays on the island's tie-high net, and the spare inverter, so
# every sink sees the same function.
global_route -start_incremental

# A dont_touch instance or net refuses any new connection, so the spares
# and their tie nets are released for the edit and protected again after it.
set protected [list $nand $inverter $high $low]
foreach object $protected {
  $object setDoNotTouch 0
}
set inverted [odb::dbNet_create $block metal_fix_inverted_enable]
set spliced [odb::dbNet_create $block metal_fix_enable]
[$nand findITerm A] disconnect
[$nand findITerm A] connect $enable
[$nand findITerm Y] connect $inverted
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $inverted
[$inverter findITerm Y] connect $spliced
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $spliced
}
foreach object $protected {
  $object setDoNotTouch 1
}

# ROUTE

# The tie nets lose a pin each, so their wires go too, or a stub would be
# left on the pin that changed net.
set touched [list $enable $inverted $spliced $high $low]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/metal_fix_congestion.rpt

detailed_route -output_drc $build_dir/reports/metal_fix_route_drc.rpt -verbose 1 \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
set antenna_count [check_antennas -report_file $build_dir/reports/metal_fix_antenna.rpt]
puts "route: antenna violations $antenna_count"
check_placement -verbose

set channel [open $build_dir/reports/metal_fix.txt w]
puts $channel "gate $gate_name"
puts $channel "driver [$driver getName] [[$driver getMaster] getName]"
puts $channel [format "island %s %.1f um" $island $distance]
foreach net $touched {
  set pins [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  puts $channel "net [$net getName] [lsort $pins]"
}
close $channel

# Written before the extraction, which drops the router's patches. The
# final stage reads the database of the repair after routing, whose place
# this stage takes.
save_stage 5_3_repair

# TIMING ON EXTRACTED WIRES

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/metal_fix.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/reports/metal_fix.spef
}
report_top_slack "metal fix routed" $corners
report_cone routed $enable_pin $build_dir/reports/metal_fix_routed.rpt
