source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/corners.tcl

# One stage's view of a list of paths: setup at SS and hold at FF, with the
# hold buffers on the setup path and their delay. The wires are the
# stage's own: placement estimates before global route, the global routes
# after it, and the extraction of the final layout.
set stage_db $::env(STAGE_DB)
set stage_wires $::env(STAGE_WIRES)            ;# placement, global_routing or a SPEF per corner
set pairs_file $::env(STAGE_PAIRS)
set sdc $::env(STAGE_SDC)
set out [open $::env(STAGE_OUT) w]

set corners {SS FF}
open_stage_corners $stage_db $sdc $corners
constrain_built_tree $sdc
if {$stage_wires eq "placement"} {
  estimate_parasitics -placement
} elseif {$stage_wires eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  foreach corner $corners {
    read_spef -corner $corner [string map [list @ $corner] $stage_wires]
  }
}

# PATHS

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [list [get_full_name [get_cells -of_objects $pin]] [get_property $point arrival]]
    }
  }
  return $cells
}

set pairs [open $pairs_file]
puts $out "start\tend\tsetup_SS\thold_FF\thold_buffers\thold_delay_SS"
while {[gets $pairs line] >= 0} {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  lassign [split $line "\t"] start end
  set from [get_ports -quiet $start]
  if {![llength $from]} {
    set from [get_pins $start]
  }
  set to [get_pins $end]
  set setup [find_timing_paths -scenes SS -from $from -to $to -path_delay max]
  set hold [find_timing_paths -scenes FF -from $from -to $to -path_delay min]
  if {![llength $setup] || ![llength $hold]} {
    puts "stage paths: no path from $start to $end"
    exit 2
  }
  set setup_slack [get_property [lindex $setup 0] slack]
  set hold_slack [get_property [lindex $hold 0] slack]
  set count 0
  set delay 0.0
  set previous {}
  foreach point [get_property [lindex $setup 0] points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [string match hold* [get_full_name $pin]]} {
      incr count
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%d\t%.1f" $start $end $setup_slack $hold_slack $count $delay]
}
close $out
