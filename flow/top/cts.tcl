source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/timing.tcl
source flow/common/spares.tcl

set corners {SS FF}
open_top_corners $build_dir/3_3_stitch.odb $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook cts

# The platform's clock wire estimate (51 ohm/um) suits no layer that the
# tree uses. M5's is near the register tree's, and a little above the
# trunk's on M6 and M7.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A new buffer at x, y (um) as a load of net, driving a new net. The net
# must not share the buffer's name, or SPEF readers take its nodes for the
# buffer's pins.
proc add_clock_buffer {net master name x y} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $out
}

# A new buffer that takes over every load of net.
proc buffer_loads {net master name x y} {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "" : $iterm}
  }] {}]
  set out [add_clock_buffer $net $master $name $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  return $out
}

# TILE AND SRAM CLOCK PINS OFF

# The tree builder would put the tiles and SRAMs on a macro tree of their
# own, clocked well apart from the registers. The tiles get the planned
# trunk instead, and the SRAMs join the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set tile_pins [dict create]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq $tile_master} {
    regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    dict set tile_pins $index $iterm
  } else {
    lappend sram_pins $iterm
  }
  $iterm disconnect
}
puts "clock pins off clk: [dict size $tile_pins] tiles, [llength $sram_pins] SRAMs"

# REGISTER TREES

clock_tree_synthesis {*}$register_tree_args
set spare_lists [lmap name {spares spares_place spares_tree} { file join $build_dir reports $name.tsv }]
top_up_after_tree_rounds $block $build_dir $clock_net $macro_halo $register_tree_args
protect_spare_logic $block $spare_lists

# PLAN

# Channel centres from the placed tiles: the spines c01 and c23, the back
# channel c12 and the middle channel h12.
set tile_boxes [dict map {index iterm} $tile_pins { [$iterm getInst] getBBox }]
proc tile_edge {index side} {
  [dict get $::tile_boxes $index] $side
}
set spine_x [list \
  [expr {([tile_edge 0 xMax] + [tile_edge 4 xMin]) / 2.0 / $dbu}] \
  [expr {([tile_edge 8 xMax] + [tile_edge 12 xMin]) / 2.0 / $dbu}]]
set back_x [expr {([tile_edge 4 xMax] + [tile_edge 8 xMin]) / 2.0 / $dbu}]
set middle_y [expr {([tile_edge 1 yMax] + [tile_edge 2 yMin]) / 2.0 / $dbu}]

# The trunk climbs the strip between the SRAM column and the tiles, then
# runs east along h12.
set sram_east 0
foreach iterm $sram_pins {
  set sram_east [expr {max($sram_east, [[[$iterm getInst] getBBox] xMax])}]
}
set trunk_x [expr {($sram_east + [tile_edge 0 xMin]) / 2.0 / $dbu}]
lassign [center [[$block findBTerm clk] getBBox]] clock_x clock_y
set root_y [expr {$core_margin + $row_height}]
set trunk_path [list [list $clock_x $root_y] [list $trunk_x $root_y] [list $trunk_x $middle_y] \
  [list $back_x $middle_y]]
puts [format "clock plan: trunk at x %.2f, crossing of c12 and h12 at %.2f %.2f, spines at x %.2f and %.2f" \
  $trunk_x $back_x $middle_y {*}$spine_x]

# ROOT

set root_net [buffer_loads $clock_net $clock_buffer clock_root $clock_x $root_y]
set register_net [buffer_loads $root_net $clock_buffer clock_register_tap $clock_x $root_y]
set trunk_nets [list $root_net]

# TRUNK

