# CLOCK ARRIVALS

# Early and late arrival of the rising clk edge at a pin.
proc pin_arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  list $early $late
}

# Their mean, as sign-off takes it.
proc pin_arrival {pin corner} {
  lassign [pin_arrivals $pin $corner] early late
  expr {($early + $late) / 2.0}
}

proc tile_pin_arrival {corner} {
  set sum 0.0
  set latest 0.0
  foreach pin [get_pins -hierarchical g_tile*/clk] {
    set arrival [pin_arrival $pin $corner]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  list [expr {$sum / 16}] $latest
}

# The tile's own tree, as its view gives it: the shortest and longest clock
# tree path at the slew that the spine bars give.
proc tile_clock_tree_paths {corner slew} {
  set channel [open [tile_liberty $corner]]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    regexp -start $at {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"} $text -> template row
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template]
    regexp $pattern $text -> index
    set index [split $index ,]
    set row [split $row ,]
    set value [lindex $row end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set share [expr {($slew - [lindex $index $i-1]) / ([lindex $index $i] - [lindex $index $i-1])}]
        set value [expr {[lindex $row $i-1] + $share * ([lindex $row $i] - [lindex $row $i-1])}]
        break
      }
    }
    lappend paths $value
  }
  return $paths
}

proc tile_internal_latency {corner slew} {
  lassign [tile_clock_tree_paths $corner $slew] shortest longest
  expr {($shortest + $longest) / 2.0}
}

proc tile_pin_slew {corner} {
  set slew 0.0
  foreach pin [get_pins -hierarchical g_tile*/clk] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# FLAT REPORT

# Insertion and skew across both levels: the top's registers and SRAMs by
# their own arrivals, the tiles' flops by the arrival at the tile pin plus
# the shortest and longest clock tree path of the tile's view, which carry
# the tile's own derates. The skew is given on late arrivals alone, as the
# budget counts it, and over the whole window from the earliest early
# arrival to the latest late one.
proc report_flat_clock {name corner} {
  set register_early inf
  set register_first_late inf
  set register_late -inf
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match g_tile* [get_full_name $pin]]} continue
    lassign [pin_arrivals $pin $corner] early late
    set register_early [expr {min($register_early, $early)}]
    set register_first_late [expr {min($register_first_late, $late)}]
    set register_late [expr {max($register_late, $late)}]
  }
  set pin_early inf
  set pin_first_late inf
  set pin_late -inf
  foreach pin [get_pins -hierarchical g_tile*/clk] {
    lassign [pin_arrivals $pin $corner] early late
    set pin_early [expr {min($pin_early, $early)}]
    set pin_first_late [expr {min($pin_first_late, $late)}]
    set pin_late [expr {max($pin_late, $late)}]
  }
  set slew [tile_pin_slew $corner]
  lassign [tile_clock_tree_paths $corner $slew] inside_early inside_late
  set tile_early [expr {$pin_early + $inside_early}]
  set tile_first_late [expr {$pin_first_late + $inside_early}]
  set tile_late [expr {$pin_late + $inside_late}]
  set insertion [expr {max($register_late, $tile_late)}]
  set late_skew [expr {$insertion - min($register_first_late, $tile_first_late)}]
  set window [expr {$insertion - min($register_early, $tile_early)}]
  puts [format "%s clock at %s: top registers %.1f to %.1f (late from %.1f), tile pins %.1f to %.1f\
(slew %.1f), tile flops %.1f to %.1f, flat insertion %.1f, flat skew %.1f on late arrivals,\
%.1f early to late ps" $name $corner $register_early $register_late $register_first_late \
    $pin_early $pin_late $slew $tile_early $tile_late $insertion $late_skew $window]
}

# SLACK

# Worst setup and hold slack of each corner over every path group, and the
# sum of failing slack.
proc report_top_slack {name corners} {
  foreach corner $corners {
    set line [format "%s at %s:" $name $corner]
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "nan"}]
      set failing [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      append line [format " %s WNS %.1f TNS %.1f (%d ends)" $label $worst $total [llength $failing]]
    }
    puts $line
  }
}

# EARLY TILE INPUTS

# The tile's own sign-off lets an input change no earlier than 20 ps ahead
# of the mean clock at its flops, and the top must keep to that rather than
# lean on the tile's hold padding. The mean is the late arrival at the tile
# pin plus the tile's own tree, as its view gives it. An input that comes
# earlier than the budget and a guard for that estimate gets a buffer at
# the tile pin; the spine's hops into the tiles keep ample setup.
proc tile_input_earliest {pin} {
  set earliest 1e30
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  return $earliest
}

proc delay_early_tile_inputs {corner budget guard buffer} {
  set inside [tile_internal_latency $corner [tile_pin_slew $corner]]
  set added 0
  set pins 0
  foreach clock_pin [get_pins -hierarchical g_tile*/clk] {
    set tile [get_cells -of_objects $clock_pin]
    lassign [pin_arrivals $clock_pin $corner] early late
    set mean [expr {$late + $inside}]
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[string match */clk $name] || [string match */scan_en $name]} continue
      set offset [expr {[tile_input_earliest $pin] - $mean}]
      if {$offset >= $budget + $guard} continue
      incr pins
      set start $offset
      for {set step 0} {$step < 3 && $offset < $budget + $guard} {incr step} {
        insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name early_input -net_name early_input
        incr added
        set offset [expr {[tile_input_earliest $pin] - $mean}]
      }
      puts [format "early tile input %s: %.1f ps from the mean flop clock, %.1f ps after buffering, setup %.1f ps" \
        $name $start $offset [get_property $pin slack_max]]
    }
  }
  puts "early tile inputs: $pins pins, $added buffers"
}
