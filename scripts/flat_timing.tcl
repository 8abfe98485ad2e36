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

# PATHS UNDER THE FLOOR

# Release floors of the functional mode, listed and not judged
set floors {setup 16.0 hold 9.3}
if {$mode eq "func"} {
  set floor [dict get $floors $check]
  set under [find_timing_paths -path_delay $side -slack_max $floor -group_path_count 100000 \
    -endpoint_path_count 10 -unique_paths_to_endpoint -sort_by_slack]
  say [format "flat timing %s %s %s paths under the floor of %.1f ps: %d, for information" \
    $mode $corner $check $floor [llength $under]]
  foreach path $under {
    say [format "  %8.2f ps  %s -> %s" [slack_of $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# TILE BUDGETS

# The tile is signed off with its port budgets counted from the clock at its
# mean flop arrival, so the top's side of every tile pin is measured the same
# way: inputs by their arrival, outputs by the outside delay the top asks
# for, that is the output delay that would give the pin its flat required
# time. SS judges the late side and FF the early side.
set tile_sdc constraints/cpr_tile_func.sdc
if {[info exists ::env(FLAT_TILE_SDC)]} {
  set tile_sdc $::env(FLAT_TILE_SDC)
}

proc sdc_value {text pattern what} {
  if {![regexp -line $pattern $text -> value]} {
    say "flat timing: no $what in $::tile_sdc"
    exit 2
  }
  return $value
}

if {$mode eq "func"} {
  if {![file readable $tile_sdc]} {
    say "flat timing: cannot read the tile's constraints $tile_sdc"
    exit 2
  }
  set channel_sdc [open $tile_sdc]
  set text [read $channel_sdc]
  close $channel_sdc
  set budget [dict create \
    input_min [sdc_value $text {^set_input_delay .*-min\s+(-?[\d.]+)} "minimum input delay"] \
    input_max [sdc_value $text {^set_input_delay .*-max\s+(-?[\d.]+)} "maximum input delay"] \
    output_min [sdc_value $text {^set_output_delay .*-min\s+(-?[\d.]+)} "minimum output delay"] \
    output_max [sdc_value $text {^set_output_delay .*-max\s+(-?[\d.]+)} "maximum output delay"] \
    setup_uncertainty [sdc_value $text {^set_clock_uncertainty\s+-setup\s+([\d.]+)} "setup uncertainty"] \
    hold_uncertainty [sdc_value $text {^set_clock_uncertainty\s+-hold\s+([\d.]+)} "hold uncertainty"]]

  # A tighter budget for one run, to see the check fail
  foreach {key name} {input_min FLAT_TILE_INPUT_MIN input_max FLAT_TILE_INPUT_MAX
                      output_min FLAT_TILE_OUTPUT_MIN output_max FLAT_TILE_OUTPUT_MAX} {
    if {[info exists ::env($name)]} {
      dict set budget $key $::env($name)
      say "flat timing: $name = $::env($name) ps for this run"
    }
  }
  set period [get_property [get_clocks clk] period]

  # The mean counts the late arrivals, as the earliest input figure of
  # earlier releases did. The early mean is printed beside it.
  set arrivals [dict create]
  set early_arrivals [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set slash [string first / $name]
    if {$slash > 0} {
      dict lappend arrivals [string range $name 0 [expr {$slash - 1}]] [get_property $pin arrival_max_rise]
      dict lappend early_arrivals [string range $name 0 [expr {$slash - 1}]] [get_property $pin arrival_min_rise]
    }
  }

  # Per pin the measure, the bound it must keep and the side of the bound:
  # the late side gives the latest input and largest outside delay, the
  # early side the earliest input and smallest outside delay.
  proc pin_measure {pin direction mean} {
    set values {}
    foreach edge {rise fall} {
      if {$::check eq "setup"} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
      } else {
        set arrival [get_property $pin arrival_min_$edge]
        set slack [get_property $pin slack_min_$edge]
      }
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
      }
      if {$direction eq "input"} {
        lappend values [expr {$arrival - $mean}]
      } elseif {[string is double -strict $slack] && abs($slack) < 1e6} {
        if {$::check eq "setup"} {
          set required [expr {$arrival + $slack}]
          lappend values [expr {$mean + $::period - [dict get $::budget setup_uncertainty] - $required}]
        } else {
          set required [expr {$arrival - $slack}]
          lappend values [expr {$mean + [dict get $::budget hold_uncertainty] - $required}]
        }
      }
    }
    if {![llength $values]} {
      return {}
    }
    if {$::check eq "setup"} {
      return [tcl::mathfunc::max {*}$values]
    }
    tcl::mathfunc::min {*}$values
  }

  if {$check eq "setup"} {
    set input_bound [dict get $budget input_max]
    set output_bound [dict get $budget output_max]
    set labels {input "latest input" output "largest outside delay"}
  } else {
    set input_bound [dict get $budget input_min]
    set output_bound [dict get $budget output_min]
    set labels {input "earliest input" output "smallest outside delay"}
  }
  proc outside {value bound} {
    expr {$::check eq "setup" ? $value > $bound : $value < $bound}
  }
  proc worse {value than} {
    expr {$than eq "" || ($::check eq "setup" ? $value > $than : $value < $than)}
  }

  set outside_pins 0
  set outside_list {}
  set untimed 0
  set worst [dict create]
  say [format "flat timing %s %s tile budgets, inputs %s to %s ps, outputs %s to %s ps, from each copy's mean flop clock:" \
    $mode $corner [dict get $budget input_min] [dict get $budget input_max] \
    [dict get $budget output_min] [dict get $budget output_max]]
  set named [dict create]
  foreach tile $tiles {
    dict set named [get_full_name $tile] $tile
  }
  set tiles_by_name [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
  foreach tile $tiles_by_name {
    set tile_name [get_full_name $tile]
    if {![dict exists $arrivals $tile_name]} {
      say "flat timing: no clk flops in $tile_name"
      exit 2
    }
    set tile_arrivals [dict get $arrivals $tile_name]
    set mean [expr {[tcl::mathop::+ {*}$tile_arrivals] / [llength $tile_arrivals]}]

    # Worst of each pin group, scan pins apart
    set groups [dict create]
    foreach direction {input output} {
      set timed 0
      foreach pin [get_pins -of_objects $tile -filter "direction == $direction"] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port in {clk scan_en}} {
          continue
        }
        set value [pin_measure $pin $direction $mean]
        if {$value eq ""} {
          incr untimed
          continue
        }
        incr timed
        set bound [expr {$direction eq "input" ? $input_bound : $output_bound}]
        if {[outside $value $bound]} {
          incr outside_pins
          lappend outside_list [format "  %8.1f ps at %s/%s" $value $tile_name $port]
        }
        regsub {\[\d+\]$} $port {} group
        set kind [expr {[string match scan_* $port] ? "scan" : "data"}]
        set key [list $kind $direction $group]
        if {![dict exists $groups $key] || [worse $value [lindex [dict get $groups $key] 0]]} {
          dict set groups $key [list $value $port]
        }
        set tile_key [list $tile_name $kind $direction]
        if {![dict exists $worst $tile_key] || [worse $value [lindex [dict get $worst $tile_key] 0]]} {
          dict set worst $tile_key [list $value $port]
        }
      }
      if {!$timed} {
        say "flat timing: no timed $direction pin on $tile_name"
        exit 2
      }
    }
    foreach key [lsort [dict keys $groups]] {
      lassign $key kind direction group
      lassign [dict get $groups $key] value port
      set bound [expr {$direction eq "input" ? $input_bound : $output_bound}]
      say [format "  %-16s %-4s %-6s %-14s %8.1f ps at %-16s %s" $tile_name $kind $direction $group \
        $value $port [expr {[outside $value $bound] ? "OUTSIDE" : ""}]]
    }
  }

  say "flat timing $mode $corner tile budgets, worst per copy:"
  foreach tile $tiles_by_name {
    set tile_name [get_full_name $tile]
    set late [dict get $arrivals $tile_name]
    set early [dict get $early_arrivals $tile_name]
    set line [format "  %-16s  clock %.1f ps (early %.1f ps)" $tile_name \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
    foreach kind {data scan} {
      foreach direction {input output} {
        if {[dict exists $worst [list $tile_name $kind $direction]]} {
          lassign [dict get $worst [list $tile_name $kind $direction]] value port
          append line [format "  %s %s %.1f ps (%s)" $kind [dict get $labels $direction] $value $port]
        }
      }
    }
    say $line
  }
  foreach kind {data scan} {
    foreach direction {input output} {
      set extreme {}
      foreach key [dict keys $worst [list * $kind $direction]] {
        set entry [dict get $worst $key]
        if {$extreme eq "" || [worse [lindex $entry 0] [lindex $extreme 0]]} {
          set extreme [list [lindex $entry 0] "[lindex $key 0]/[lindex $entry 1]"]
        }
      }
      if {$extreme ne ""} {
        set bound [expr {$direction eq "input" ? $input_bound : $output_bound}]
        say [format "flat timing %s %s %s %s: %.1f ps at %s against %s ps, %s" $mode $corner $kind \
          [dict get $labels $direction] {*}$extreme $bound [expr {[outside [lindex $extreme 0] $bound] ? "FAIL" : "pass"}]]
      }
    }
  }
  if {$outside_pins} {
    say "flat timing $mode $corner tile pins outside the budgets:"
    foreach line $outside_list {
      say $line
    }
  }
  set verdict [expr {$outside_pins ? "FAIL" : "pass"}]
  say "flat timing $mode $corner tile budgets: pins outside $outside_pins, pins without a timed path $untimed, $verdict"
  if {$outside_pins} {
    set tile_budget_failed 1
  }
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
if {[info exists tile_budget_failed]} {
  say "flat timing $mode $corner: FAIL, a tile pin outside the tile's budgets"
  exit 2
}
if {$failed} {
  say "flat timing $mode $corner: FAIL"
  exit 1
}
say "flat timing $mode $corner: pass"
