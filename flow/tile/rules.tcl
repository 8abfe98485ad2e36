source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/common/rules.tcl

open_stage $build_dir/$::env(RULES_STAGE).odb $::env(RULES_SDC)
check_flow_rules
