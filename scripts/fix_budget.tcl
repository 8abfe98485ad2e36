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

proc fail {text} {
  puts "fix budget: $text"
  exit 2
}

# HOLD UNCERTAINTY

# The hold cases take the largest hold uncertainty of the levels'
# constraints. The files cannot be read as SDC here, since they name the
# levels' own ports and cells.
set hold_uncertainty {}
foreach sdc $::env(BUDGET_SDCS) {
  if {[catch {open $sdc} channel]} {
    fail "cannot read $sdc"
  }
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} $text -> value]} {
    fail "no hold uncertainty in $sdc"
  }
  lappend hold_uncertainty $value
}
if {[llength $hold_uncertainty] == 0} {
  fail "no constraints given in BUDGET_SDCS"
}
set hold_uncertainty [tcl::mathfunc::max {*}$hold_uncertainty]

# LIBERTY

# SS for the setup cases and the buffer's cost, FF for hold. The cells'
# pins are read from it when the drivers come from the cone lists.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [kit_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}

# SETUP CASES

# Each case is one path: a launch flop, the cone's driver and the cone's sink
# one row above the driver. A fix case puts a NAND2 and an inverter of an
# island between driver and sink, at the given Manhattan distance from the
# driver, so the wire runs out to the island and back. AO21x1 drives 37 of
# the tile's 45 clock gate enables in 2.0. The others are the top's enable
# drivers in RVT, the slowest flavour that synthesis gives them (every
# NAND2x1 of the top is RVT). The OR3 to OR5, OAI21 and NOR2 drivers of
# the top's other 18 enables are timed at each drive and flavour that the
# routed top holds.
# The path enters each driver on the input that is slowest for the 12 um
# fix, which is at most 1.5 ps slower than the others. AO21x1 keeps A1,
# which ties with B, and the OR gates take the first of their tied inputs.
set drivers {
  {AO21x1_ASAP7_75t_R A1 {A2 B}}
  {NAND2x1_ASAP7_75t_R B {A}}
  {AO32x1_ASAP7_75t_R A3 {A1 A2 B1 B2}}
  {INVx1_ASAP7_75t_R A {}}
  {OR2x2_ASAP7_75t_R A {B}}
  {OR3x1_ASAP7_75t_R B {A C}}
  {OR3x2_ASAP7_75t_L A {B C}}
  {OR3x4_ASAP7_75t_SL B {A C}}
  {OR4x1_ASAP7_75t_R B {A C D}}
  {OR5x1_ASAP7_75t_R A {B C D E}}
  {OR5x2_ASAP7_75t_SL E {A B C D}}
  {OAI21x1_ASAP7_75t_R B {A1 A2}}
  {NOR2x1_ASAP7_75t_R B {A}}
}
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

proc short_name {master} {
  regsub {_ASAP7_75t} $master {}
}

# CONE LISTS

# With BUDGET_CONES, the lists that make fix-budget takes from the routed
# levels, the cases are the pairs of driver and sink that the cones hold,
# each entered on every input of the driver, in place of the lists above.
set cone_files {}
if {[info exists ::env(BUDGET_CONES)]} {
  set cone_files $::env(BUDGET_CONES)
}
set cones {}
foreach file $cone_files {
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set header [split [gets $channel] \t]
  if {$header ne {level cone pin sink driver driver_cell driver_pin behind slack_ss}} {
    fail "$file is not a control cone list"
  }
  set count 0
  while {[gets $channel line] >= 0} {
    lappend cones [split $line \t]
    incr count
  }
  close $channel
  if {$count == 0} {
    fail "no cones in $file"
  }
}
set cone_mode [expr {[llength $cone_files] > 0}]

proc lib_cell {master} {
  set found [get_lib_cells -quiet */$master]
  if {[llength $found] == 0} {
    fail "$master is not in the kit's Liberty"
  }
  lindex $found 0
}

proc lib_pin_names {master direction} {
  lmap pin [get_lib_pins -of_objects [lib_cell $master]] {
    if {[get_property $pin direction] ne $direction} continue
    get_name $pin
  }
}

