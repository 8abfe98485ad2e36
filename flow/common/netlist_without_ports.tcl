# The equivalence check compares against an RTL reference without the scan
# outputs, so its netlist leaves those ports out. The driving nets stay.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
set dropped 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(NETLIST_DROP_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr dropped
      break
    }
  }
}
puts "netlist: $dropped ports left out"
write_verilog $::env(NETLIST_OUT)
