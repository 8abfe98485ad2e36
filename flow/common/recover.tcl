# POWER RECOVERY

# Cells whose every output keeps this much setup slack after the change
# take a higher threshold or a smaller drive. Each change is timed on its
# own and taken back when a path through the cell would fall under the
# margin, so the stage's worst slack stays where the repair left it.

# Name of a cell as base, drive and flavour (NAND2, x1p5, L).
proc recovery_cell_parts {cell} {
  if {[regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?|xp[0-9]+)_ASAP7_75t_(R|L|SL)$} $cell -> base drive flavour]} {
    return [list $base $drive $flavour]
  }
  return {}
}

# Drive strength as a number (xp33 0.33, x1p5 1.5, x12f 12).
proc recovery_drive_value {drive} {
  set text [string map {xp 0. p . x "" f ""} $drive]
  if {[string index $text 0] eq "."} {
    set text 0$text
  }
  return $text
}

# Smaller drives of the same cell and flavour, largest first.
proc recovery_smaller_cells {cell} {
  lassign [recovery_cell_parts $cell] base drive flavour
  set own [recovery_drive_value $drive]
  set options {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $lib_cell]
    set parts [recovery_cell_parts $name]
    if {[llength $parts] == 0 || [lindex $parts 0] ne $base || [dict exists $::dont_use_names $name]} continue
    set value [recovery_drive_value [lindex $parts 1]]
    if {$value < $own} {
      lappend options [list $value $name]
    }
  }
  return [lmap option [lsort -real -decreasing -index 0 $options] { lindex $option 1 }]
}

# The same cell one threshold up: SLVT to LVT, LVT to RVT.
proc recovery_higher_cell {cell} {
  lassign [recovery_cell_parts $cell] base drive flavour
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  set name ${base}${drive}_ASAP7_75t_$next
  if {[dict exists $::dont_use_names $name] || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

proc recovery_output_slack {inst {side max}} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cell and the cells that drive it: a smaller input changes its
# drivers' delay and slew too.
proc recovery_neighbourhood {inst} {
  set cells [list $inst]
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend cells [get_cells -of_objects $driver]
    }
  }
  return $cells
}

proc recovery_slacks {cells} {
  return [lmap cell $cells { list [recovery_output_slack $cell max] [recovery_output_slack $cell min] }]
}

# A change stands if no setup slack in the neighbourhood falls under the
# margin and no hold slack under the hold margin, or below what it was.
proc recovery_change_holds {before after margin hold_margin} {
  foreach old $before new $after {
    lassign $old old_setup old_hold
    lassign $new new_setup new_hold
    if {$new_setup < $margin && $new_setup < $old_setup} {
      return 0
    }
    if {$new_hold < $hold_margin && $new_hold < $old_hold} {
      return 0
    }
  }
  return 1
}

