source flow/common/kit.tcl

set side $::env(PORT_SIDE)                      ;# flat or model
set corner $::env(PORT_CORNER)
set table_file $::env(PORT_TABLE)

proc fail {text} {
  puts "port timing: $text"
  exit 2
}

# LOADING

set needed [expr {$side eq "flat"
  ? {PORT_TOP_NETLIST PORT_TOP_SPEF PORT_TILE_NETLIST PORT_TILE_SPEF}
  : {PORT_MODEL PORT_WRAPPER}}]
foreach name $needed {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "cannot read $name"
  }
}

foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
if {$side eq "flat"} {
  foreach name {fakeram7_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$name.lib
  }
  read_verilog $::env(PORT_TILE_NETLIST)
  read_verilog $::env(PORT_TOP_NETLIST)
  link_design cpr_top
  read_spef $::env(PORT_TOP_SPEF)
  set tiles [get_cells -filter "ref_name == cpr_tile" *]
  if {[llength $tiles] != 16} {
    fail "[llength $tiles] tiles in the top netlist, not 16"
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(PORT_TILE_SPEF)
  }
} elseif {$side eq "model"} {
  read_liberty $::env(PORT_MODEL)
  read_verilog $::env(PORT_WRAPPER)
  link_design cpr_top_wrapper
} else {
  fail "unknown side $side"
}

# CONDITIONS

# Both sides get the same clocks, derates and case analysis as the
# functional constraints, and every port is timed against the clock edge
# at its pin, so that the numbers are the model's own arcs.
set periods [list clk [expr {$::env(PERIOD_NS) * 1000}] pclk 5000]
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Ports by clock, as the interface document gives them.
set port_clocks {
  clk {in_valid in_start in_data[*] out_valid out_data[*] out_phase[*] rst_n scan_en
       scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
       scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  pclk {apb_* presetn scan_in[8] scan_out[8]}
}
set clock_of {}
dict for {clock patterns} $port_clocks {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[dict exists $clock_of $name]} {
      fail "port $name is listed on two clocks"
    }
    dict set clock_of $name $clock
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $clock_of $name] && ![dict exists $periods $name]} {
    fail "port $name is on no clock"
  }
}

dict for {name clock} $clock_of {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# POINTS

# The bare ports first, then the port budgets' driver and load, and a
# heavier load. No driving cell is set before the first point.
set points {
  bare   {driver none load 4}
  budget {driver BUFx4_ASAP7_75t_R load 4}
  heavy  {driver BUFx4_ASAP7_75t_R load 20}
}

# A slack, or none where no path exists.
proc slack_value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return $value
}

proc offset {value base sign} {
  if {$value eq "none"} {
    return none
  }
  format %.2f [expr {$base + $sign * $value}]
}

set table [open $table_file w]
puts $table "# point port check ps"
dict for {point settings} $points {
  set driver [dict get $settings driver]
  if {$driver ne "none"} {
    set_driving_cell -lib_cell $driver -pin Y [all_inputs]
  }
  set_load [dict get $settings load] [all_outputs]

  # Setup and hold of an input, and the latest and earliest arrival at an
  # output, all from the clock edge at the clock pin.
  dict for {name clock} $clock_of {
    set port [get_ports $name]
    set period [dict get $periods $clock]
    if {[get_property $port direction] eq "input"} {
      foreach edge {rise fall} {
        puts $table "$point $name setup_$edge [offset [slack_value $port slack_max_$edge] $period -1]"
        puts $table "$point $name hold_$edge [offset [slack_value $port slack_min_$edge] 0 -1]"
      }
    } else {
      foreach edge {rise fall} {
        puts $table "$point $name latest_$edge [offset [slack_value $port slack_max_$edge] $period -1]"
        puts $table "$point $name earliest_$edge [offset [slack_value $port slack_min_$edge] 0 1]"
      }
    }
  }
}
close $table
puts "port timing $side $corner: [dict size $clock_of] ports, [dict size $points] points, $table_file"

# CLOCK AT THE PORT REGISTERS

# Rising arrival at the registers behind each group of ports, midway
# between early and late, with the budgets' driver on the clock pins.
# Clock gates sit higher in the tree and are left out, as sign-off does.
if {$side eq "flat" && [info exists ::env(PORT_CLOCKS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
  set groups {
    in_*  {in_valid in_start in_data[*]}
    out_* {out_valid out_data[*] out_phase[*]}
    apb_* {apb_*}
  }
  set channel [open $::env(PORT_CLOCKS) w]
  puts $channel "# group registers clock earliest_ps mean_ps latest_ps"
  dict for {group patterns} $groups {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    set registers {}
    if {[llength $inputs]} {
      foreach pin [get_fanout -from $inputs -endpoints_only] {
        lappend registers [get_full_name [get_cells -of_objects $pin]]
      }
    }
    if {[llength $outputs]} {
      foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin is_port]} {
          continue
        }
        lappend registers [get_full_name [get_cells -of_objects $pin]]
      }
    }
    set registers [lsort -unique $registers]
    set times {}
    set clock ""
    foreach register $registers {
      set pin [get_pins -quiet $register/CLK]
      if {![llength $pin] || [string match ICG* [get_property [get_cells $register] ref_name]]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || abs($early) > 1e6} {
        fail "no clock arrival at $register/CLK"
      }
      lappend times [expr {($early + $late) / 2.0}]
      set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    }
    if {![llength $times]} {
      fail "no registers behind $group"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%s %d %s %.1f %.1f %.1f" $group [llength $times] $clock \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  close $channel
  puts "port timing $corner: clock arrivals in $::env(PORT_CLOCKS)"
}
