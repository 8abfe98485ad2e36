# NOISE CURES

# The router's repair buffers nets into and over the tiles against coupling
# from their neighbours, which no limit of this design asks for. The setting
# is kept in the database, so every later stage leaves these nets alone.
if {$::design eq "cpr_top"} {
  set_signoff_parts -noise_cures 0
}

# TIMING AGAINST AREA

# The top's setup repair stopped on the derotator's Jones products with
# four times its cells' area still free in rows, since the router prices
# 1% of the period at 1.4% of area. The top's own cells are a small share
# of its die, so its repair may spend more area on slack.
if {$::design eq "cpr_top"} {
  set_opt_config -area_per_period 20
}