# Every pair, as driver, path input, side inputs, driver output, sink and
# sink pin.
set pairs {}
if {$cone_mode} {
  set seen [dict create]
  foreach cone $cones {
    lassign $cone level name sink_pin sink_master driver driver_master driver_out
    if {[dict exists $seen "$driver_master $driver_out $sink_master $sink_pin"]} continue
    dict set seen "$driver_master $driver_out $sink_master $sink_pin" 1
    if {[get_property [lib_cell $driver_master] is_sequential]} {
      fail "cannot time $driver_master as the driver of $name: a register"
    }
    if {$driver_out ni [lib_pin_names $driver_master output]} {
      fail "cannot time $driver_master as the driver of $name: no output $driver_out"
    }
    set inputs [lib_pin_names $driver_master input]
    if {[llength $inputs] == 0} {
      fail "cannot time $driver_master as the driver of $name: no input"
    }
    if {![regexp {^(ICG|SDF)} $sink_master] || $sink_pin ni [lib_pin_names $sink_master input]} {
      fail "cannot time $sink_master/$sink_pin as the sink of $name"
    }
    foreach input $inputs {
      lappend pairs [list $driver_master $input [lsearch -all -inline -not -exact $inputs $input] $driver_out \
        $sink_master $sink_pin]
    }
  }
} else {
  foreach driver $drivers {
    lassign $driver driver_master driver_pin side_pins
    foreach sink $sinks {
      lassign $sink sink_master sink_pin
      lappend pairs [list $driver_master $driver_pin $side_pins Y $sink_master $sink_pin]
    }
  }
}

# SETUP NETLIST

# Every data input off the path comes from a port, so that only the path
# under test is timed.
set cells {}
set nets {}
set ports {clk side spare_clk}
set paths {}
set index 0
foreach pair $pairs {
  lassign $pair driver_master driver_pin side_pins driver_out sink_master sink_pin
  foreach fix $fixes {
    lassign $fix fix_name nand inverter distance
    set case "c$index"
    set launch ${case}_launch
    set drive ${case}_driver
    set end ${case}_sink
    lappend cells "SDFHx1_ASAP7_75t_R $launch (.CLK(clk), .D(side), .SE(side), .SI(side), .QN(${case}_q));"
    set connections [list ".${driver_pin}(${case}_q)"]
    foreach pin $side_pins {
      lappend connections ".${pin}(side)"
    }
    lappend cells "$driver_master $drive ([join $connections {, }], .${driver_out}(${case}_enable));"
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
    lappend paths [list $case $driver_master $driver_pin $driver_out $sink_master $sink_pin $fix_name $distance]
    incr index
  }
}

# HOLD CASES

# A spare flop launches through one or two spare gates of its island into a
# design flop 12 um away whose clock passes a clock gate. The spare flop and
# the gate's clock pin share one leaf buffer of the tree, so the capture
# clock is later by the gate's delay, and by a leaf buffer below the gate
# where the gate drives one. The tree builder balances the two, so this is
# the bound for a spare flop next to the gate's clock pin. The gate's delay
# grows with its load, so the capture clocks are the routed top's: ICGx1
# with its largest direct load (3 flops), ICGx1 with a BUFx12f leaf of 32
# flops, and ICGx8DC with the largest direct load of any gate (17 flops).
# The launch leaf is a BUFx6f with 13 pins, the median leaf. The island's
# BUFx2 is the only buffer that a metal-only fix can add.
set hold_distance 12
set shapes {
  {inverter {INVx2_ASAP7_75t_SL}}
  {nand_inverter {NAND2x2_ASAP7_75t_SL INVx2_ASAP7_75t_SL}}
}
set capture_clocks {
  {x1_3 ICGx1_ASAP7_75t_R {} 3}
  {x1_leaf_32 ICGx1_ASAP7_75t_R BUFx12f_ASAP7_75t_L 32}
  {x8dc_17 ICGx8DC_ASAP7_75t_R {} 17}
}
set hold_buffers {none BUFx2_ASAP7_75t_SL}
set leaf_buffer BUFx6f_ASAP7_75t_L
set leaf_loads 13

