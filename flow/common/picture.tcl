source flow/common/kit.tcl
source flow/common/stage.tcl

read_physical
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_FILE)
