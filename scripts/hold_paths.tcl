source flow/common/kit.tcl

set corner $::env(HOLD_CORNER)
set side [expr {$corner eq "SS" ? "max" : "min"}]
set out_file $::env(HOLD_OUT)

proc fail {text} {
  puts "hold paths: $text"
  exit 2
}

foreach name {HOLD_TILE_VIEWS HOLD_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "cannot read $name"
  }
}

proc read_corner_libraries {corner args} {
  foreach lib [concat [kit_liberty $corner] [lmap name {fakeram7_128x64 fakeram_256x64} {
      file join $::lib_dir $name.lib }] [list $::env(HOLD_TILE_VIEWS)/cpr_tile_$corner.lib]] {
    read_liberty {*}$args $lib
  }
}

# LOADING

# A stage database is timed at SS and FF together, as its stage timed it,
# with the wires estimated as that stage estimated them. The routed top is
# read from its netlist and SPEF at one corner, as sign-off reads it.
set scene {}
if {[info exists ::env(HOLD_STAGE_DB)]} {
  define_corners SS FF
  foreach stage_corner {SS FF} {
    read_corner_libraries $stage_corner -corner $stage_corner
  }
  read_db $::env(HOLD_STAGE_DB)
  set clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
  source $rc_script
  if {$::env(HOLD_ESTIMATE) eq "extracted"} {
    foreach stage_corner {SS FF} {
      read_spef -corner $stage_corner $::env(HOLD_STAGE_SPEF)
    }
  } elseif {$::env(HOLD_ESTIMATE) eq "placement"} {
    estimate_parasitics -placement
  } else {
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route
    estimate_parasitics -global_routing
  }
  set scene [list -scenes $corner]
} elseif {[info exists ::env(HOLD_TILE_NETLIST)]} {
  foreach lib [concat [kit_liberty $corner] [lmap name {fakeram7_128x64 fakeram_256x64} {
      file join $lib_dir $name.lib }]] {
    read_liberty $lib
  }
  read_verilog $::env(HOLD_TILE_NETLIST)
  read_verilog $::env(HOLD_TOP_NETLIST)
  link_design cpr_top
  read_spef $::env(HOLD_TOP_SPEF)
  foreach tile [get_cells -filter "ref_name == cpr_tile" *] {
    read_spef -path [get_full_name $tile] $::env(HOLD_TILE_SPEF)
  }
  set clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_corner_libraries $corner
  read_verilog $::env(HOLD_TOP_NETLIST)
  link_design cpr_top
  read_spef $::env(HOLD_TOP_SPEF)
  set clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
}

# The worst slack of the session, against the stage log or sign-off.
set worst [lindex [find_timing_paths {*}$scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
puts [format "hold paths: worst %s slack at %s %.2f ps, %s" $side $corner [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]]]

# PIN KINDS

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[string match g_tile*/* [get_full_name $pin]] && [info exists ::env(HOLD_TILE_NETLIST)]} {
    return tile
  }
  set master [get_property [get_property $pin instance] ref_name]
  switch -glob -- $master {
    cpr_tile { return tile }
    fakeram* { return sram }
    ICG* { return clock_gate }
    SDF* - DFF* { return register }
  }
  return other
}

# Early clock arrival at the clock pin of a macro.
proc macro_clock_arrival {pin} {
  foreach other [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $other is_clock]} {
      return [get_property $other arrival_${::side}_rise]
    }
  }
  return ""
}

# Points of a flat path come back as the timer's own path objects.
proc point_pin {point} {
  if {[catch {get_property $point pin} pin]} {
    set pin [$point pin]
  }
  return $pin
}

proc point_arrival {point} {
  if {[catch {get_property $point arrival} arrival]} {
    set arrival [ps [$point arrival]]
  }
  return $arrival
}

proc ps {value} {
  format %.2f [expr {$value * 1e12}]
}

# HOLD BUFFERS

set buffers [get_cells -quiet hold*]
set buffers [lsearch -all -inline -regexp [lmap cell $buffers { get_full_name $cell }] {^hold\d+$}]
if {![llength $buffers]} {
  fail "no hold buffers"
}
set channel [open $out_file w]
puts $channel [join {buffer master area check slack chain_delay chain_length start start_kind
  end end_kind launch capture} \t]
set untimed 0
foreach name $buffers {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set ends [find_timing_paths {*}$scene -through $output -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $channel [join [list $name $master $area $side untimed 0 0 - - - - - -] \t]
    incr untimed
    continue
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set first ""
  set last ""
  set length 0
  foreach point $points {
    if {[catch {point_pin $point} pin]} continue
    set pin_name [get_full_name $pin]
    if {[regexp {^hold\d+/A$} $pin_name] && $first eq ""} {
      set first [point_arrival $point]
    }
    if {[regexp {^hold\d+/Y$} $pin_name]} {
      set last [point_arrival $point]
      incr length
    }
  }
  # A flat path may begin with points that name no pin.
  foreach point $points {
    if {![catch {point_pin $point} start_pin]} break
  }
  set start_kind [pin_kind $start_pin]
  set end_pin [get_property $end endpoint]
  set launch [point_arrival $point]
  if {$start_kind in {tile sram}} {
    set launch [macro_clock_arrival $start_pin]
  }
  set capture [ps [$end target_clk_arrival]]
  puts $channel [join [list $name $master $area $side [format %.2f [get_property $end slack]] \
    [format %.2f [expr {$last - $first}]] $length [get_full_name $start_pin] $start_kind \
    [get_full_name $end_pin] [pin_kind $end_pin] [format %.2f $launch] $capture] \t]
}
close $channel

# REGISTERS THAT COULD MOVE

# A register's clock may move only if it is off every port path and
# launches into no tile, so each register at either end is looked up.
if {[info exists ::env(HOLD_REGISTERS)]} {
  set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == cpr_tile" *] -filter "direction == input"]
  set tile_inputs [lsearch -all -inline -not -glob [lmap pin $tile_inputs { get_full_name $pin }] */clk]
  set tile_inputs [get_pins $tile_inputs]
  set inputs [all_inputs]
  set outputs [all_outputs]
  set registers [dict create]
  set channel [open $out_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 8] eq "register"} {
      dict set registers [file dirname [lindex $fields 7]] 1
    }
    if {[lindex $fields 10] eq "register"} {
      dict set registers [file dirname [lindex $fields 9]] 1
    }
  }
  close $channel
  set channel [open $::env(HOLD_REGISTERS) w]
  puts $channel [join {register from_port to_port into_tile} \t]
  foreach name [dict keys $registers] {
    set cell [get_cells $name]
    set from_port [llength [find_timing_paths -from $inputs -to $cell -path_delay max -group_path_count 1]]
    set to_port [llength [find_timing_paths -from $cell -to $outputs -path_delay max -group_path_count 1]]
    set into_tile [llength [find_timing_paths -from $cell -to $tile_inputs -path_delay max -group_path_count 1]]
    puts $channel [join [list $name [expr {$from_port > 0}] [expr {$to_port > 0}] [expr {$into_tile > 0}]] \t]
  }
  close $channel
}
puts "hold paths at $corner: [llength $buffers] hold buffers, $untimed without a timed $side path"
