source flow/common/kit.tcl
source flow/common/stage.tcl

set out_dir $::env(BUDGET_DIR)
file mkdir $out_dir
set summary [open $::env(BUDGET_SUMMARY) w]

proc say {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

# CASES

# Each case is one path: a launch flop, the cone's driver (AO21x1 RVT, the
# cell that drives 37 of the tile's 45 clock gate enables in 2.0) and the
# cone's sink one row above the driver. A fix case puts a NAND2 and an
# inverter of an island between driver and sink, at the given Manhattan
# distance from the driver, so the wire runs out to the island and back.
set driver AO21x1_ASAP7_75t_R
set sinks {
  {ICGx1_ASAP7_75t_R ENA}
  {ICGx8DC_ASAP7_75t_R ENA}
  {SDFHx1_ASAP7_75t_R D}
}
set fixes {
  {none {} {} 0}
  {slvt_x2_12um NAND2x2_ASAP7_75t_SL INVx2_ASAP7_75t_SL 12}
  {rvt_x1_19um NAND2x1_ASAP7_75t_R INVx1_ASAP7_75t_R 19}
  {slvt_x2_19um NAND2x2_ASAP7_75t_SL INVx2_ASAP7_75t_SL 19}
  {slvt_x2_25um NAND2x2_ASAP7_75t_SL INVx2_ASAP7_75t_SL 25}
}

# NETLIST

# Every data input off the path comes from a port, so that only the path
# under test is timed.
set cells {}
set nets {}
set ports {clk side}
set paths {}
set index 0
foreach sink $sinks {
  lassign $sink sink_master sink_pin
  foreach fix $fixes {
    lassign $fix fix_name nand inverter distance
    set case "c$index"
    set launch ${case}_launch
    set drive ${case}_driver
    set end ${case}_sink
    lappend cells "SDFHx1_ASAP7_75t_R $launch (.CLK(clk), .D(side), .SE(side), .SI(side), .QN(${case}_q));"
    lappend cells "$driver $drive (.A1(${case}_q), .A2(side), .B(side), .Y(${case}_enable));"
    lappend nets ${case}_q ${case}_enable
    set sink_net ${case}_enable
    if {$nand ne ""} {
      lappend cells "$nand ${case}_nand (.A(${case}_enable), .B(side), .Y(${case}_nand_out));"
      lappend cells "$inverter ${case}_inverter (.A(${case}_nand_out), .Y(${case}_fixed));"
      lappend nets ${case}_nand_out ${case}_fixed
      set sink_net ${case}_fixed
    }
    if {[string match ICG* $sink_master]} {
      lappend cells "$sink_master $end (.CLK(clk), .ENA($sink_net), .SE(side), .GCLK());"
    } else {
      lappend cells "$sink_master $end (.CLK(clk), .D($sink_net), .SE(side), .SI(side), .QN());"
    }
    lappend paths [list $case $sink_master $sink_pin $fix_name $distance]
    incr index
  }
}

# One island, for its clock and leakage power. Its flops and clock gate sit
# on the clock, every other input is tied.
set island {
  {SDFHx1_ASAP7_75t_R flop_0 {.CLK(clk), .D(side), .SE(side), .SI(side), .QN()}}
  {SDFHx1_ASAP7_75t_R flop_1 {.CLK(clk), .D(side), .SE(side), .SI(side), .QN()}}
  {ICGx1_ASAP7_75t_R gate {.CLK(clk), .ENA(side), .SE(side), .GCLK()}}
  {INVx2_ASAP7_75t_SL inverter_0 {.A(side), .Y()}}
  {INVx2_ASAP7_75t_SL inverter_1 {.A(side), .Y()}}
  {BUFx2_ASAP7_75t_SL buffer {.A(side), .Y()}}
  {NAND2x2_ASAP7_75t_SL nand_0 {.A(side), .B(side), .Y()}}
  {NAND2x2_ASAP7_75t_SL nand_1 {.A(side), .B(side), .Y()}}
  {NOR2x2_ASAP7_75t_SL nor_0 {.A(side), .B(side), .Y()}}
  {NOR2x2_ASAP7_75t_SL nor_1 {.A(side), .B(side), .Y()}}
  {AOI21x1_ASAP7_75t_SL aoi {.A1(side), .A2(side), .B(side), .Y()}}
  {OAI21x1_ASAP7_75t_SL oai {.A1(side), .A2(side), .B(side), .Y()}}
  {XOR2x2_ASAP7_75t_SL xor {.A(side), .B(side), .Y()}}
  {TIEHIx1_ASAP7_75t_R tie_high {.H()}}
  {TIELOx1_ASAP7_75t_R tie_low {.L()}}
}
foreach spare $island {
  lassign $spare master name pins
  lappend cells "$master island_$name ($pins);"
}

set netlist $out_dir/fix_budget.v
set channel [open $netlist w]
puts $channel "module fix_budget (clk, side);"
puts $channel "  input clk, side;"
foreach net $nets {
  puts $channel "  wire $net;"
}
foreach cell $cells {
  puts $channel "  $cell"
}
puts $channel "endmodule"
close $channel

# PLACEMENT

read_libraries SS
read_physical
read_verilog $netlist
link_design fix_budget

set row 0.27
set height [expr {2 * $row * [llength $paths] + 10}]
initialize_floorplan -die_area [list 0 0 60 $height] -core_area [list 1.08 1.08 59 [expr {$height - 1}]] \
  -site $site

# Launch flop, driver and sink stand together. The island lies east of the
# driver, with the NAND2 and the inverter side by side.
foreach path $paths {
  lassign $path case sink_master sink_pin fix_name distance
  set y [expr {2.16 + 2 * $row * [string range $case 1 end]}]
  set x 5.0
  place_inst -name ${case}_launch -location [list [expr {$x - 3.0}] $y] -status PLACED
  place_inst -name ${case}_driver -location [list $x $y] -status PLACED
  place_inst -name ${case}_sink -location [list $x [expr {$y + $row}]] -status PLACED
  if {$distance > 0} {
    place_inst -name ${case}_nand -location [list [expr {$x + $distance}] $y] -status PLACED
    place_inst -name ${case}_inverter -location [list [expr {$x + $distance + 0.432}] $y] -status PLACED
  }
}

foreach spare $island {
  place_inst -name island_[lindex $spare 1] -location {30.0 1.08} -status PLACED
}

# TIMING

# The wires take the kit's signal RC per um, as the flow estimates them
# before routing.
source $rc_script
estimate_parasitics -placement

create_clock -name clk -period 800 [get_ports clk]
set_input_delay 0 -clock clk [get_ports side]
set_input_transition 20 [all_inputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Wire length of a net from its pins' places.
proc manhattan {net} {
  set xs {}
  set ys {}
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}
}

# Slack at the sink, and the delay of each stage from the launch flop's
# output on: driver, wire out, NAND2, inverter and wire back.
proc path_figures {case sink_pin} {
  set paths [find_timing_paths -from [get_pins ${case}_launch/CLK] -to [get_pins ${case}_sink/$sink_pin] \
    -path_delay max -sort_by_slack]
  set path [lindex $paths 0]
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  list [get_property $path slack] $arrivals
}

set slack_base {}
say "written by make fix-budget (scripts/fix_budget.tcl); not edited by hand"
say "fix budget at SS, late derate 1.05 on cells and nets, wire RC of the kit's signal layers"
say "driver $driver; cost = sink slack without the fix less sink slack with it"
say [format "%-22s %-16s %6s %6s %8s %7s %7s %7s %7s %7s %7s" \
  sink fix out_um back_um slack cost driver out nand inv back]
foreach path $paths {
  lassign $path case sink_master sink_pin fix_name distance
  lassign [path_figures $case $sink_pin] slack arrivals
  set key "$sink_master/$sink_pin"
  set start [dict get $arrivals ${case}_driver/A1]
  set driver_delay [expr {[dict get $arrivals ${case}_driver/Y] - $start}]
  if {$distance == 0} {
    dict set slack_base $key $slack
    set cost 0.0
    set wire [expr {[dict get $arrivals ${case}_sink/$sink_pin] - [dict get $arrivals ${case}_driver/Y]}]
    say [format "%-22s %-16s %6.1f %6s %8.1f %7.1f %7.1f %7.1f %7s %7s %7s" $key $fix_name \
      [manhattan ${case}_enable] - $slack $cost $driver_delay $wire - - -]
    continue
  }
  set cost [expr {[dict get $slack_base $key] - $slack}]
  set wire_out [expr {[dict get $arrivals ${case}_nand/A] - [dict get $arrivals ${case}_driver/Y]}]
  set nand_delay [expr {[dict get $arrivals ${case}_nand/Y] - [dict get $arrivals ${case}_nand/A]}]
  set inverter_delay [expr {[dict get $arrivals ${case}_inverter/Y] - [dict get $arrivals ${case}_nand/Y]}]
  set wire_back [expr {[dict get $arrivals ${case}_sink/$sink_pin] - [dict get $arrivals ${case}_inverter/Y]}]
  say [format "%-22s %-16s %6.1f %6.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $key $fix_name \
    [manhattan ${case}_enable] [manhattan ${case}_fixed] $slack $cost $driver_delay $wire_out \
    $nand_delay $inverter_delay $wire_back]
  dict lappend costs $fix_name $cost
}

say "times in ps, wire lengths in um from pin to pin"
foreach fix_name [dict keys $costs] {
  say [format "worst cost %-16s %5.1f ps" $fix_name [tcl::mathfunc::max {*}[dict get $costs $fix_name]]]
}

# ISLAND POWER

set_power_activity -input_port side -activity 0
set clocked [get_cells {island_flop_* island_gate}]
set clock_power 0.0
foreach cell $clocked {
  set clock_power [expr {$clock_power + [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]}]
}
set leakage 0.0
foreach cell [get_cells island_*] {
  set leakage [expr {$leakage + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
}
say [format "island of %d cells at SS and 1.25 GHz: clock pins of two flops and the gate %.2f uW, leakage %.1f nW" \
  [llength [get_cells island_*]] [expr {$clock_power * 1e6}] [expr {$leakage * 1e9}]]
close $summary
