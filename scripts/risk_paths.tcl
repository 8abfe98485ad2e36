source scripts/flat_design.tcl

set corner $::env(RISK_CORNER)
set check $::env(RISK_CHECK)                   ;# setup or hold
set side [expr {$check eq "setup" ? "max" : "min"}]
set summary [open $::env(RISK_SUMMARY) w]
set report $::env(RISK_REPORT)
set failed 0
set level flat                                 ;# or tile: the tile alone, its control cones only
if {[info exists ::env(RISK_LEVEL)]} {
  set level $::env(RISK_LEVEL)
}

proc say {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

# A fix inside the tile is signed off on the tile alone, against the port
# budgets of its constraints, so its control cones are also timed that way.
if {$level eq "tile"} {
  require_readable {RISK_TILE_NETLIST RISK_TILE_SPEF RISK_SDC}
  foreach lib [kit_liberty $corner] {
    read_liberty $lib
  }
  read_verilog $::env(RISK_TILE_NETLIST)
  link_design $tile_master
  read_spef $::env(RISK_TILE_SPEF)
  set clock_tree_built 1
  read_sdc $::env(RISK_SDC)
  set_propagated_clock [all_clocks]
  require_annotation
  set tiles {}
} else {
  require_readable {RISK_TOP_NETLIST RISK_TOP_SPEF RISK_TILE_NETLIST RISK_TILE_SPEF RISK_SDC}
  set tiles [read_flat_design $corner $::env(RISK_TOP_NETLIST) $::env(RISK_TOP_SPEF) \
    $::env(RISK_TILE_NETLIST) $::env(RISK_TILE_SPEF) $::env(RISK_SDC)]
}

# PATH GROUPS

# Tile pins of one direction whose port matches one of the patterns.
proc tile_pins {direction patterns} {
  set found {}
  foreach pin [get_pins -of_objects $::tiles -filter "direction == $direction"] {
    set port [lindex [split [get_full_name $pin] /] end]
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

# Data pins (flop D, clock gate ENA) of the cells that match the patterns.
# Scan inputs are left out: they end the worst hold paths of most groups,
# but belong to the shift chains, not to the risks.
proc data_pins {patterns} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $patterns] -filter "direction == input"] {
    if {[regexp {/(D|ENA)$} [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

set groups {}
proc group {risk label args} {
  lappend ::groups [list $risk $label $args]
}

if {$level eq "flat"} {
  group decision "tile result to the spine's result register" \
    -through [tile_pins output {res_*}] -to [data_pins {u_spine_*.result_*}]
  group decision "result register to the pair stage" \
    -from [get_cells {u_spine_*.result_*}] -to [data_pins {u_spine_*.pair_*}]
  group decision "pair stage to the spine minimum" \
    -from [get_cells {u_spine_*.pair_*}] -to [data_pins {u_spine_*.minimum_* u_spine_*.u_minimum_gate.u_icg}]
  group decision "spine minimum to the winner" \
    -from [get_cells {u_spine_*.minimum_*}] -to [data_pins {u_select.*}]
  group decision "winner to the filter error" \
    -from [get_cells {u_select.*}] -to [data_pins {u_loop_filter.*}]
  group decision "within the loop filter" \
    -from [get_cells {u_loop_filter.*}] -to [data_pins {u_loop_filter.*}]
  group decision "estimate to the derotator and tile set" \
    -from [get_cells {u_loop_filter.*}] -to [data_pins {u_derotator.* u_broadcast.*}]

  group symbol "strip to the spine symbol registers" \
    -from [get_cells {u_broadcast.broadcast_data* u_broadcast.broadcast_valid* u_broadcast.broadcast_start*}] \
    -to [data_pins {u_spine_*.tile_sym_*}]
  group symbol "spine to the tile input registers" \
    -from [get_cells {u_spine_*.tile_sym_*}] -through [tile_pins input {sym_*}] -to [data_pins {g_tile*/u_ctrl.*}]
  group symbol "tile input register to the products" \
    -from [get_cells {g_tile*/u_ctrl.symbol*}] -to [data_pins {g_tile*/u_phase_rotator.*}]

  group enables "strip to the spine enable registers" \
    -to [data_pins {u_spine_*.tile_en* u_spine_*.tile_restart* u_spine_*.*_spine*}]
  group enables "spine to the tile enable registers" \
    -through [tile_pins input {tile_en restart lane_en* hist_load}] -to [data_pins {g_tile*/u_ctrl.*}]
  group enables "clock gate enables in the tiles" \
    -to [data_pins {g_tile*/*.u_icg}]
  group enables "clock gate enables in the spines" \
    -to [data_pins {u_spine_*.*.u_icg}]

  # Every stage of the tile's scoring pipeline, for the pipeline table.
  set lane g_tile*/g_lane*.u_lane
  group stage "phase rotation sums" \
    -from [get_cells {g_tile*/u_phase_rotator.*}] -to [data_pins $lane.phase_rotated*]
  group stage "Jones products" \
    -from [get_cells $lane.phase_rotated*] -to [data_pins [list $lane.?_?_cos* $lane.?_?_sin*]]
  group stage "Jones sums" \
    -from [get_cells [list $lane.?_?_cos* $lane.?_?_sin*]] -to [data_pins $lane.?_?_out*]
  group stage "slice and error" \
    -from [get_cells $lane.?_?_out*] -to [data_pins $lane.?_?_error*]
  group stage "squares" \
    -from [get_cells $lane.?_?_error*] -to [data_pins $lane.?_?_square*]
  group stage "distance sum" \
    -from [get_cells $lane.?_?_square*] -to [data_pins $lane.distance*]
  group stage "block and window sums" \
    -to [data_pins [list $lane.metric* $lane.prepared* $lane.window_sum* $lane.block_metric*]]
  group stage "lane minimum" \
    -from [get_cells $lane.*] -to [data_pins {g_tile*/u_lane_select.*}]
  group stage "within the derotator" \
    -from [get_cells {u_derotator.*}] -to [data_pins {u_derotator.*}]
  group stage "derotator to the egress" \
    -from [get_cells {u_derotator.*}] -to [data_pins {u_egress.*}]
  group stage "within the tiles" \
    -from [get_cells {g_tile*/*}] -to [data_pins {g_tile*/*}]
}

# CONTROL CONES

# The enables, valids and decodes on which a metal-only fix would add its
# gates. Each is its own group, so the margin against the fix budget can be
# read cone by cone.
set fix_budget 56.0                     ;# ps, make fix-budget: SLVT x2 NAND2 and inverter at 12 um

# The cones that the specification lists as not fixable in metal alone
# (Spare cells for metal-only changes, Control cones). Any other cone below
# the budget fails the run.
set not_fixable_in_metal {
  "tile history load enable" "tile history loaded flag" "tile input valid and start"
  "tile and lane enable registers" "tile restart request"
}

# Load pins of flops only, for register groups that share a prefix with a
# clock gate.
proc flop_pins {patterns} {
  set found {}
  foreach pin [data_pins $patterns] {
    if {[string match */D [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

set tile [expr {$level eq "tile" ? "" : "g_tile*/"}]
foreach gate {root input settings} {
  group control "tile $gate gate enable" -to [data_pins ${tile}u_ctrl.u_${gate}_gate.u_icg]
}
group control "phase rotator gate enable" -to [data_pins ${tile}u_phase_rotator.u_product_gate.u_icg]
foreach gate {copy product jones error square distance metric prepared window block} {
  group control "lane $gate gate enable" -to [data_pins ${tile}g_lane*.u_lane.u_${gate}_gate.u_icg]
}
group control "lane select result gate enable" -to [data_pins ${tile}u_lane_select.u_result_gate.u_icg]
group control "tile framing" -to [flop_pins [list ${tile}u_ctrl.in_block* ${tile}u_ctrl.position*]]
group control "tile stage valids" \
  -to [flop_pins [list ${tile}u_ctrl.stage_valid* ${tile}u_ctrl.stage_first* ${tile}u_ctrl.stage_last*]]
group control "tile window fill and restart count" \
  -to [flop_pins [list ${tile}u_ctrl.fill* ${tile}u_ctrl.restart_count*]]
group control "tile result valids" -to [flop_pins [list ${tile}u_ctrl.blk_valid* ${tile}u_ctrl.res_valid*]]

# Registers loaded from the tile pins
group control "tile input valid and start" \
  -to [flop_pins [list ${tile}u_ctrl.input_valid* ${tile}u_ctrl.input_start*]]
group control "tile and lane enable registers" \
  -to [flop_pins [list ${tile}u_ctrl.tile_enable* ${tile}u_ctrl.lane_enable*]]
group control "tile restart request" -to [flop_pins ${tile}u_ctrl.restart_request*]
group control "tile history loaded flag" -to [flop_pins ${tile}u_ctrl.history_loaded*]

# The select of old_metric's hold mux
if {$level eq "tile"} {
  set history_load [get_ports hist_load]
} else {
  set history_load [tile_pins input {hist_load}]
}
group control "tile history load enable" -through $history_load -to [flop_pins ${tile}u_ctrl.old_metric*]

if {$level eq "flat"} {
  group control "APB register gate enables" -to [data_pins {u_regs.*u_icg}]
  group control "APB register loads" -to [flop_pins {u_regs.*}]
  # The slave's own state on pclk. Its crossings are bounded in the constraints
  # and belong to no fix budget.
  group control "APB slave state and gates" -from [all_registers -clock pclk] \
    -to [data_pins {u_apb_slave.u_*_gate.u_icg u_apb_slave.complete* u_apb_slave.crossing* u_apb_slave.error*
      u_apb_slave.request_toggle* u_apb_slave.request_write*}]
  # The input pins are held to the port budgets, so the ingress cones are
  # timed from its registers.
  group control "ingress framing and gates" -from [all_registers] \
    -to [data_pins {u_ingress.u_*_gate.u_icg u_ingress.block_* u_ingress.symbol_valid* u_ingress.symbol_start*}]
  group control "broadcast gate enables" -to [data_pins {u_broadcast.u_*_gate.u_icg}]
  group control "broadcast enables and valids" \
    -to [flop_pins {u_broadcast.block_set* u_broadcast.broadcast_tile_enable* u_broadcast.broadcast_restart*
      u_broadcast.broadcast_reset* u_broadcast.broadcast_valid* u_broadcast.broadcast_start* u_broadcast.align_valid*
      u_broadcast.align_start* u_broadcast.drain_count* u_broadcast.held_open* u_broadcast.scored_open*
      u_broadcast.run_dropped* u_broadcast.reset_stage*}]
  group control "metric history gate enables" -to [data_pins {u_metric_history.u_*_gate.u_icg}]
  group control "metric history control" \
    -to [flop_pins {u_metric_history.step* u_metric_history.round_active* u_metric_history.*_select_*
      u_metric_history.*_slot* u_metric_history.block_number* u_metric_history.tile_reported*
      u_metric_history.memory_enable* u_metric_history.memory_write* u_metric_history.memory_address*}]
  group control "symbol buffer gate enables" -to [data_pins {u_symbol_buffer.u_*_gate.u_icg}]
  group control "symbol buffer control" \
    -to [flop_pins {u_symbol_buffer.bank_* u_symbol_buffer.word* u_symbol_buffer.second*
      u_symbol_buffer.drain_count* u_symbol_buffer.*_valid* u_symbol_buffer.*_start* u_symbol_buffer.flag_chain*}]
  group control "selection gate enable and valid" \
    -to [data_pins {u_select.u_winner_gate.u_icg u_select.winner_valid*}]
  group control "loop filter accumulator gate enable" -to [data_pins {u_loop_filter.u_accumulator_gate.u_icg}]
  group control "loop filter estimate update" \
    -to [flop_pins {u_loop_filter.estimate_update* u_loop_filter.decision_done*}]
  group control "loop filter other gate enables" \
    -to [data_pins {u_loop_filter.u_error_gate.u_icg u_loop_filter.u_pulse_gate.u_icg u_loop_filter.u_center_gate.u_icg}]
  group control "loop filter valids and centre" \
    -to [flop_pins {u_loop_filter.decision_valid* u_loop_filter.decision_held* u_loop_filter.track_center*}]
  group control "derotator gate enables" -to [data_pins {u_derotator.u_*_gate.u_icg}]
  group control "derotator stage valids" -to [flop_pins {u_derotator.stage_valid*}]

  group control "spine broadcast gate enables" \
    -to [data_pins {u_spine_*.u_symbol_gate.u_icg u_spine_*.u_settings_gate.u_icg u_spine_*.u_load_gate.u_icg
      u_spine_*.u_write_gate.u_icg u_spine_*.u_metric_gate.u_icg}]
  group control "spine enable registers" \
    -to [flop_pins {u_spine_*.tile_en* u_spine_*.tile_restart* u_spine_*.tile_hist_load* u_spine_*.tile_lane_en*
      u_spine_*.tile_sym_valid* u_spine_*.tile_sym_start* u_spine_*.settings_load_spine* u_spine_*.*_select_spine*}]
  group control "spine result gate enables" \
    -to [data_pins {u_spine_*.u_result_gate.u_icg u_spine_*.u_report_gate.u_icg}]
  group control "spine result valids" -to [flop_pins {u_spine_*.result_valid* u_spine_*.reported*}]
  group control "spine minimum gate enables" \
    -to [data_pins {u_spine_*.u_pair_gate.u_icg u_spine_*.u_minimum_gate.u_icg}]
  group control "spine minimum valids" -to [flop_pins {u_spine_*.pair_valid* u_spine_*.minimum_valid*}]

  group control "egress gate enables" -to [data_pins {u_egress.*u_icg}]
  group control "egress valids" -to [flop_pins {u_egress.stage_valid*}]
}

# JUMP FLAG

proc input_pin {cells name} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    if {[lindex [split [get_full_name $pin] /] end] eq $name} {
      lappend found $pin
    }
  }
  return $found
}

# Registers by the RTL name at the start of their instance name.
proc named_registers {pattern expression} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $expression [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# The set and read paths of STATUS.jump are timed in a whole cycle, not
# against the fix budget, as they were when 2.2 made them from spares.
if {$level eq "flat"} {
  set flag [named_registers u_regs.jump* {^u_regs\.jump\M}]
  set flag_gate [get_cells -quiet u_regs.u_jump_gate.u_icg]
  if {[llength $flag] != 1 || [llength $flag_gate] != 1} {
    say "risk paths: [llength $flag] registers u_regs.jump and [llength $flag_gate] gates u_regs.u_jump_gate, not 1 and 1"
    exit 2
  }
  set flag_data [input_pin $flag D]
  set error_bits [named_registers u_loop_filter.error* {^u_loop_filter\.error\[[7-9]\]}]
  set decision_pulse [named_registers u_loop_filter.decision_valid* {^u_loop_filter\.decision_valid\M}]
  set response_bit [input_pin [named_registers u_regs.response_rdata* {^u_regs\.response_rdata\[2\]}] D]
  if {[llength $error_bits] != 3} {
    say "risk paths: [llength $error_bits] registers of u_loop_filter.error\[9:7\], not 3"
    set failed 1
  }

  group jump "error bits 9 to 7 to the flag" -from $error_bits -to $flag_data
  group jump "decision pulse to the flag" -from $decision_pulse -to $flag_data
  group jump "flag gate enable" -to [input_pin $flag_gate ENA]
  group jump "flag to response bit 2" -from $flag -to $response_bit
  group jump "response bit 2, every path" -to $response_bit
}

# PATH FIGURES

proc clock_arrival {pin side} {
  if {$pin eq ""} {
    say "risk paths: a path starts or ends at a cell without a clock pin"
    exit 2
  }
  get_property $pin arrival_${side}_rise
}

proc start_clock_pin {path} {
  set start [get_property $path startpoint]
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Launch and capture clock at the two ends, and the data path split into
# wires, buffers and other cells.
proc path_figures {path side} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    set launch [get_property [lindex [get_property $path points] 0] arrival]
  } else {
    set launch [clock_arrival [start_clock_pin $path] $side]
  }
  set capture [clock_arrival [get_property $path endpoint_clock_pin] $other]
  set wires 0.0
  set buffers 0.0
  set cells 0.0
  set previous $launch
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin direction] eq "input"} {
      set wires [expr {$wires + $step}]
    } elseif {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set buffers [expr {$buffers + $step}]
    } else {
      set cells [expr {$cells + $step}]
    }
  }
  list $launch $capture $wires $buffers $cells
}

# The worst path of a group and its figures, read at once while the path
# objects exist.
proc worst_path {selection side} {
  foreach {option objects} $selection {
    if {![llength $objects]} {
      return ""
    }
  }
  if {[catch {find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack} paths]
      || ![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  concat [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]] \
    [path_figures $path $side]
}

# WORST PATH OF EACH GROUP

close [open $report w]
set below {}
say "risk paths at $corner, $check, [expr {$level eq "tile" ? "tile alone" : "flat"}]:"
say [format "%-8s %-40s %8s %7s %7s %7s %7s %7s %6s  %s" risk group slack launch capture wires buffers cells wire% \
  "start -> end"]
foreach entry $groups {
  lassign $entry risk label selection
  set worst [worst_path $selection $side]
  if {$worst eq ""} {
    say [format "%-8s %-40s no paths, or nothing matches an end: FAIL" $risk $label]
    set failed 1
    continue
  }
  lassign $worst slack start end launch capture wires buffers cells
  set data [expr {$wires + $buffers + $cells}]
  set wire_share [expr {$data > 0 ? 100.0 * ($wires + $buffers) / $data : 0.0}]
  say [format "%-8s %-40s %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %5.0f%%  %s -> %s" $risk $label $slack $launch \
    $capture $wires $buffers $cells $wire_share [get_full_name $start] [get_full_name $end]]
  if {$slack < 0} {
    set failed 1
  }
  if {$risk eq "control" && $check eq "setup"} {
    set margin [expr {$slack - $fix_budget}]
    set verdict [expr {$margin >= 0 ? "meets" : "below"}]
    if {$margin < 0 && $label in $not_fixable_in_metal} {
      set verdict "below, listed as not fixable in metal alone"
    } elseif {$margin < 0} {
      set verdict "below: FAIL"
      set failed 1
    }
    say [format "%-8s %-40s %8.1f  margin against the %.0f ps fix budget: %s" budget $label $margin \
      $fix_budget $verdict]
    if {$margin < 0} {
      lappend below $label
    }
  }
  set channel [open $report a]
  puts $channel "$risk: $label"
  close $channel
  if {[get_property $start is_port]} {
    set from $start
  } else {
    set from [get_cells -of_objects $start]
  }
  report_checks -from $from -to $end \
    -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
say "times in ps; launch and capture are the clock arrivals at the two registers, with the derates of the constraints"
say "wire% is the share of the data path in wires and buffers"
if {$level eq "tile"} {
  say "a path from a tile input launches at its input delay"
}
if {$check eq "setup"} {
  say "control cones below the fix budget: [llength $below]"
}

if {$failed} {
  say "risk paths $corner $check: FAIL"
  exit 1
}
say "risk paths $corner $check: pass"
