source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl

open_stage $build_dir/3_2_place.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook stitch

# PORT BUFFERS

# Every switching port gets a buffer of its own. The scan outputs are still
# tied low here and get theirs with the chains.
buffer_ports

# CHAINS

# Bands of eight rows gave the shortest chains on the placed tile.
set band_height 2.16
set scan_ports {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
set synchronizer_stages {}              ;# the tile has no synchronizer

set block [ord::get_db_block]
set spares [read_spare_list [list $build_dir/reports/spares.tsv $build_dir/reports/spares_place.tsv]]
set chains [order_scan_chains [scan_flops $block $spares] $band_height [expr {[llength $scan_ports] / 2}]]
set chains [lmap chain $chains { keep_off_chain_end $chain $synchronizer_stages }]
set lengths {}
foreach {scan_in scan_out} $scan_ports chain $chains {
  lappend lengths [stitch_scan_chain $block $chain $scan_in $scan_out BUFx2_ASAP7_75t_R]
}
write_scan_report $build_dir/reports/scan_chains.txt $scan_ports $chains $lengths

# SCAN INPUT BUFFERS

# The scan inputs had no loads when the ports were buffered, so each pin
# drove its chain's first flop across the tile. The timing view can only
# give such a net as a lumped pin load, which put the top's Liberty 3 ps
# off flat timing. Each scan input gets its buffer here, next to the pin.
set core [$block getCoreArea]
foreach {scan_in scan_out} $scan_ports {
  set port_net [[$block findBTerm $scan_in] getNet]
  set name [regsub -all {\W} $scan_in {}]
  set net [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "${name}_input_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[$block findBTerm $scan_in] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# LEGALIZATION

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_3_stitch

save_stage 3_3_stitch
write_verilog $build_dir/3_3_stitch.v
