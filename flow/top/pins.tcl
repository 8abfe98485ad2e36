# PIN GROUPS

proc port_names {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach prefix $prefixes {
      if {$name eq $prefix || [string match "$prefix\\\[*" $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

# CLOCK

# The core clock enters at the southwest corner, where the trunk starts, on
# the first M5 track inside the core.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
foreach x [lsort -integer [$m5_grid getGridX]] {
  if {$x >= [ord::microns_to_dbu $core_margin]} {
    set clock_x [ord::dbu_to_microns $x]
    break
  }
}
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] \
  -pin_size [list 0.024 $pin_length] -force_to_die_boundary

# SOUTHWEST CORNER

set strip_east [lindex $column_x 0]
set corner_names [lsearch -all -inline -not -exact [port_names $corner_pins] clk]
set_io_pin_constraint -pin_names $corner_names \
  -region [format "bottom:%.3f-%.3f" [expr {$clock_x + 0.5}] $strip_east]

# SYMBOL INPUT

# Between the symbol banks, at mid-height.
set input_low [expr {$bank_0_y + $bank_height + $macro_halo}]
set input_high [expr {$bank_1_y - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $input_pins] \
  -region [format "left:%.3f-%.3f" $input_low $input_high]

# SYMBOL OUTPUT

# East edge, inside the middle channel h12.
set output_low [expr {[lindex $row_y 1] + $tile_height + $macro_halo}]
set output_high [expr {[lindex $row_y 2] - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $output_pins] \
  -region [format "right:%.3f-%.3f" $output_low $output_high]

set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_min_tracks -min_distance_in_tracks
