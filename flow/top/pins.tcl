# PINS

# Every signal pin stands where release 2.x put it, so that the top drops in
# for 2.2: its place, layer and size come from the table that
# scripts/pin_table.py wrote from the routed 2.2 top (make pin-table-top).
# The pin placer, left to choose, moved 156 pins once the netlist changed.
set pin_table flow/top/pins_2_x.tsv
set channel [open $pin_table]
gets $channel header
set placed [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of $pin_table is not a port of the top"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $name 1
}
close $channel

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    error "pins: [$bterm getName] has no place in $pin_table"
  }
}
puts "pins: [dict size $placed] placed from $pin_table"
