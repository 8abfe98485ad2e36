# HOLD REPAIR

# The router's hold repair also pads ends that already meet its margin, to
# keep slack in hand: in 2.3 it put 1,212 buffers on paths from the tiles
# into the spine that read 20 ps or more before it ran. The top's ends that
# meet the margin are left alone, and its routed stage mends what the
# extracted wires show.
if {$::design eq "cpr_top"} {
  set ::hold_repair_options {-hold_missed_only}
}
