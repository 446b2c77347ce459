# The top's func Liberty at one corner with the constraints' driving cell kept on the clock
# ports, to be compared with the hand-off's view of the same corner (liberty.tcl)
source [file dirname [info script]]/setup.tcl

set corner [env_or CORNER slow]
if {$corner ni {slow typ fast}} {
  error "CORNER is $corner, not slow, typ or fast"
}
if {[env_or SIGNOFF_MODE func] ne "func"} {
  error "SIGNOFF_MODE is $::env(SIGNOFF_MODE), and this view is of func"
}

load_top [list $corner] 0
write_timing_model -library_name ${design}_$corner -cell_name $design $out
