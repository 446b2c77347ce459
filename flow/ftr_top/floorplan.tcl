source [file dirname [info script]]/setup.tcl

# Views and netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $part_view_dir/$part_master.lef
load_libraries $corners
read_verilog $build_dir/$design.v
link_design $design
read_constraints

# ABC's buffers go, repair_design buffers again after placement
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
remove_buffers

# Outline: the 4:1 strip, with the core below the north margin and inset from the other edges
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $core_top]
inset_core $core_side $core_end outline
make_cell_tracks

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}
proc master_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Partitions by name from west to east; P0 and P1 are mirrored (MY) so that every
# partition's pin edge faces T
set parts [instances_of $part_master]
if {[llength $parts] != 4} {
  error "expected four partitions, found [llength $parts]"
}
foreach name $parts column {0 1 2 3} {
  place_fixed $name [expr {$column < 2 ? "MY" : "R0"}] $part_x($column) $part_y
}

# Weight SRAMs along T's north edge (R0) and south edge (MX), pins facing into T
set weights [instances_of $weight_master]
lassign [master_size $weight_master] weight_width weight_height
set weight_x [sites [expr {round(($t_x + ($t_width - $weight_width) / 2) / $site_width)}]]
set t_top [microns [expr {$part_y + $part_height}]]
place_fixed [lindex $weights 0] R0 $weight_x [microns [expr {$t_top - $weight_height}]]
place_fixed [lindex $weights 1] MX $weight_x $part_y

# Mask SRAM in the middle of T, beside the edge update
set mask [instances_of $mask_master]
lassign [master_size $mask_master] mask_width mask_height
set mask_x [sites [expr {round(($t_x + ($t_width - $mask_width) / 2) / $site_width)}]]
set mask_y [rows [expr {round(($part_y + ($part_height - $mask_height) / 2) / $row_height)}]]
place_macro -macro_name [lindex $mask 0] -exact -orientation R0 -location [list $mask_x $mask_y]

# Keep-outs: no rows under a macro, and placement blockages around each SRAM, wider on its pin edge
cut_rows
foreach name [concat $weights $mask] {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set low [expr {[$inst getOrient] eq "R0" ? $sram_halo_pins : $sram_halo_side}]
  set high [expr {[$inst getOrient] eq "MX" ? $sram_halo_pins : $sram_halo_side}]
  set core [[ord::get_db_block] getCoreArea]
  create_blockage -region [list \
    [ord::dbu_to_microns [expr {max([$core xMin], [$box xMin] - [ord::microns_to_dbu $sram_halo_side])}]] \
    [ord::dbu_to_microns [expr {max([$core yMin], [$box yMin] - [ord::microns_to_dbu $low])}]] \
    [ord::dbu_to_microns [expr {min([$core xMax], [$box xMax] + [ord::microns_to_dbu $sram_halo_side])}]] \
    [ord::dbu_to_microns [expr {min([$core yMax], [$box yMax] + [ord::microns_to_dbu $high])}]]]
}

# Pins: the streams over the channels beside T, the register port, TAP and scan on the west edge
set p1_east [microns [expr {$part_x(1) + $part_width}]]
set p2_west $part_x(2)
set t_east [microns [expr {$t_x + $t_width}]]
set_io_pin_constraint -region top:$p1_east-$t_x -pin_names [get_ports $north_channel_pins]
set_io_pin_constraint -region bottom:$t_east-$p2_west -pin_names [get_ports $south_channel_pins]
set_io_pin_constraint -region left:[rows 4]-[microns [expr {$core_top - [rows 4]}]] -pin_names [get_ports $west_pins]
place_pin -pin_name clk -layer Metal4 -force_to_die_boundary \
  -location [list [microns [expr {($p1_east + $t_x) / 2}]] $die_height]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 0.96

# TDO flop in the west margin, fixed in the row beside its pin
set tdo_term [[ord::get_db_block] findBTerm $tdo_port]
set tdo_flop ""
foreach iterm [[$tdo_term getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set tdo_flop [$iterm getInst]
  }
}
if {$tdo_flop eq ""} {
  error "no register drives $tdo_port"
}
set tdo_box [[lindex [$tdo_term getBPins] 0] getBBox]
set tdo_y [expr {([$tdo_box yMin] + [$tdo_box yMax]) / 2}]
set core_west [[[ord::get_db_block] getCoreArea] xMin]
set tdo_placed 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box xMin] == $core_west && [$box yMin] <= $tdo_y && $tdo_y < [$box yMax]} {
    $tdo_flop setOrient [$row getOrient]
    $tdo_flop setLocation [ord::microns_to_dbu [sites 8]] [$box yMin]
    $tdo_flop setPlacementStatus FIRM
    set tdo_placed 1
  }
}
if {!$tdo_placed} {
  error "no row of the west margin beside $tdo_port"
}
puts "TDO flop [$tdo_flop getName] placed in the west margin"

# Scan flops in place of plain ones, before the grid
scan_replace

report_design_area
save_stage floorplan