set hold_paths {}
set hold_index 0
foreach shape $shapes {
  lassign $shape shape_name gates
  foreach capture_clock $capture_clocks {
    lassign $capture_clock clock_name gate_master gate_leaf_master capture_loads
    foreach hold_buffer $hold_buffers {
      set case "h$hold_index"
      set loads {}

      # Clock
      lappend cells "$leaf_buffer ${case}_leaf (.A(spare_clk), .Y(${case}_leaf_clk));"
      lappend cells "SDFHx1_ASAP7_75t_R ${case}_launch (.CLK(${case}_leaf_clk), .D(side), .SE(side), .SI(side), .QN(${case}_q));"
      lappend cells "$gate_master ${case}_gate (.CLK(${case}_leaf_clk), .ENA(side), .SE(side), .GCLK(${case}_gated));"
      lappend nets ${case}_leaf_clk ${case}_gated ${case}_q
      for {set load 2} {$load < $leaf_loads} {incr load} {
        lappend cells "SDFHx1_ASAP7_75t_R ${case}_leaf_load$load (.CLK(${case}_leaf_clk), .D(side), .SE(side), .SI(side), .QN());"
        lappend loads ${case}_leaf_load$load
      }
      set capture_clk ${case}_gated
      set gate_leaf [expr {$gate_leaf_master ne ""}]
      if {$gate_leaf} {
        lappend cells "$gate_leaf_master ${case}_gate_leaf (.A(${case}_gated), .Y(${case}_gated_leaf));"
        lappend nets ${case}_gated_leaf
        set capture_clk ${case}_gated_leaf
      }
      for {set load 1} {$load < $capture_loads} {incr load} {
        lappend cells "SDFHx1_ASAP7_75t_R ${case}_capture_load$load (.CLK($capture_clk), .D(side), .SE(side), .SI(side), .QN());"
        lappend loads ${case}_capture_load$load
      }

      # Data
      set net ${case}_q
      set gate_index 0
      foreach gate $gates {
        set out ${case}_gate${gate_index}_out
        if {[string match NAND2* $gate]} {
          lappend cells "$gate ${case}_spare$gate_index (.A($net), .B(side), .Y($out));"
        } else {
          lappend cells "$gate ${case}_spare$gate_index (.A($net), .Y($out));"
        }
        lappend nets $out
        set net $out
        incr gate_index
      }
      if {$hold_buffer ne "none"} {
        lappend cells "$hold_buffer ${case}_hold_buffer (.A($net), .Y(${case}_buffered));"
        lappend nets ${case}_buffered
        set net ${case}_buffered
      }
      lappend cells "SDFHx1_ASAP7_75t_R ${case}_capture (.CLK($capture_clk), .D($net), .SE(side), .SI(side), .QN());"
      lappend hold_paths [list $case $shape_name $clock_name $hold_buffer $gate_index $gate_leaf $net $loads]
      incr hold_index
    }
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
puts $channel "module fix_budget ([join $ports {, }]);"
puts $channel "  input [join $ports {, }];"
foreach net $nets {
  puts $channel "  wire $net;"
}
foreach cell $cells {
  puts $channel "  $cell"
}
puts $channel "endmodule"
close $channel

# PLACEMENT

read_physical
read_verilog $netlist
link_design fix_budget

set row 0.27
set hold_rows 6
set hold_base [expr {2.16 + 2 * $row * [llength $paths] + 2.0}]
set height [expr {$hold_base + $hold_rows * $row * [llength $hold_paths] + 10}]
initialize_floorplan -die_area [list 0 0 60 $height] -core_area [list 1.08 1.08 59 [expr {$height - 1}]] \
  -site $site

# Launch flop, driver and sink stand together. The island lies east of the
# driver, with the NAND2 and the inverter side by side.
foreach path $paths {
  lassign $path case driver_master driver_pin driver_out sink_master sink_pin fix_name distance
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

# The island's flop, gates and buffer stand in one row. The design flop is
# 12 um east of the island's last cell, with its clock gate one row up and
# the leaf buffer between them. The other loads of each clock net spread
# over 8 um around its driver, in rows 1.08 um apart.
foreach path $hold_paths {
  lassign $path case shape_name clock_name hold_buffer gate_count gate_leaf net loads
  set y [expr {$hold_base + $hold_rows * $row * [string range $case 1 end]}]
  set x 5.0
  place_inst -name ${case}_launch -location [list $x $y] -status PLACED
  set x [expr {$x + 1.5}]
  for {set gate 0} {$gate < $gate_count} {incr gate} {
    place_inst -name ${case}_spare$gate -location [list $x $y] -status PLACED
    set x [expr {$x + 0.432}]
  }
  if {$hold_buffer ne "none"} {
    place_inst -name ${case}_hold_buffer -location [list $x $y] -status PLACED
    set x [expr {$x + 0.432}]
  }
  set capture_x [expr {$x + $hold_distance}]
  place_inst -name ${case}_capture -location [list $capture_x $y] -status PLACED
  place_inst -name ${case}_gate -location [list [expr {$capture_x - 1.5}] [expr {$y + $row}]] -status PLACED
  set leaf_x [expr {($capture_x + 5.0) / 2}]
  place_inst -name ${case}_leaf -location [list $leaf_x [expr {$y + 2 * $row}]] -status PLACED
  if {$gate_leaf} {
    place_inst -name ${case}_gate_leaf -location [list $capture_x [expr {$y + 2 * $row}]] -status PLACED
  }
  foreach load $loads {
    regexp {_(leaf|capture)_load([0-9]+)$} $load -> group number
    set centre [expr {$group eq "leaf" ? $leaf_x : $capture_x}]
    set load_x [expr {$centre + ($number % 8 - 3.5) * 1.0}]
    set load_y [expr {$y + (3 + 4 * ($number / 8)) * $row}]
    place_inst -name $load -location [list $load_x $load_y] -status PLACED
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
create_clock -name spare_clk -period 800 [get_ports spare_clk]
set_propagated_clock [get_clocks spare_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks spare_clk]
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

# The worst path between two pins at one corner, as its slack and the
# arrival at each of its pins.
proc worst_path {from to corner side} {
  set found [find_timing_paths -from [get_pins $from] -to [get_pins $to] -scenes $corner \
    -path_delay $side -sort_by_slack]
  if {[llength $found] == 0} {
    fail "no $side path from $from to $to at $corner"
  }
  set path [lindex $found 0]
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  list $path [get_property $path slack] $arrivals
}

# SETUP SIDE

# Every case is timed first. A pair is then shown on its driver's input that
# is slowest for the budgeted fix.
set budget_fix slvt_x2_12um
set fix_budget 56.0                     ;# ps, the budgeted fix's worst cost in the specification
set slack_base {}
set results {}
set input_cost {}
foreach path $paths {
  lassign $path case driver_master driver_pin driver_out sink_master sink_pin fix_name distance
  lassign [worst_path ${case}_launch/CLK ${case}_sink/$sink_pin SS max] - slack arrivals
  set pair "$driver_master/$driver_out $sink_master/$sink_pin"
  set start [dict get $arrivals ${case}_driver/$driver_pin]
  set driver_delay [expr {[dict get $arrivals ${case}_driver/$driver_out] - $start}]
  if {$distance == 0} {
    dict set slack_base $pair $driver_pin $slack
    set wire [expr {[dict get $arrivals ${case}_sink/$sink_pin] - [dict get $arrivals ${case}_driver/$driver_out]}]
    dict set results $case [list 0.0 $fix_name [manhattan ${case}_enable] - $slack 0.0 $driver_delay $wire - - -]
    continue
  }
  set cost [expr {[dict get $slack_base $pair $driver_pin] - $slack}]
  set wire_out [expr {[dict get $arrivals ${case}_nand/A] - [dict get $arrivals ${case}_driver/$driver_out]}]
  set nand_delay [expr {[dict get $arrivals ${case}_nand/Y] - [dict get $arrivals ${case}_nand/A]}]
  set inverter_delay [expr {[dict get $arrivals ${case}_inverter/Y] - [dict get $arrivals ${case}_nand/Y]}]
  set wire_back [expr {[dict get $arrivals ${case}_sink/$sink_pin] - [dict get $arrivals ${case}_inverter/Y]}]
  dict set results $case [list $cost $fix_name [manhattan ${case}_enable] [manhattan ${case}_fixed] $slack $cost \
    $driver_delay $wire_out $nand_delay $inverter_delay $wire_back]
  if {$fix_name eq $budget_fix} {
    dict set input_cost $pair $driver_pin $cost
  }
}

# Slowest input of each pair for the budgeted fix, and its cost
set pair_input {}
set pair_cost {}
dict for {pair costs_by_input} $input_cost {
  lassign [lsort -real -decreasing -stride 2 -index 1 $costs_by_input] input cost
  dict set pair_input $pair $input
  dict set pair_cost $pair $cost
}

# A driver is named with its path input when it has more than one.
proc driver_label {master input} {
  if {$::cone_mode} {
    return [short_name $master]/$input
  }
  short_name $master
}

set shown {}
foreach path $paths {
  lassign $path case driver_master driver_pin driver_out sink_master sink_pin fix_name distance
  set pair "$driver_master/$driver_out $sink_master/$sink_pin"
  if {[dict get $pair_input $pair] eq $driver_pin} {
    lappend shown [list $case [driver_label $driver_master $driver_pin] $driver_master "$sink_master/$sink_pin"]
  }
}
set driver_width [tcl::mathfunc::max 11 {*}[lmap entry $shown { string length [lindex $entry 1] }]]
set sink_width [tcl::mathfunc::max 23 {*}[lmap entry $shown { string length [lindex $entry 3] }]]

say "written by make fix-budget (scripts/fix_budget.tcl); not edited by hand"
say "fix budget at SS, late derate 1.05 on cells and nets, wire RC of the kit's signal layers"
if {$cone_mode} {
  say "drivers and sinks of the control cones in [join $cone_files {, }]"
  say "each driver on the input that is slowest for the $budget_fix fix"
}
say "cost = sink slack without the fix less sink slack with it; drv is the driver's delay"
say [format "%-*s %-*s %-16s %6s %7s %8s %7s %7s %7s %7s %7s %7s" $driver_width driver $sink_width sink \
  fix out_um back_um slack cost drv out nand inv back]
set costs {}
foreach entry $shown {
  lassign $entry case driver_name driver_master sink_name
  lassign [dict get $results $case] cost fix_name out_um back_um slack - driver_delay wire_out nand_delay \
    inverter_delay wire_back
  if {$back_um eq "-"} {
    say [format "%-*s %-*s %-16s %6.1f %7s %8.1f %7.1f %7.1f %7.1f %7s %7s %7s" $driver_width $driver_name \
      $sink_width $sink_name $fix_name $out_um - $slack 0.0 $driver_delay $wire_out - - -]
    continue
  }
  say [format "%-*s %-*s %-16s %6.1f %7.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $driver_width $driver_name \
    $sink_width $sink_name $fix_name $out_um $back_um $slack $cost $driver_delay $wire_out $nand_delay \
    $inverter_delay $wire_back]
  dict lappend costs $fix_name [list $cost $driver_name $sink_name $driver_master]
}
say "times in ps, wire lengths in um from pin to pin"

# Worst cost by fix
say ""
say "worst cost of each fix over every driver and sink"
say [format "%-16s %7s  %-*s %s" fix cost $driver_width driver sink]
foreach fix_name [dict keys $costs] {
  lassign [lindex [lsort -real -decreasing -index 0 [dict get $costs $fix_name]] 0] cost driver_name sink_name
  say [format "%-16s %7.1f  %-*s %s" $fix_name $cost $driver_width $driver_name $sink_name]
}

# Worst cost by driver
set driver_masters [lsort -unique [lmap pair $pairs { lindex $pair 0 }]]
if {!$cone_mode} {
  set driver_masters [lmap driver $drivers { lindex $driver 0 }]
}
set master_width [tcl::mathfunc::max 11 {*}[lmap master $driver_masters { string length [short_name $master] }]]
say ""
say "worst cost of each fix by driver, over [expr {$cone_mode ? {its sinks} : {the three sinks}}]"
say [format "%-*s %s" $master_width driver [join [lmap fix_name [dict keys $costs] {format %16s $fix_name}] ""]]
foreach driver_master $driver_masters {
  set line [format "%-*s" $master_width [short_name $driver_master]]
  foreach fix_name [dict keys $costs] {
    set worst [tcl::mathfunc::max {*}[lmap entry [dict get $costs $fix_name] {
      expr {[lindex $entry 3] eq $driver_master ? [lindex $entry 0] : "-inf"}
    }]]
    append line [format "%16.1f" $worst]
  }
  say $line
}

# HOLD SIDE

# Clock arrival at each pin of the capture clock path of a hold check,
# from the report, as the path object does not list its clock pins.
proc capture_clock_arrivals {from to corner} {
  with_output_to_variable report {
    report_checks -from [get_pins $from] -to [get_pins $to] -scenes $corner -path_delay min \
      -format full_clock_expanded -fields {input_pin} -digits 3
  }
  set capture [string range $report [string first "data arrival time" $report] end]
  set arrivals {}
  foreach {- time pin} [regexp -all -inline -line {(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $capture] {
    dict set arrivals $pin $time
  }
  return $arrivals
}

say ""
say [format "hold of a spare flop into a gated design flop %d um from the island, at FF" $hold_distance]
say [format "early derate 0.95 on data and launch clock, late 1.05 on the capture clock, hold uncertainty %.1f ps" \
  $hold_uncertainty]
say "gate and leaf: delay of the clock gate and of the leaf buffer below it on the capture clock"
say "step: capture clock less launch clock at the flops, less the common path's pessimism"
say "data: launch clock pin to D; hold: the capture flop's hold time; setup_SS: the same path's setup slack at SS"
say [format "%-14s %-14s %-8s %6s %6s %6s %6s %6s %6s %7s %8s" \
  shape capture_clock buffer wire_um gate leaf step data hold slack setup_SS]
set hold_results {}
foreach path $hold_paths {
  lassign $path case shape_name clock_name hold_buffer gate_count gate_leaf net loads
  lassign [worst_path ${case}_launch/CLK ${case}_capture/D FF min] end slack arrivals
  set clock_arrivals [capture_clock_arrivals ${case}_launch/CLK ${case}_capture/D FF]
  set gate_delay [expr {[dict get $clock_arrivals ${case}_gate/GCLK] - [dict get $clock_arrivals ${case}_gate/CLK]}]
  set leaf_delay -
  if {$gate_leaf} {
    set leaf_delay [format %.1f [expr {[dict get $clock_arrivals ${case}_gate_leaf/Y] -
      [dict get $clock_arrivals ${case}_gate_leaf/A]}]]
  }

  # The launch clock pin's early arrival is the least over both corners,
  # which is FF's.
  set launch_clock [get_property [get_pins ${case}_launch/CLK] arrival_min_rise]
  set capture_clock [sta::time_sta_ui [$end target_clk_delay]]
  set pessimism [sta::time_sta_ui [$end crpr]]
  set step [expr {$capture_clock - $launch_clock + $pessimism}]
  set data [expr {[dict get $arrivals ${case}_capture/D] - $launch_clock}]
  set hold_time [sta::time_sta_ui [$end margin]]
  lassign [worst_path ${case}_launch/CLK ${case}_capture/D SS max] - setup_slack -
  say [format "%-14s %-14s %-8s %6.1f %6.1f %6s %6.1f %6.1f %6.1f %7.1f %8.1f" $shape_name $clock_name \
    [short_name $hold_buffer] [manhattan $net] $gate_delay $leaf_delay $step $data $hold_time $slack \
    $setup_slack]
  dict set hold_results $shape_name $clock_name $hold_buffer [list $slack $setup_slack]
}
say "times in ps, slack against the hold uncertainty"

# Buffer's price
say ""
say "the island's BUFx2 as a hold buffer: hold gained at FF, setup lost at SS"
say [format "%-14s %-14s %7s %7s %7s %7s  %s" shape capture_clock without gained lost with verdict]
foreach shape_name [dict keys $hold_results] {
  foreach clock_name [dict keys [dict get $hold_results $shape_name]] {
    set results [dict get $hold_results $shape_name $clock_name]
    lassign [dict get $results none] hold_without setup_without
    lassign [dict get $results [lindex $hold_buffers 1]] hold_with setup_with
    if {$hold_without >= 0} {
      set verdict "no buffer needed"
    } elseif {$hold_with >= 0} {
      set verdict "needs the buffer"
    } else {
      set verdict [format "short by %.1f ps with the buffer" [expr {-$hold_with}]]
    }
    say [format "%-14s %-14s %7.1f %7.1f %7.1f %7.1f  %s" $shape_name $clock_name $hold_without \
      [expr {$hold_with - $hold_without}] [expr {$setup_without - $setup_with}] $hold_with $verdict]
  }
}

# ISLAND POWER

set_power_activity -input_port side -activity 0
set power_scene [sta::find_scene SS]
set clocked [get_cells {island_flop_* island_gate}]
set clock_power 0.0
foreach cell $clocked {
  set clock_power [expr {$clock_power + [lindex [sta::instance_power $cell $power_scene] 0]}]
}
set leakage 0.0
foreach cell [get_cells island_*] {
  set leakage [expr {$leakage + [lindex [sta::instance_power $cell $power_scene] 2]}]
}
say ""
say [format "island of %d cells at SS and 1.25 GHz: clock pins of two flops and the gate %.2f uW, leakage %.1f nW" \
  [llength [get_cells island_*]] [expr {$clock_power * 1e6}] [expr {$leakage * 1e9}]]
# CONES AGAINST THEIR FIX

# Each cone's routed setup slack less the cost of the budgeted fix behind
# its own driver and into its own sink.
if {$cone_mode} {
  set levels [lsort -unique [lmap cone $cones { lindex $cone 0 }]]
  set pair_cones {}
  foreach cone $cones {
    lassign $cone level name sink_pin sink_master driver driver_master driver_out behind slack
    set pair "$driver_master/$driver_out $sink_master/$sink_pin"
    dict lappend pair_cones $pair $level
  }

  say ""
  say [format "pairs whose %s fix costs more than the %.0f ps budget, with their cones by level" $budget_fix \
    $fix_budget]
  say [format "%-*s %-*s %7s  %s" $driver_width driver $sink_width sink cost [join $levels "  "]]
  set above 0
  foreach {pair cost} [lsort -real -decreasing -stride 2 -index 1 $pair_cost] {
    if {$cost <= $fix_budget} continue
    incr above
    lassign [split $pair " "] driver sink
    lassign [split $driver /] driver_master
    set counts [lmap level $levels {
      format %[string length $level]d [llength [lsearch -all -exact [dict get $pair_cones $pair] $level]]
    }]
    say [format "%-*s %-*s %7.1f  %s" $driver_width [driver_label $driver_master [dict get $pair_input $pair]] \
      $sink_width $sink $cost [join $counts "  "]]
  }
  say "pairs above the budget: $above of [dict size $pair_cost]"

  set rows {}
  foreach cone $cones {
    lassign $cone level name sink_pin sink_master driver driver_master driver_out behind slack
    set cost [dict get $pair_cost "$driver_master/$driver_out $sink_master/$sink_pin"]
    if {$behind eq $driver_master} {
      set behind -
    }
    lappend rows [list $level $name [short_name $driver_master] [short_name $behind] \
      [short_name $sink_master]/$sink_pin $slack $cost [expr {$slack - $cost}]]
  }
  set name_width [tcl::mathfunc::max 4 {*}[lmap row $rows { string length [lindex $row 1] }]]
  set behind_width [tcl::mathfunc::max 6 {*}[lmap row $rows { string length [lindex $row 3] }]]
  set row_format "%-*s %-11s %-*s %-18s %8.1f %7.1f %8.1f  %s"
  set heading [format "%-*s %-11s %-*s %-18s %8s %7s %8s  %s" $name_width cone driver $behind_width behind sink \
    slack cost margin verdict]
  proc verdict {margin} {
    expr {$margin >= 0 ? "closes" : "short"}
  }

  proc say_cones {title rows} {
    say ""
    say $title
    say "[string repeat " " 5]$::heading"
    foreach row [lsort -real -index 7 $rows] {
      lassign $row level name driver behind sink slack cost margin
      say [format "%-4s $::row_format" $level $::name_width $name $driver $::behind_width $behind $sink $slack \
        $cost $margin [verdict $margin]]
    }
  }
  set above_rows {}
  set or_rows {}
  foreach row $rows {
    if {[lindex $row 6] > $fix_budget} {
      lappend above_rows $row
    }
    if {[regexp {^OR[345]x} [lindex $row 2]]} {
      lappend or_rows $row
    }
  }
  say_cones "cones whose $budget_fix fix costs more than the budget: routed setup slack at SS against that cost" \
    $above_rows
  say_cones "cones behind OR3 to OR5 drivers: routed setup slack at SS against the cost of the $budget_fix fix" \
    $or_rows

  foreach level $levels {
    set level_rows [lsearch -all -inline -exact -index 0 $rows $level]
    set short 0
    foreach row $level_rows {
      if {[lindex $row 7] < 0} {
        incr short
      }
    }
    say ""
    say "control cones of the $level, by margin: routed setup slack at SS less the cost of the $budget_fix fix"
    say "behind: the cell before the driver's buffers and inverters, or the port"
    say $heading
    foreach row [lsort -real -index 7 $level_rows] {
      lassign $row - name driver behind sink slack cost margin
      say [format $row_format $name_width $name $driver $behind_width $behind $sink $slack $cost $margin \
        [verdict $margin]]
    }
    say [format "%s: %d cones, %d whose slack is below the cost of their fix" $level [llength $level_rows] $short]
  }
}
close $summary
