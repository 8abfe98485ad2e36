# TILE ARRAY

# Tile t sits in column t / 4 and row t % 4, counted from the southwest.
# Columns 0 and 2 are mirrored so that each pair of columns turns its pins
# to the spine channel between them.
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "tile [$inst getName] has no index"
  }
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [lindex $column_x $column] [lindex $row_y $row]]
  $inst setPlacementStatus FIRM
  incr tiles
}
if {$tiles != 16} {
  error "found $tiles tiles, expected 16"
}

# SRAMS

# The SRAMs stand against the west edge, mirrored so that their pins face
# the strip. The symbol banks sit either side of the middle channel with the
# in_* pins between them, and the history memory above.
set middle_y [expr {([lindex $row_y 1] + $tile_height + [lindex $row_y 2]) / 2}]
set sram_x $core_margin
set bank_0_y [snap_down [expr {$middle_y - $input_gap / 2 - $bank_height}] $tile_grid_y]
set bank_1_y [snap_up [expr {$middle_y + $input_gap / 2}] $tile_grid_y]
set history_y [snap_up [expr {$bank_1_y + $bank_height + $sram_gap}] $tile_grid_y]
set sram_places [dict create \
  u_symbol_buffer.u_bank_0.u_ram [list $sram_x $bank_0_y] \
  u_symbol_buffer.u_bank_1.u_ram [list $sram_x $bank_1_y] \
  u_metric_history.u_sram.u_ram [list $sram_x $history_y]]

dict for {name location} $sram_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no SRAM $name"
  }
  place_macro -macro_name $name -orientation MY -exact -location $location
  $inst setPlacementStatus FIRM
}

# Channel widths as placed, for the notes.
foreach {name left right} {c01 0 1 c12 1 2 c23 2 3} {
  puts [format "Channel %s %.3f um" $name \
    [expr {[lindex $column_x $right] - [lindex $column_x $left] - $tile_width}]]
}
puts [format "Channel h12 %.3f um" [expr {[lindex $row_y 2] - [lindex $row_y 1] - $tile_height}]]
puts [format "Strip %.3f um" [expr {[lindex $column_x 0] - $core_margin}]]
