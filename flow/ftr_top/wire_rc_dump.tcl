# Extracted wire capacitance of every routed signal net and the routed DEF, for flow/wire_rc_fit.py
source [file dirname [info script]]/setup.tcl
set stage [env_or FIT_STAGE route]
load_stage $stage
set ::clock_tree_built 1
read_constraints
read_parasitics $build_dir/$stage.spef
set scene [sta::find_scene slow]

set out [open $report_dir/wire_caps_$stage.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} continue
  puts $out "[$net getName] [$sta_net wire_capacitance $scene max]"
}
close $out
write_def $report_dir/wire_rc_$stage.def
