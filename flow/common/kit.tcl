# ASAP7 VIEWS

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Liberty of one corner (SS, TT or FF). RVT comes first, so it sets the
# units and gives the flops and clock cells.
proc kit_liberty {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# CELLS

set flavour_pattern {_ASAP7_75t_(R|L|SL)$}  ;# RVT, LVT, SLVT

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Scan flops by plain flop; SDFH has QN only, as DFFHQN does.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Every flop must have a scan twin, so DFFHQx4, the falling-edge and
# asynchronous flops and the latches are barred. Flops and clock gates stay
# RVT. The thin xp and x1p cells are barred as the platform does, to keep pin
# access open on a tile that routes no higher than M5.
set dont_use {
  DFFHQx4_* DFFL* DFFASR* DHL* DLL*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Scan flops come only from the swap after the floorplan.
set synthesis_dont_use [concat $dont_use SDF*]
