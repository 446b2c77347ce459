# Liberty of the finished top at one corner in one mode, on the partition's view and sign-off's
# extraction of that corner. One corner a session, so that each view keeps its own
# clock-to-output. The func view keeps its library name ftr_top_CORNER, and another mode's is
# ftr_top_MODE_CORNER.
source [file dirname [info script]]/setup.tcl

set corner [env_or CORNER slow]
if {$corner ni {slow typ fast}} {
  error "CORNER is $corner, not slow, typ or fast"
}
set mode [env_or SIGNOFF_MODE func]
if {$mode ni {func shift mbist}} {
  error "SIGNOFF_MODE is $mode, not func, shift or mbist"
}
set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

set corners [list $corner]
load_top $corners 1
write_timing_model -library_name $library -cell_name $design $out
