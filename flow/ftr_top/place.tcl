source [file dirname [info script]]/setup.tcl
load_stage pdn
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf*}

# Global placement, first for the shared ties and the scan chains; the TDO flop stays in the
# west margin
set density 0.70
global_placement -skip_io -density $density
share_ties sg13g2_tiehi 8 20

# Chain k leaves chain k mod 2 of partition k div 2, whose input the RTL takes from
# scan_in[k], and runs through the top's flops to scan_out[k]
set parts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    lappend parts [$inst getName]
  }
}
set parts [lsort $parts]
set starts {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend starts [list [lindex $parts [expr {$chain / 2}]] "scan_out\[[expr {$chain % 2}]\]"]
}
stitch_scan_chains $scan_enable $starts $scan_outputs $scan_exclude $synchronizer_first_stages $scan_domain 75 1
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# The channels between partitions take the top's repeaters, not its logic: they are closed
# to global placement and opened again for repair_design's buffers
set block [ord::get_db_block]
set channels {}
foreach column {0 1 2 3} {
  set west [expr {$column < 2 ? $part_x($column) + $part_width : $part_x($column) - $channel_width}]
  lappend channels [odb::dbBlockage_create $block [ord::microns_to_dbu $west] 0 \
    [ord::microns_to_dbu [expr {$west + $channel_width}]] [ord::microns_to_dbu $core_top]]
}
# Timing-driven placement weighs nets by a virtual repair only: kept, its buffers from the first
# timing pass (at an overflow of 0.63, with the cells still bunched) stayed on the edge lanes'
# subtractor chain, one after nearly every gate, in top_route_8: 17 buffers, 3.5 ns of a path
# that placement read at -1.951 ns
global_placement -density $density -timing_driven -routability_driven -keep_resize_below_overflow 0
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}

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
