# SCAN FLOPS

# Every instance with a scan input, as {instance x y} with x and y at its
# centre in um. Spare flops keep their tied scan inputs and stay off the
# chains: the names in the spare list are skipped.
proc scan_flops {block {spares {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set skipped [dict create]
  foreach name $spares {
    dict set skipped $name 1
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    if {[dict exists $skipped [$inst getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $flops
}

# ORDER

# Flops run along horizontal bands from south to north, west to east in even
# bands and back in odd ones, and the run is cut into chains that differ by
# one flop at most. The run starts in the southwest corner, next to the
# tile's scan ports. In the top a chain reaches its part of the run only
# after its column's four tiles.
proc order_scan_chains {flops band_height chain_count} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set run [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {[llength $run] / $chain_count + ($chain < [llength $run] % $chain_count)}]
    lappend chains [lrange $run $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $chains
}

# A chain must not end on a flop that matches one of the patterns (the first
# stage of a synchronizer), so such a last flop changes place with the
# nearest one before it that matches none.
proc keep_off_chain_end {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} break
  }
  if {$index < 0} {
    error "scan stitch: every flop of a chain matches $patterns"
  }
  if {$index != $last} {
    set moved [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $moved
  }
  return $chain
}

# STITCHING

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Links each flop's scan input to the output of the one before it, from the
# scan_in port through the chain to a buffer that drives scan_out. The RTL
# ties scan_out low, so its tie cell is removed first. SDFH has QN only, so
# every flop inverts what it shifts. Returns the chain's wire length in um,
# measured flop to flop.
#
# An entry of the chain is a flop, or {instance scan_input scan_output} for
# a hardened block whose own chain runs between those pins. A block's scan
# input that the RTL ties low is taken off its tie, and one that the RTL
# wires to the chain is kept.
proc stitch_scan_chain {block chain scan_in scan_out buffer_master} {
  set net [port_net $block $scan_in]
  set length 0.0
  set previous {}
  foreach entry $chain {
    lassign [scan_entry_pins $entry] flop input_name output_name
    set scan_input [$flop findITerm $input_name]
    release_tied_input $scan_input
    if {[llength $entry] == 3 && [$scan_input getNet] ne "NULL"} {
      # A link between blocks that the RTL wired is kept as it is.
    } elseif {[$scan_input getNet] ne "NULL"} {
      error "scan stitch: [$flop getName]/$input_name is already connected"
    } else {
      $scan_input connect $net
    }
    set output [$flop findITerm $output_name]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set suffix [expr {[llength $entry] == 3 ? [regsub -all {\W} $output_name {}] : ""}]
      set net [odb::dbNet_create $block "[$flop getName]_scan$suffix"]
      $output connect $net
    }
    if {$previous ne ""} {
      set length [expr {$length + [scan_hop_length $previous $entry]}]
    }
    set previous $entry
  }

  set out_net [port_net $block $scan_out]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan stitch: $scan_out is driven by [$driver getName], not a tie cell"
      }
      odb::dbInst_destroy $driver
    }
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_[regsub -all {\W} $scan_out {}]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  if {[llength $previous] == 3} {
    lassign [scan_entry_pins $previous] flop input_name output_name
    lassign [[$flop findITerm $output_name] getAvgXY] found x y
  } else {
    lassign [[lindex $chain end] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $length
}

proc scan_entry_pins {entry} {
  if {[llength $entry] == 3} {
    return $entry
  }
  return [list $entry SI QN]
}

# A scan input that the RTL tied low is taken off its tie net, and a tie
# cell left without loads is removed.
proc release_tied_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set tie {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      set tie [$other getInst]
    }
  }
  if {$tie eq ""} return
  $iterm disconnect
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Flop to flop, or pin to pin where a block is involved.
proc scan_hop_length {from to} {
  if {[llength $from] == 1 && [llength $to] == 1} {
    return [flop_distance $from $to]
  }
  lassign [scan_entry_pins $from] from_inst from_input from_output
  lassign [scan_entry_pins $to] to_inst to_input to_output
  lassign [[$from_inst findITerm $from_output] getAvgXY] found x0 y0
  lassign [[$to_inst findITerm $to_input] getAvgXY] found x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

proc flop_distance {from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

# REPORT

# One line a chain, also to the log, then its flops in shift order. A block
# in the chain is listed by instance and scan pins, and its own flops are
# not counted here.
proc write_scan_report {file ports chains lengths} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  foreach {scan_in scan_out} $ports chain $chains length $lengths {
    set blocks [llength [lsearch -all -inline -not [lmap entry $chain { llength $entry }] 1]]
    set flops [expr {[llength $chain] - $blocks}]
    if {$blocks} {
      set summary [format "chain %s %s %d flops and %d block chains wire %.0f um" $scan_in $scan_out \
        $flops $blocks $length]
    } else {
      set summary [format "chain %s %s %d flops %s wire %.0f um" $scan_in $scan_out $flops \
        [expr {$flops % 2 ? "inverting" : "non-inverting"}] $length]
    }
    puts $channel $summary
    puts "scan $summary"
  }
  foreach chain $chains {
    puts $channel ""
    foreach entry $chain {
      lassign [scan_entry_pins $entry] inst input_name output_name
      set name [string map {\\ {}} [$inst getName]]
      if {[llength $entry] == 3} {
        puts $channel "$name $input_name $output_name"
      } else {
        puts $channel $name
      }
    }
  }
  close $channel
}
