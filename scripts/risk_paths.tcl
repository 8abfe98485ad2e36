source scripts/flat_design.tcl

set corner $::env(RISK_CORNER)
set check $::env(RISK_CHECK)                   ;# setup or hold
set side [expr {$check eq "setup" ? "max" : "min"}]
set summary [open $::env(RISK_SUMMARY) w]
set report $::env(RISK_REPORT)
set failed 0

proc say {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

require_readable {RISK_TOP_NETLIST RISK_TOP_SPEF RISK_TILE_NETLIST RISK_TILE_SPEF RISK_SDC}
set tiles [read_flat_design $corner $::env(RISK_TOP_NETLIST) $::env(RISK_TOP_SPEF) \
  $::env(RISK_TILE_NETLIST) $::env(RISK_TILE_SPEF) $::env(RISK_SDC)]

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
  set launch [clock_arrival [start_clock_pin $path] $side]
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
say "risk paths at $corner, $check, flat:"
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
  set channel [open $report a]
  puts $channel "$risk: $label"
  close $channel
  report_checks -from [get_cells -of_objects $start] -to $end \
    -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
say "times in ps; launch and capture are the clock arrivals at the two registers, with the derates of the constraints"
say "wire% is the share of the data path in wires and buffers"

if {$failed} {
  say "risk paths $corner $check: FAIL"
  exit 1
}
say "risk paths $corner $check: pass"
