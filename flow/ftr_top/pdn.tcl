source [file dirname [info script]]/setup.tcl
load_stage floorplan

# Supply nets; the SRAMs' VDD! and VDDARRAY! and the partitions' pins share the core supply
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 strap pairs with via stacks, over T, the channels and
# the west margin. The pitch is an eighteenth of a partition and its channel, which puts a
# pair in the middle of every channel; pdngen leaves the partitions, which have their own grid.
set strap_width 6.0
set strap_pitch [expr {round(($part_width + $channel_width) / 18 / 0.005) * 0.005}]
set pair_spacing 10.0
set channel_middle [expr {$part_x(0) + $part_width + $channel_width / 2}]
# pdngen counts the offset from the core, which is inset from the outline
set strap_offset [microns [expr {fmod($channel_middle - $strap_width - $pair_spacing / 2 - $core_side + $strap_pitch, $strap_pitch)}]]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -pitch $strap_pitch \
  -spacing $pair_spacing -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# SRAM grid: Metal5 straps across the upright Metal4 supply pins, tied to the TopMetal1 straps
define_pdn_grid -name srams -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width 3.0 -pitch 20.0 -spacing 7.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers [list Metal5 $supply_layer]

pdngen -dont_add_pins

# North margin: the five supply taps and both collectors (margin.tcl)
source [file dirname [info script]]/margin.tcl
north_margin

check_power_grid -net VDD -floorplanning -error_file $report_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/pdn_VSS.rpt
save_stage pdn
