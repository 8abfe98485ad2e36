source flow/common/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)                    ;# setup or hold
set report_file $::env(FLAT_REPORT)
set summary [open $::env(FLAT_SUMMARY) w]
set measure_clock [expr {[info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK)}]
set tile_master cpr_tile

proc say {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    say "flat timing: cannot read $name = $::env($name)"
    exit 2
  }
}

# LOADING

foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
foreach name {fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$name.lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cpr_top

set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != 16} {
  say "flat timing: [llength $tiles] instances of $tile_master in the top, not 16"
  exit 2
}

# The parasitics go in ahead of the constraints, because the port budgets
# pick their reference register from the annotated clock tree.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Drivers of dangling nets (the unused carry outputs of adders) have no
# parasitics, and no timing rests on them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  say "flat timing: cannot read the parasitic annotation report"
  puts $annotation
  exit 2
}
set dangling 0
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins $name]
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    lappend missing $name
  } else {
    incr dangling
  }
}
say "flat timing $mode $corner: $unannotated unannotated drivers, $dangling of them on dangling nets"
if {[llength $missing] || $dangling != $unannotated} {
  say "flat timing: drivers with loads and no parasitics: [lrange $missing 0 9]"
  exit 2
}

set channel [open $report_file w]
set failed 0

# SLACK

proc slack_of {path} {
  get_property $path slack
}

proc path_line {path} {
  format "%8.1f ps  %s -> %s" [slack_of $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach {side label} {max setup min hold} {
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    say "flat timing: no $label paths"
    exit 2
  }
  set wns [slack_of [lindex $worst 0]]
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [slack_of $path]}]
  }
  set verdict "for information"
  if {$label eq $check} {
    set verdict [expr {$wns < 0 ? "FAIL" : "pass"}]
    if {$wns < 0} {
      set failed 1
    }
  }
  say [format "flat timing %s %s %s: WNS %.1f ps, TNS %.1f ps over %d endpoints, %s" \
    $mode $corner $label $wns $tns [llength $failing] $verdict]
  say "  worst: [path_line [lindex $worst 0]]"
}

# ACROSS THE TILE BOUNDARY

set side [expr {$check eq "setup" ? "max" : "min"}]
foreach {direction label} {input "into the tiles" output "out of the tiles"} {
  set pins {}
  foreach pin [get_pins -of_objects $tiles -filter "direction == $direction"] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    say "flat timing: no $check paths $label"
    exit 2
  }
  say "flat timing $mode $corner $check $label, [llength $pins] tile pins:"
  foreach path $paths {
    say "  [path_line $path]"
  }
  puts $channel "$check $label"
  report_checks -through $pins -path_delay $side -group_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $report_file.$direction
  set text [open $report_file.$direction]
  puts $channel [read $text]
  close $text
  file delete $report_file.$direction
}

# EARLIEST TILE INPUTS

# The tile's minimum input delay counts from the mean clock arrival at its
# flops, so the top's earliest data at the tile pins is measured the same
# way, at the corner that judges hold.
if {$check eq "hold"} {
  set earliest_input {inf {}}
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set slash [string first / $name]
    if {$slash > 0} {
      dict lappend arrivals [string range $name 0 [expr {$slash - 1}]] [get_property $pin arrival_max_rise]
    }
  }
  foreach tile $tiles {
    set tile_name [get_full_name $tile]
    if {![dict exists $arrivals $tile_name]} {
      say "flat timing: no clk flops in $tile_name"
      exit 2
    }
    set tile_arrivals [dict get $arrivals $tile_name]
    set mean [expr {[tcl::mathop::+ {*}$tile_arrivals] / [llength $tile_arrivals]}]
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[string match */clk $name] || [string match */scan_* $name]} {
        continue
      }
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_min_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          continue
        }
        if {$arrival - $mean < [lindex $earliest_input 0]} {
          set earliest_input [list [expr {$arrival - $mean}] $name]
        }
      }
    }
  }
  if {[lindex $earliest_input 1] eq ""} {
    say "flat timing: no data arrival at any tile input"
    exit 2
  }
  say [format "flat timing %s %s earliest tile input from the mean flop clock: %.1f ps at %s, for information" \
    $mode $corner {*}$earliest_input]
}

# CLOCK INSERTION AND SKEW

# Extreme rising arrivals over a set of clock pins, with the pin of each.
proc arrival_range {pins} {
  set earliest {inf {}}
  set latest {-inf {}}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      say "flat timing: no clock arrival at [get_full_name $pin]"
      exit 2
    }
    if {$early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  list $earliest $latest
}

proc clock_groups {clock} {
  set groups [dict create top {} tiles {} macros {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp $::flavour_pattern $master]} {
      dict lappend groups macros $pin
    } elseif {[string match g_tile* [get_full_name $pin]]} {
      dict lappend groups tiles $pin
    } else {
      dict lappend groups top $pin
    }
  }
  return $groups
}

if {$measure_clock} {
  set insertion_limit $::env(FLAT_INSERTION_LIMIT)
  set skew_limit $::env(FLAT_SKEW_LIMIT)
  set groups [clock_groups clk]
  if {![llength [dict get $groups tiles]] || ![llength [dict get $groups top]]} {
    say "flat timing: no clk registers found in a level"
    exit 2
  }

  set every [concat {*}[dict values $groups]]

  # With the constraints' own derates, for the window from earliest to latest.
  lassign [arrival_range $every] earliest latest
  set window [expr {[lindex $latest 0] - [lindex $earliest 0]}]

  # The budget counts the late derate on every arrival, so the early derate
  # is set to the late one.
  set_timing_derate -early 1.05 -cell_delay
  set_timing_derate -early 1.05 -net_delay
  say "flat timing $mode $corner clk arrivals with the late derate:"
  foreach group {top tiles macros} {
    set pins [dict get $groups $group]
    if {![llength $pins]} {
      continue
    }
    lassign [arrival_range $pins] first last
    say [format "  %-6s %5d pins  %.1f to %.1f ps  (%s, %s)" $group [llength $pins] \
      [lindex $first 0] [lindex $last 0] [lindex $first 1] [lindex $last 1]]
  }
  lassign [arrival_range $every] first last
  set insertion [lindex $last 0]
  set skew [expr {$insertion - [lindex $first 0]}]
  set verdict [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
  say [format "flat timing clk insertion: %.1f ps against %s ps, %s" $insertion $insertion_limit $verdict]
  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  say [format "flat timing clk skew: %.1f ps against %s ps, %s" $skew $skew_limit $verdict]
  say [format "flat timing clk window with the constraints' derates: %.1f ps (%.1f to %.1f ps), for information" \
    $window [lindex $earliest 0] [lindex $latest 0]]
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set failed 1
  }
}

close $channel
if {$failed} {
  say "flat timing $mode $corner: FAIL"
  exit 1
}
say "flat timing $mode $corner: pass"
