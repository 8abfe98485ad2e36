source flow/top/settings.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl

open_top_stage $build_dir/3_2_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook stitch

# FLOPS BY CLOCK

set block [ord::get_db_block]
set flops [dict create]
foreach entry [scan_flops $block [read_spare_list [list $build_dir/reports/spares.tsv $build_dir/reports/spares_place.tsv]]] {
  dict set flops [[lindex $entry 0] getName] $entry
}
proc clock_flops {clock} {
  global flops
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $flops $name]} {
      lappend found [dict get $flops $name]
    }
  }
  return $found
}
set core_flops [clock_flops clk]
set apb_flops [clock_flops pclk]
if {[llength $core_flops] + [llength $apb_flops] != [dict size $flops]} {
  error "scan stitch: [dict size $flops] scan flops, but [llength $core_flops] on clk and\
    [llength $apb_flops] on pclk"
}

# CHAINS

# Chains 0 to 7 take one chain of each of the four tiles in a column, north
# to south, and then the clk flops, cut from one run in bands. Column k
# serves chains 2k and 2k + 1 with the tiles' chains 0 and 1. The RTL wires
# the tiles' links, so only the top's own flops are added after them.
# Chain 8 holds the pclk flops.
set band_height 2.16
set synchronizer_stages {*_sync.stage1*}
set core_chains [order_scan_chains $core_flops $band_height 8]
set apb_chain [order_scan_chains $apb_flops $band_height 1]
set apb_chain [keep_off_chain_end [lindex $apb_chain 0] $synchronizer_stages]

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master
      && [regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}

set chains {}
set scan_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
  set column [expr {$chain / 2}]
  set tile_chain [expr {$chain % 2}]
  set entries {}
  for {set row 3} {$row >= 0} {incr row -1} {
    lappend entries [list [dict get $tiles [expr {4 * $column + $row}]] \
      "scan_in\[$tile_chain\]" "scan_out\[$tile_chain\]"]
  }
  lappend chains [concat $entries [lindex $core_chains $chain]]
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend chains $apb_chain
lappend scan_ports {scan_in[8]} {scan_out[8]}

set lengths {}
foreach {scan_in scan_out} $scan_ports chain $chains {
  lappend lengths [stitch_scan_chain $block $chain $scan_in $scan_out BUFx2_ASAP7_75t_R]
}
write_scan_report $build_dir/reports/scan_chains.txt $scan_ports $chains $lengths

# SCAN INPUT BUFFERS

# scan_in[8] had no loads when the ports were buffered, while scan_in[0] to
# scan_in[7] reached their column's first tile and got a port buffer then.
# Each scan input gets one more buffer here, next to the pin.
foreach {scan_in scan_out} $scan_ports {
  set port_net [[$block findBTerm $scan_in] getNet]
  set name [regsub -all {\W} $scan_in {}]
  set net [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}_input_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[$block findBTerm $scan_in] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu $core_margin]}]
  $buffer setPlacementStatus PLACED
}
global_connect

# REPAIR AND LEGALIZATION

# The chains run at the shift clock, so only slew and length need repair.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_3_stitch

save_stage 3_3_stitch
write_verilog $build_dir/3_3_stitch.v
