source [file dirname [info script]]/setup.tcl

# Views and netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
load_libraries $corners
read_verilog $build_dir/$design.v
link_design $design
read_constraints

# ABC's buffers go, repair_design buffers again after placement
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
remove_buffers

# Outline: the full strip height below the north margin, the rows inset from it
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $part_width $part_height] \
  -core_area [list 0 0 $part_width $part_height]
inset_core $core_side $core_end
make_cell_tracks

# Banks, by name: the first two along the north edge (R0, pins facing south),
# the other two along the south edge (MX, pins facing north), each row flush with both side edges
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -index 0 $banks]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
set bank_width [ord::dbu_to_microns [[[lindex $banks 0 1] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0 1] getMaster] getHeight]]
set bank_x [list 0 [microns [expr {$part_width - $bank_width}]]]
set bank_y [list [microns [expr {$part_height - $bank_height}]] 0]
foreach {row orientation} {0 R0 1 MX} {
  foreach column {0 1} {
    set name [lindex $banks [expr {2 * $row + $column}] 0]
    place_fixed $name $orientation [lindex $bank_x $column] [lindex $bank_y $row]
  }
}

# Keep-outs: no rows under a bank or within its halo
cut_rows -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# Pins
place_partition_pins

# Scan flops in place of plain ones; this must come before the grid, where scan_replace fails on IHP
scan_replace
report_cell_usage

set_routing_layers -signal $signal_layers -clock $signal_layers
report_design_area
save_stage floorplan
