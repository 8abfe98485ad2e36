source flow/common/kit.tcl
source flow/common/stage.tcl

set level $::env(BREAKDOWN_LEVEL)
set corner $::env(POWER_CORNER)
set out_dir $::env(BREAKDOWN_DIR)
file mkdir $out_dir

# LIBRARIES, NETLISTS AND PARASITICS

# The constraints must be the layouts' own, because the clock period enters
# the power of the clock network.
read_libraries $corner
if {$level eq "top"} {
  foreach name {fakeram7_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$name.lib
  }
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design cpr_top
  read_sdc $::env(TOP_SDC)
  read_spef $::env(TOP_SPEF)
  foreach inst [get_cells -filter "ref_name == cpr_tile" *] {
    read_spef -path [get_full_name $inst] $::env(TILE_SPEF)
  }
  set scope cpr_activity_tb/bench/dut
} elseif {$level eq "tile"} {
  read_verilog $::env(TILE_NETLIST)
  link_design cpr_tile
  read_sdc $::env(TILE_SDC)
  read_spef $::env(TILE_SPEF)
  set scope cpr_tile
} else {
  error "power breakdown: BREAKDOWN_LEVEL is tile or top, not $level"
}

# ACTIVITY

read_saif -scope $scope $::env(BREAKDOWN_ACTIVITY)
report_activity_annotation > $out_dir/annotation.rpt
report_power -digits 5 > $out_dir/power.rpt

# LEAF CELLS

# Fillers, taps and decaps draw no power here, so they are left out.
set leaves {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_property $inst ref_name]]} continue
  lappend leaves $inst
}

set scene [sta::cmd_scene]
set powers [dict create]
set flops {}
foreach inst $leaves {
  dict set powers $inst [sta::instance_power $inst $scene]
  if {[regexp {^S?DFF|^SDF} [get_property $inst ref_name]]} {
    lappend flops $inst
  }
}

# FLOP CLOCK PINS

# A second pass keeps the activity of each flop's CLK and sets every other
# pin of the flop to no toggles, each with its own duty, so that the
# state-dependent tables on CLK and the leakage see the same states as in the
# first pass. What internal power is left is the clock pin's share.
# Every duty is read ahead of the first change, because each change makes
# the next read propagate the activities of the whole design again.
set data_pins {}
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend data_pins $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $data_pins {
  set_power_activity -pins $pin -activity 0 -duty $duty
}
set clock_pins [dict create]
foreach inst $flops {
  dict set clock_pins $inst [lindex [sta::instance_power $inst $scene] 0]
}

# TABLE

set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal\tswitching\tleakage\ttotal\tclock_pin"
foreach inst $leaves {
  lassign [dict get $powers $inst] internal switching leakage total
  set clock_pin [expr {[dict exists $clock_pins $inst] ? [dict get $clock_pins $inst] : "-"}]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
    $internal $switching $leakage $total $clock_pin] "\t"]
}
close $table
puts "power breakdown: $level, [llength $leaves] cells, [llength $flops] flops, at $corner"