# The control cones whole: every cell from a clock gate's enable or a
# control register's data back to the registers, ports and macros that
# feed it. A metal-only fix of such a cone needs its 56 ps of setup, so
# none of its cells may give slack away.
proc control_cone_cells {control_patterns} {
  set sinks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
  foreach pattern $control_patterns {
    foreach register [get_cells -quiet $pattern] {
      set sinks [concat $sinks [get_pins -quiet -of_objects $register -filter "name == D"]]
    }
  }
  set cells [dict create]
  set seen [dict create]
  set work $sinks
  while {[llength $work] > 0} {
    set pin [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [llength [recovery_cell_parts $master]] == 0} continue
      dict set cells [get_full_name $cell] 1
      lappend work {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
  }
  return $cells
}

# Every cell on a clock's way to the registers and macros, whatever its
# name: the trees, their clock gates and the balance and delay cells that
# the flow adds beside them.
proc clock_network_cells {} {
  set cells [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets {*}[get_nets -quiet -of_objects $source]
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master] || [llength [recovery_cell_parts $master]] == 0 && ![string match ICG* $master]} continue
      dict set cells [get_full_name $cell] 1
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend nets {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $cells
}

# The port paths whole: every cell from an input port forward to the first
# register or macro, and from the last register or macro forward to an
# output port. A block's timing model is these paths' arcs, and a path
# slowed by a higher threshold leaves its model's tables further from
# flat timing, so a level whose model is handed off keeps them as the
# repair left them.
#
# A hardened block inside the level (boundary_masters) has budgets at its
# pins too, so its outputs start such paths and its inputs end them.
proc port_path_cells {{directions {input output}} {boundary_masters {}}} {
  set clock_sources {}
  foreach clock [all_clocks] {
    lappend clock_sources {*}[get_property $clock sources]
  }
  set boundary_inputs {}
  set boundary_outputs {}
  foreach master $boundary_masters {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
          lappend boundary_outputs $pin
        } elseif {![string match */clk [get_full_name $pin]]} {
          lappend boundary_inputs $pin
        }
      }
    }
  }
  set cells [dict create]
  foreach {direction ports} [list input [concat [all_inputs] $boundary_outputs] \
      output [concat [all_outputs] $boundary_inputs]] {
    if {$direction ni $directions} continue
    set seen [dict create]
    set work {}
    foreach port $ports {
      if {[lsearch -exact $clock_sources $port] >= 0} continue
      lappend work {*}[get_nets -quiet -of_objects $port]
    }
    while {[llength $work] > 0} {
      set net [lindex $work end]
      set work [lrange $work 0 end-1]
      if {$net eq "" || [dict exists $seen $net]} continue
      dict set seen $net 1
      set pin_direction [expr {$direction eq "input" ? "input" : "output"}]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == $pin_direction"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [llength [recovery_cell_parts $master]] == 0} continue
        dict set cells [get_full_name $cell] 1
        set other [expr {$direction eq "input" ? "output" : "input"}]
        foreach next [get_pins -quiet -of_objects $cell -filter "direction == $other"] {
          lappend work {*}[get_nets -quiet -of_objects $next]
        }
      }
    }
  }
  return $cells
}

# Combinational cells that may change: no flops, clock gates, clock
# network cells, ties, fill, spares or control cone drivers.
proc recovery_candidates {excluded margin} {
  set candidates {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[dict exists $excluded $name]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $cell]} continue
    if {[regexp {^(clkbuf|clkload|spare_)} $name]} continue
    if {[llength [recovery_cell_parts $cell]] == 0} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch]} continue
    # A cell with no timed path has no slack to give, and its nets may
    # still carry slew limits, as the scan enable's tree does.
    set slack [recovery_output_slack $inst]
    if {$slack >= $margin && $slack < 1e29} {
      lappend candidates [list $slack $inst]
    }
  }
  return [lmap candidate [lsort -real -decreasing -index 0 $candidates] { lindex $candidate 1 }]
}

# One pass of one kind of move (threshold or drive) over the candidates.
proc recover_pass {kind excluded margin hold_margin} {
  set changed 0
  foreach inst [recovery_candidates $excluded $margin] {
    set before [get_property $inst ref_name]
    set cells [recovery_neighbourhood $inst]
    set slacks [recovery_slacks $cells]
    if {$kind eq "threshold"} {
      set options [recovery_higher_cell $before]
    } else {
      set options [recovery_smaller_cells $before]
    }
    foreach option $options {
      replace_cell $inst [lindex [get_lib_cells */$option] 0]
      if {[recovery_change_holds $slacks [recovery_slacks $cells] $margin $hold_margin]} {
        incr changed
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$before] 0]
    }
  }
  return $changed
}

proc recover_power {control_patterns margin hold_margin {keep_port_paths 0}} {
  set ::dont_use_names [dict create]
  foreach lib_cell [get_lib_cells -quiet $::dont_use] {
    dict set ::dont_use_names [get_name $lib_cell] 1
  }
  set excluded [control_cone_cells $control_patterns]
  puts [format "recover: %d control cone cells kept" [dict size $excluded]]
  set clock_cells [clock_network_cells]
  puts [format "recover: %d clock network cells kept" [dict size $clock_cells]]
  set excluded [dict merge $excluded $clock_cells]
  if {$keep_port_paths} {
    set boundary {}
    if {[info exists ::recovery_boundary_masters]} {
      set boundary $::recovery_boundary_masters
    }
    set port_cells [port_path_cells {input output} $boundary]
    puts [format "recover: %d port path cells kept" [dict size $port_cells]]
    set excluded [dict merge $excluded $port_cells]
  }
  foreach kind {threshold threshold drive} {
    set changed [recover_pass $kind $excluded $margin $hold_margin]
    puts [format "recover: %s pass changed %d cells" $kind $changed]
  }
}
