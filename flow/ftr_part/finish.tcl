source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage eco2
set_propagated_clock [all_clocks]

# Every cell on the supplies, and nothing left unplaced or unrouted
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.rpt]
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v

# Extraction drops the router's patches, so it comes after the database and DEF are written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_parasitics $build_dir/final.spef

# Register latency behind the clock pin, for the top's trunks: the mean less the arrival at the
# pin's loads, which carries the constraints' driving cell (0.095 ns in clean run 9). With that
# delay left in, the top of clean run 9 clocked the partitions 0.12 ns early in flat timing.
lassign [::clock_arrival::measure clk] name pins means
set pin_net [[[ord::get_db_block] findBTerm $clock_pin] getNet]
set pin_loads [get_pins -of_objects [get_nets [$pin_net getName]] -filter "direction == input"]
set pin_arrival [mean [lmap load $pin_loads {clock_arrival [get_full_name $load] slow}]]
set behind_pin [format %.3f [expr {1e9 * [dict get $means slow] - $pin_arrival}]]

report_closure final [list router_markers [drc_count $report_dir/eco2_drc.rpt] antenna_nets $antenna_nets \
  clock_latency_behind_pin_slow_ns $behind_pin]
