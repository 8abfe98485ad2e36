# FLOW RULES

# Supply pins of placed cells and macros that no supply net reaches.
proc count_unconnected_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr count
      }
    }
  }
  return $count
}

# The make rule that runs this fails on the timer's warnings of unmatched
# constraints and unconstrained endpoints, which it finds in the log.
proc check_flow_rules {} {
  check_setup -verbose -unconstrained_endpoints
  check_placement -verbose
  set open [count_unconnected_supplies]
  puts "unconnected supply pins: $open"
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}
