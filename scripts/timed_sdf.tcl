source flow/common/kit.tcl
source flow/common/stage.tcl

set corner $::env(TIMED_CORNER)
set out_dir $::env(TIMED_DIR)

# LIBRARY, DATABASE AND PARASITICS

read_libraries $corner
read_db $::env(TIMED_TILE_DB)
read_sdc constraints/cpr_tile_func.sdc
constrain_built_tree constraints/cpr_tile_func.sdc
read_spef $::env(TIMED_TILE_SPEF)

# DELAYS

report_clock_latency > $out_dir/sdf_clock.rpt
report_checks -path_delay max -digits 1 > $out_dir/sdf_setup.rpt
report_checks -path_delay min -digits 1 > $out_dir/sdf_hold.rpt
write_sdf -digits 4 -no_timestamp $out_dir/cpr_tile_$corner.sdf
puts "timed: SDF of the tile written at $corner"
