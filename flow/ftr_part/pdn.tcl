source [file dirname [info script]]/setup.tcl
load_stage floorplan

# Supply nets; the banks' VDD! and VDDARRAY! share the core supply
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps north to south with via stacks down to the rails.
# Nothing else on Metal5 over the logic band, which is left to the top's buses.
set strap_width 6.0
set strap_pitch 50.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# pdngen counts the offset from the core, which is inset from the outline; the straps stay
# 10 um from the west edge
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {10.0 - $core_side}]
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# Bank grid: Metal5 straps across the banks' upright Metal4 supply pins, tied to the TopMetal1 straps
define_pdn_grid -name banks -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -pitch 20.0 -spacing 7.0 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $supply_layer]

pdngen -dont_add_pins

# Supply pins: the north end of each TopMetal1 strap, so that the partition's own drop
# includes the straps' length. pdngen ends the straps at their last via, inside the
# outline, and only their north ends are carried on to the edge for the pins.
set block [ord::get_db_block]
set tech_layer [[ord::get_db_tech] findLayer $supply_layer]
set top_edge [[$block getDieArea] yMax]
set pin_length [ord::microns_to_dbu $strap_width]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set strap_end 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tech_layer} {
        set strap_end [expr {max($strap_end, [$box yMax])}]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tech_layer || [$box yMax] != $strap_end} continue
      odb::dbSBox_create $swire $tech_layer [$box xMin] [$box yMax] [$box xMax] $top_edge STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tech_layer [$box xMin] [expr {$top_edge - $pin_length}] [$box xMax] $top_edge
      $bpin setPlacementStatus FIRM
    }
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tech_layer && [$box getDX] == $pin_length} {
        lappend straps [$box xMin]
      }
    }
  }
  if {[llength [$bterm getBPins]] != [llength [lsort -unique $straps]]} {
    error "$name: [llength [$bterm getBPins]] pins for [llength [lsort -unique $straps]] straps"
  }
  puts "$name: [llength [$bterm getBPins]] pins on $supply_layer at the north edge"
}

check_power_grid -net VDD -floorplanning -error_file $report_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/pdn_VSS.rpt
save_stage pdn
