source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
# From the second ECO round
load_stage eco2
set_routing_layers -signal $signal_layers -clock $clock_layers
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
report_top_closure final [list router_markers [drc_count $report_dir/eco2_drc.rpt] antenna_nets $antenna_nets]
