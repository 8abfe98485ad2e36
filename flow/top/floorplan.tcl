source flow/top/settings.tcl

# DESIGN

read_physical
foreach lef [concat $sram_lefs [list $tile_lef]] {
  read_lef $lef
}
read_top_libraries
read_verilog $netlist
link_design $design
set_dont_use $dont_use
read_sdc $sdc_file
source $rc_script
run_hook floorplan

# The kit gives M8 and M9 no resistance, which stops the drop analysis of
# the grid above M7. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# DIE

# Every size below comes from the views, so a new tile outline moves the
# whole plan. The derivation is in the implementation notes.
set block [ord::get_db_block]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no view of $name"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size fakeram7_128x64] bank_width bank_height
lassign [master_size fakeram_256x64] history_width history_height

set strip_width [expr {max($bank_width, $history_width) + $macro_halo + $strip_logic_width}]

# Tile corners snap down where a channel must not grow past its width, and
# up where tiles abut.
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
set column_x {}
lappend column_x [snap_up [expr {$core_margin + $strip_width}] $tile_grid_x]
lappend column_x [snap_down [expr {[lindex $column_x 0] + $tile_width + $spine_channel}] $tile_grid_x]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $tile_width + $back_channel}] $tile_grid_x]
lappend column_x [snap_down [expr {[lindex $column_x 2] + $tile_width + $spine_channel}] $tile_grid_x]
set row_y {}
lappend row_y $core_margin
lappend row_y [snap_up [expr {[lindex $row_y 0] + $tile_height}] $tile_grid_y]
lappend row_y [snap_down [expr {[lindex $row_y 1] + $tile_height + $middle_channel}] $tile_grid_y]
lappend row_y [snap_up [expr {[lindex $row_y 2] + $tile_height}] $tile_grid_y]

set die_width [expr {[lindex $column_x 3] + $tile_width + $core_margin}]
set die_height [expr {[lindex $row_y 3] + $tile_height + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

puts [format "Die %.3f x %.3f um, tile %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]

# MACROS

source flow/top/macros.tcl

# ROWS AND TAPS

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS

source flow/top/pins.tcl

# POWER GRID

source flow/top/grid.tcl

report_design_area
save_stage 2_1_floorplan
