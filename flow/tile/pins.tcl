# ORDER

# Signal and clock ports in the order of pin_order, bits ascending.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit]} {
    error "pins: can't read port name $name"
  }
  set rank [lsearch -exact $pin_order $base]
  if {$rank < 0} {
    error "pins: port $name has no place in pin_order"
  }
  lappend ports [list $rank [expr {$bit eq "" ? 0 : $bit}] $name]
}
set ports [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ports]] { lindex $entry 2 }]
set clock_rank [lsearch -exact $ports $clock_port]
set south [lrange $ports 0 [expr {$clock_rank - 1}]]
set north [lrange $ports [expr {$clock_rank + 1}] end]

# TRACKS

set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_ys {}
foreach y [[$block findTrackGrid $layer] getGridY] {
  set y [expr {double($y) / $dbu}]
  if {$y >= $core_margin && $y <= $die_side - $core_margin} {
    lappend track_ys $y
  }
}
set middle [expr {$die_side / 2.0}]
set clock_track 0
foreach y $track_ys {
  if {abs($y - $middle) < abs([lindex $track_ys $clock_track] - $middle)} {
    set clock_track [lsearch -exact $track_ys $y]
  }
}

# One pitch for both halves, from the fuller one.
set room [expr {min(double($clock_track) / [llength $south], \
  double([llength $track_ys] - 1 - $clock_track) / [llength $north])}]
set pitch [expr {int(floor($room))}]
if {$pitch < $pin_min_tracks} {
  error "pins: [llength $ports] pins need [expr {$pin_min_tracks * 2 * max([llength $south], [llength $north])}] $pin_layer tracks, the west edge has [llength $track_ys]"
}
puts "pins: [llength $ports] on the west edge, every $pitch tracks of $pin_layer, $clock_port at [lindex $track_ys $clock_track] um"

# PLACEMENT

set pin_width [expr {double([$layer getWidth]) / $dbu}]
set index 0
foreach name $south {
  set track [expr {$clock_track - ([llength $south] - $index) * $pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$pin_length / 2}] [lindex $track_ys $track]] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}
place_pin -pin_name $clock_port -layer $pin_layer -location [list [expr {$pin_length / 2}] [lindex $track_ys $clock_track]] \
  -pin_size [list $pin_length $pin_width] -force_to_die_boundary
set index 1
foreach name $north {
  set track [expr {$clock_track + $index * $pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$pin_length / 2}] [lindex $track_ys $track]] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}
