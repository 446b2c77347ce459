source [file dirname [info script]]/setup.tcl
load_stage pdn
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf*}

# Global placement, first without the pins; shared ties, scan chains, port buffers and pins
# then follow the cells
# The global placer pads each cell by a site on each side, as the detailed placer does, so
# the target density counts the padding (about a quarter more than the cells' own area)
set density 0.70
set padding {-pad_left 1 -pad_right 1}
pad_cells
global_placement -skip_io -density $density {*}$padding
share_ties sg13g2_tiehi 8 20
stitch_scan_chains $scan_enable $scan_inputs $scan_outputs $scan_exclude $synchronizer_first_stages
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
place_partition_pins
# Not routability-driven: the placer's own congestion estimate inflated the cells by 13 to 40%
# from run to run, while global routing of every such placement had no overflow, so the
# inflation only spread the cells and lengthened the wires
global_placement -density $density {*}$padding -timing_driven

# Electrical repair at the slow corner
estimate_parasitics -placement
repair_design_free $test_controls
report_figures global

# Legal placement, then a second electrical pass over what legalization moved
detailed_placement
estimate_parasitics -placement
repair_design_free $test_controls
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_figures place
save_stage place
write_def $build_dir/place.def
