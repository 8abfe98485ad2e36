# TIMING VIEWS

# A timing model counts the clock port's driving cell into every arc, and the
# top has its own driver there, so the views are written from a copy of the
# constraints without set_driving_cell.
proc sdc_without_drivers {sdc out} {
  file mkdir [file dirname $out]
  set source [open $sdc]
  set copy [open $out w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  return $out
}
