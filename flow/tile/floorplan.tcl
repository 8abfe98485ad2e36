source flow/tile/settings.tcl
source flow/common/stage.tcl

# DESIGN

read_physical
read_libraries SS
read_verilog $netlist
link_design $design
set_dont_use $dont_use
read_sdc $sdc_file
source $rc_script
run_hook floorplan

# OUTLINE

# The core side is a whole number of rows. The row height of 0.27 um is five
# site widths, so the square core also ends on a site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set rows $outline_rows
set core_side [expr {$rows * $row_height}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "outline: cell area %.1f um2, %d rows, core %.3f um, die %.3f um, utilization %.1f%%" \
  $cell_area $rows $core_side $die_side [expr {100.0 * $cell_area / $core_side / $core_side}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $tracks_script

# PINS

source flow/tile/pins.tcl

# TAPS AND GRID

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
source flow/tile/pdn.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 2_1_floorplan