# Buffers every trunk_step along the path, and the H bar's driver at the
# crossing.
set net $root_net
set travelled 0.0
set next_stop $trunk_step
set stage 0
foreach from [lrange $trunk_path 0 end-1] to [lrange $trunk_path 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while {$next_stop < $travelled + $length - $trunk_step / 4.0} {
    set share [expr {($next_stop - $travelled) / $length}]
    set net [add_clock_buffer $net $clock_buffer clock_trunk_[incr stage] \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    lappend trunk_nets $net
    set next_stop [expr {$next_stop + $trunk_step}]
  }
  set travelled [expr {$travelled + $length}]
}
set h_bar [add_clock_buffer $net $clock_buffer clock_h_bar $back_x $middle_y]
lappend trunk_nets $h_bar

# SPINE BARS

# Each half of each spine has a bar from its crossing with h12, and a
# buffer on the bar at each tile row drives the two tile pins across the
# channel. A bar that drives four tile pins itself gave them 190 ps of slew
# on the global route.
set row_offset [expr {2 * $row_height}]
foreach spine {0 1} x $spine_x {
  foreach half {south north} offset [list -$row_offset $row_offset] rows {{0 1} {2 3}} {
    set bar [add_clock_buffer $h_bar $clock_buffer clock_spine_${spine}_$half $x \
      [expr {$middle_y + $offset}]]
    lappend trunk_nets $bar
    foreach row $rows {
      set columns [list [expr {2 * $spine}] [expr {2 * $spine + 1}]]
      lassign [center [[dict get $tile_pins [expr {4 * [lindex $columns 0] + $row}]] getBBox]] pin_x pin_y
      set row_net [add_clock_buffer $bar $row_buffer clock_spine_${spine}_row_$row $x $pin_y]
      lappend trunk_nets $row_net
      foreach column $columns {
        [dict get $tile_pins [expr {4 * $column + $row}]] connect $row_net
      }
    }
  }
}

# Double width and spacing on the trunk, the H bar and the spine bars.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] nets, $stage trunk buffers"

# SRAMS

# Each SRAM hangs on the ungated net of the register tree whose sinks lie
# nearest its clock pin, through a buffer of its own. Those sinks are
# mostly clock gates, whose flops are clocked about one buffer later. Spare
# flops and clock gates are leaves of that tree and are passed over, since
# an SRAM on their nets is clocked a buffer late. The buffer stands at the
# SRAM's clock pin, below.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$out getNet]]
      }
    }
  }
  return $nets
}
set register_tree [tree_nets $register_net]
set spares [dict create]
foreach name [read_spare_list $spare_lists] {
  dict set spares $name 1
}
foreach sram $sram_pins {
  lassign [center [$sram getBBox]] x y
  set best {}
  set best_distance inf
  foreach net $register_tree {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      if {[dict exists $spares [[$iterm getInst] getName]]} continue
      lassign [center [[$iterm getInst] getBBox]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_x $sink_x
        set best_y $sink_y
      }
    }
  }
  # The buffer stands at the SRAM's clock pin, just off its halo, and the
  # leaf's driver takes the wire. A BUFx4 at the nearest sink drove up to
  # 41 um and the pin's 25 fF, and the SRAM's clock came 106 ps after its
  # leaf, the latest of the whole tree.
  set box [[$sram getInst] getBBox]
  set edges [list \
    [expr {abs($x - [$box xMin] / double($dbu))}] [list [expr {[$box xMin] / double($dbu) - $macro_halo - 0.5}] $y] \
    [expr {abs($x - [$box xMax] / double($dbu))}] [list [expr {[$box xMax] / double($dbu) + $macro_halo + 0.5}] $y] \
    [expr {abs($y - [$box yMin] / double($dbu))}] [list $x [expr {[$box yMin] / double($dbu) - $macro_halo - 0.5}]] \
    [expr {abs($y - [$box yMax] / double($dbu))}] [list $x [expr {[$box yMax] / double($dbu) + $macro_halo + 0.5}]]]
  set nearest inf
  foreach {distance point} $edges {
    if {$distance < $nearest} {
      set nearest $distance
      lassign $point buffer_x buffer_y
    }
  }
  set name clock_sram_[regsub -all {\W} [[$sram getInst] getName] _]
  set sram_net [add_clock_buffer $best $sram_clock_buffer $name $buffer_x $buffer_y]
  $sram connect $sram_net
  puts [format "clock: %s on %s through %s, sinks %.1f um away" [[$sram getInst] getName] \
    [$best getName] $name $best_distance]
}
global_connect

# TIMING OF THE TREE

constrain_built_tree $sdc_file
estimate_parasitics -placement

# BALANCE

# The register tree gets delay buffers ahead of its root until its mean
# arrival meets that of the tiles' flops at SS, within half a buffer.
proc clock_balance {} {
  set slew [tile_pin_slew SS]
  lassign [tile_pin_arrival SS] pin_mean pin_latest
  set internal [tile_internal_latency SS $slew]
  set registers [mean_clock_arrival clk SS]
  set gap [expr {$pin_mean + $internal - $registers}]
  puts [format "clock balance: tile pins %.1f (latest %.1f, slew %.1f), inside the tile %.1f, registers %.1f, gap %.1f ps" \
    $pin_mean $pin_latest $slew $internal $registers $gap]
  return $gap
}

set gap [clock_balance]
set delay_stages 0
set stage_delay 25.0
set tap_net $register_net
while {$gap > $stage_delay / 2 && $delay_stages < 30} {
  # one buffer first, to measure its delay
  if {$delay_stages == 0} {
    set stages 1
  } else {
    set stages [expr {max(1, int(round($gap / $stage_delay)))}]
  }
  for {set i 0} {$i < $stages} {incr i} {
    set tap_net [buffer_loads $tap_net $clock_delay_buffer clock_register_delay_[incr delay_stages] \
      $clock_x $root_y]
  }
  estimate_parasitics -placement
  set before $gap
  set gap [clock_balance]
  set stage_delay [expr {max(5.0, ($before - $gap) / $stages)}]
}
if {$gap < -$stage_delay} {
  puts "clock balance: the register tree is later than the tiles by [expr {-$gap}] ps"
}
puts "clock balance: $delay_stages delay buffers"
global_connect

set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
set_dont_touch [get_cells {clock_root clock_register_tap clock_trunk_* clock_h_bar clock_spine_*}]

detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
report_flat_clock 4_1_tree SS
report_top_slack 4_1_tree $corners

# REPAIR

# Hold buffers on the inputs eat into their setup budget, so setup is
# repaired once more after them.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Sign-off times the shift mode at both corners too, so its scan paths get
# a hold repair of their own.
constrain_built_tree $shift_sdc_file
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
constrain_built_tree $sdc_file

detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

# TIMING

estimate_parasitics -placement
clock_balance
report_flat_clock 4_1_cts SS
report_flat_clock 4_1_cts FF
report_clock_skew -scenes SS
report_top_slack 4_1_cts $corners
report_stage_timing 4_1_cts

save_stage 4_1_cts
