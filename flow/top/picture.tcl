source flow/top/settings.tcl

read_physical
foreach lef [concat $sram_lefs [list $tile_lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $picture_width $::env(PICTURE_FILE)
