source scripts/flat_design.tcl

proc say {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

set flat [info exists ::env(PATHS_TILE_NETLIST)]
set names {PATHS_CORNER PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_LIST PATHS_SUMMARY PATHS_REPORT}
lappend names {*}[expr {$flat ? {PATHS_TILE_NETLIST PATHS_TILE_SPEF} : {PATHS_DESIGN}}]
foreach name $names {
  if {![info exists ::env($name)]} {
    puts "floor paths: $name is not set"
    exit 2
  }
}
set summary [open $::env(PATHS_SUMMARY) w]
set corner $::env(PATHS_CORNER)
set check setup
if {[info exists ::env(PATHS_CHECK)]} {
  set check $::env(PATHS_CHECK)                ;# setup or hold
}
set side [expr {$check eq "setup" ? "max" : "min"}]
set label [expr {$flat ? "flat" : $::env(PATHS_DESIGN)}]
set extra_libs {}
if {[info exists ::env(PATHS_LIBS)]} {
  set extra_libs $::env(PATHS_LIBS)
}
set files [concat $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(PATHS_SDC) $::env(PATHS_LIST) $extra_libs]
if {$flat} {
  lappend files $::env(PATHS_TILE_NETLIST) $::env(PATHS_TILE_SPEF)
}
foreach file $files {
  if {![file readable $file]} {
    say "floor paths: cannot read $file"
    exit 2
  }
}

# LOADING

if {$flat} {
  read_flat_design $corner $::env(PATHS_NETLIST) $::env(PATHS_SPEF) \
    $::env(PATHS_TILE_NETLIST) $::env(PATHS_TILE_SPEF) $::env(PATHS_SDC)
} else {
  foreach lib [concat [kit_liberty $corner] $extra_libs] {
    read_liberty $lib
  }
  read_verilog $::env(PATHS_NETLIST)
  link_design $::env(PATHS_DESIGN)
  read_spef $::env(PATHS_SPEF)
  set clock_tree_built 1

  # A constraint file written out by the timer is in ns, with each budget's
  # reference register named. Reading it keeps the reference of the run
  # that wrote it, which the mean arrival does not pick again reliably.
  if {[info exists ::env(PATHS_SDC_UNIT)]} {
    set_cmd_units -time $::env(PATHS_SDC_UNIT)
  }
  read_sdc $::env(PATHS_SDC)
  set_cmd_units -time ps
  set_propagated_clock [all_clocks]
}

# BUFFERS ON A PATH

# Count and cell delay of the hold-named cells, the delay with the wire into
# each of them, and count and cell delay of the other buffers and inverters,
# in ps.
proc path_buffers {path} {
  set hold_count 0
  set hold_delay 0.0
  set hold_stage 0.0
  set other_count 0
  set other_delay 0.0
  set names {}
  set previous {}
  set previous_arrival 0.0
  set driver_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set instance [file dirname $name]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {!$output} {
      set driver_arrival $previous_arrival
    } elseif {$previous ne "" && [file dirname $previous] eq $instance} {
      set master [get_property [$pin instance] ref_name]
      if {[regexp {(^|/)hold\d+$} $instance]} {
        incr hold_count
        lappend names [file tail $instance]
        set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
        set hold_stage [expr {$hold_stage + $arrival - $driver_arrival}]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        incr other_count
        set other_delay [expr {$other_delay + $arrival - $previous_arrival}]
      }
    }
    set previous $name
    set previous_arrival $arrival
  }
  list $hold_count $hold_delay $hold_stage $other_count $other_delay $names
}

proc buffer_text {path} {
  lassign [path_buffers $path] hold_count hold_delay hold_stage other_count other_delay names
  format "%+8.2f ps  %2d hold buffers %6.1f ps (%6.1f ps with wires)  %2d other buffers %6.1f ps" \
    [get_property $path slack] $hold_count $hold_delay $hold_stage $other_count $other_delay
}

proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  get_pins -quiet $name
}

set report $::env(PATHS_REPORT)
file delete $report
set missing 0
set listed 0
set list_file [open $::env(PATHS_LIST)]
foreach line [split [read $list_file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] row_check row_corner row_slack startpoint endpoint
  if {$row_check ne $check} {
    continue
  }
  incr listed
  set start [pin_or_port $startpoint]
  set end [pin_or_port $endpoint]
  if {![llength $start] || ![llength $end]} {
    say [format "  no such pin: %s -> %s" $startpoint $endpoint]
    incr missing
    continue
  }
  if {[llength [get_ports -quiet $startpoint]]} {
    set from [list -from $start]
  } else {
    set from [list -through $start]
  }
  set paths [find_timing_paths {*}$from -to $end -path_delay $side]
  if {![llength $paths]} {
    say [format "  no path: %s -> %s" $startpoint $endpoint]
    incr missing
    continue
  }
  set path [lindex $paths 0]
  say "  [buffer_text $path]  $startpoint -> $endpoint  ([join [lindex [path_buffers $path] end] { }])"
  report_checks {*}$from -to $end -path_delay $side -fields {input_pin slew cap fanout} -digits 2 >> $report
}
close $list_file

# EVERY PATH UNDER THE FLOOR

# Sign-off keeps the worst path of an endpoint, so the other paths into the
# same endpoints are listed here.
if {[info exists ::env(PATHS_FLOOR)]} {
  set floor $::env(PATHS_FLOOR)
  set paths [find_timing_paths -path_delay $side -slack_max $floor -group_path_count 100000 \
    -endpoint_path_count 100 -unique_paths_to_endpoint -sort_by_slack]
  say "floor paths $label $corner: [llength $paths] $check paths under $floor ps in this session"
  foreach path $paths {
    say "  [buffer_text $path]  [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

if {$missing} {
  say "floor paths: $missing of $listed listed $check paths not found"
  exit 2
}
say "floor paths $label $corner: $listed listed $check paths timed"
