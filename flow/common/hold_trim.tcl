# HOLD TRIM

# The tree stage pads the paths from the input ports on placement
# estimates, a whole buffer at a time, and the routes leave some of them
# well past the hold margin. A hold buffer costs about two and a half times
# at SS what it gives at FF, so every buffer whose removal keeps the paths
# through it above the margin at every corner is taken out. A removal that
# reads short once timed again is put back as it was.
proc pin_hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

proc buffer_hold_delay {inst} {
  set delays {}
  foreach edge {rise fall} {
    set in [get_property [get_pins [get_full_name $inst]/A] arrival_min_$edge]
    set out [get_property [get_pins [get_full_name $inst]/Y] arrival_min_$edge]
    if {[string is double -strict $in] && [string is double -strict $out] && abs($out) < 1e6} {
      lappend delays [expr {$out - $in}]
    }
  }
  if {![llength $delays]} {
    return 1e30
  }
  return [tcl::mathfunc::min {*}$delays]
}

# Faster buffers of the same kind, for a path that a removal would leave
# short: each is tried, and the one that leaves the least hold slack above
# the margin stays.
proc faster_hold_buffers {master} {
  set options {}
  foreach drive {x2 x3 x4 x4f} {
    foreach flavour {R L} {
      set name BUF${drive}_ASAP7_75t_$flavour
      if {$name ne $master && ![dict exists $::dont_use_names $name] && [llength [get_lib_cells -quiet */$name]]} {
        lappend options $name
      }
    }
  }
  return $options
}

proc worst_hold_at {pin_names} {
  set worst 1e30
  foreach name $pin_names {
    set worst [expr {min($worst, [pin_hold_slack [get_pins $name]])}]
  }
  return $worst
}

proc trim_hold_buffers {label buffers margin} {
  set ::dont_use_names [dict create]
  foreach lib_cell [get_lib_cells -quiet $::dont_use] {
    dict set ::dont_use_names [get_name $lib_cell] 1
  }
  set removed 0
  set restored 0
  set swapped 0
  foreach name [lsort -dictionary $buffers] {
    set inst [get_cells -quiet $name]
    if {![llength $inst]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch]} continue
    set out [get_pins $name/Y]
    set slack [pin_hold_slack $out]
    if {$slack < $margin + 1.0} continue

    # Removal
    set master [get_property $inst ref_name]
    set loads [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]
    set load_names [lmap pin $loads { get_full_name $pin }]
    if {$slack - [buffer_hold_delay $inst] >= $margin} {
      lassign [$db_inst getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      remove_buffers $inst
      if {[worst_hold_at $load_names] >= $margin} {
        incr removed
        continue
      }
      set inst [insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins [get_pins $load_names] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_kept -net_name ${name}_kept]
      if {[catch {get_full_name $inst} new_name]} {
        set new_name [$inst getName]
      }
      set inst [get_cells $new_name]
      set out [get_pins $new_name/Y]
      incr restored
    }

    # A faster buffer
    set best $master
    set best_slack [pin_hold_slack $out]
    foreach option [faster_hold_buffers $master] {
      replace_cell $inst [lindex [get_lib_cells */$option] 0]
      set option_slack [pin_hold_slack $out]
      if {$option_slack >= $margin && $option_slack < $best_slack} {
        set best $option
        set best_slack $option_slack
      }
    }
    replace_cell $inst [lindex [get_lib_cells */$best] 0]
    if {$best ne $master} {
      incr swapped
    }
  }
  puts [format "hold trim: %d %s, %d removed, %d put back, %d faster" \
    [llength $buffers] $label $removed $restored $swapped]
}

proc trim_port_holds {margin} {
  set buffers {}
  foreach name [dict keys [port_path_cells input]] {
    if {[string match hold* $name]} {
      lappend buffers $name
    }
  }
  trim_hold_buffers "port path hold buffers" $buffers $margin
}

# Hold buffers on paths that setup wants back, wherever they stand.
proc trim_slow_holds {setup_limit margin} {
  set buffers {}
  foreach inst [get_cells -quiet hold*] {
    set slack [get_property [get_pins [get_full_name $inst]/Y] slack_max]
    if {[string is double -strict $slack] && $slack < $setup_limit} {
      lappend buffers [get_full_name $inst]
    }
  }
  trim_hold_buffers "hold buffers under $setup_limit ps of setup slack" $buffers $margin
}
