source flow/common/kit.tcl
source flow/common/stage.tcl

# Logic depth of each data-path stage of a synthesized tile: the cells on
# the worst path into the stage's registers, and the most cells on the
# worst path of any one of them, timed without wires.

read_libraries SS
read_verilog $::env(DEPTH_NETLIST)
link_design cpr_tile
read_sdc constraints/cpr_tile_func.sdc

# STAGES

set stages {
  "phase products"     {u_phase_rotator.*_cos* u_phase_rotator.*_sin*}
  "phase sums"         {g_lane*.u_lane.phase_rotated*}
  "Jones products"     {g_lane*.u_lane.?_?_cos* g_lane*.u_lane.?_?_sin*}
  "Jones sums"         {g_lane*.u_lane.?_?_out*}
  "slicer"             {g_lane*.u_lane.?_?_error*}
  "squares"            {g_lane*.u_lane.?_?_square*}
  "distance"           {g_lane*.u_lane.distance*}
  "metric"             {g_lane*.u_lane.metric*}
  "window"             {g_lane*.u_lane.prepared* g_lane*.u_lane.window_sum*}
  "block metric"       {g_lane*.u_lane.block_metric*}
}

proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} continue
    set name [get_full_name $inst]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  # The launching and capturing registers are not logic.
  return [expr {max([llength $cells] - 2, 0)}]
}

set report [open $::env(DEPTH_REPORT) w]
puts $report [format "%-16s %9s %10s %12s %10s" stage registers "slack ps" "worst path" "deepest"]
foreach {stage patterns} $stages {
  set pins {}
  foreach pattern $patterns {
    foreach register [get_cells -quiet $pattern] {
      if {[regexp {^(DFF|SDF)} [get_property $register ref_name]]} {
        lappend pins {*}[get_pins -of_objects $register -filter "name == D"]
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "logic depth: no registers for $stage"
    exit 1
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1]
  set worst [lindex $paths 0]
  set deepest 0
  foreach path $paths {
    set deepest [expr {max($deepest, [path_cells $path])}]
  }
  puts $report [format "%-16s %9d %10.1f %12d %10d" $stage [llength $pins] \
    [sta::time_sta_ui [$worst slack]] [path_cells $worst] $deepest]
}
close $report
puts [read [set channel [open $::env(DEPTH_REPORT)]]]
close $channel
