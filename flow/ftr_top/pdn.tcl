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
set strap_offset [microns [expr {fmod($channel_middle - $strap_width - $pair_spacing / 2, $strap_pitch)}]]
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

# North margin, from the edge down: the supply pins, the VDD collector on TopMetal1 and,
# under both, the VSS collector on Metal5. VDD straps run on up into the VDD collector and
# cross the VSS collector on another layer; VSS straps stop short of the VDD collector and
# drop to the VSS collector, as do the VSS pins at the edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer $supply_layer]
set cut [$tech findLayer TopVia1]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# The kit draws on a 5 nm grid
proc on_grid {value} {
  return [expr {int(round($value / 5.0)) * 5}]
}
set die_top [dbu $die_height]
set core_edge [dbu $core_top]
set pin_depth [dbu 12.0]
set vdd_collector_high [expr {$die_top - [dbu 14.0]}]
set vdd_collector_low [expr {$vdd_collector_high - [dbu 20.0]}]
set vss_strap_end [expr {$core_edge + [dbu 18.0]}]
set vss_collector_low [expr {$core_edge + [dbu 1.0]}]
set vss_collector_high [expr {$die_top - [dbu 1.0]}]
set vss_collector_split [expr {($vss_collector_low + $vss_collector_high) / 2}]

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set margin_wire(VDD) [odb::dbSWire_create $vdd ROUTED]
set margin_wire(VSS) [odb::dbSWire_create $vss ROUTED]

# A TopVia1 array from the VSS collector up to a TopMetal1 shape of the given size
proc vss_drop {name x0 y0 x1 y1} {
  global block metal5 top_metal cut margin_wire
  set pitch [dbu 0.84]
  set columns [expr {([dbu [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] - 0.84}]]) / $pitch}]
  set rows [expr {([dbu [expr {[ord::dbu_to_microns [expr {$y1 - $y0}]] - 0.84}]]) / $pitch}]
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $metal5
  $params setCutLayer $cut
  $params setTopLayer $top_metal
  $params setXCutSize [dbu 0.42]
  $params setYCutSize [dbu 0.42]
  $params setXCutSpacing [dbu 0.42]
  $params setYCutSpacing [dbu 0.42]
  $params setXBottomEnclosure [dbu 0.1]
  $params setYBottomEnclosure [dbu 0.1]
  $params setXTopEnclosure [dbu 0.42]
  $params setYTopEnclosure [dbu 0.42]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  odb::dbSBox_create $margin_wire(VSS) $via [on_grid [expr {($x0 + $x1) / 2}]] [on_grid [expr {($y0 + $y1) / 2}]] STRIPE
  return [expr {$rows * $columns}]
}

# Strap ends at the core's north edge: the top's own straps, which pdngen ends at the last
# rail, and the partitions' supply pins
set ends {}
foreach net [list $vdd $vss] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal && [$box getDY] > [$box getDX]
          && [$box yMax] > $core_edge - [dbu 5.0]} {
        lappend ends [list [$net getName] [$box xMin] [$box xMax] [expr {min([$box yMax], $core_edge)}]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  set bbox [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {VDD VSS}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $top_metal} continue
        if {[$inst getOrient] eq "MY"} {
          lappend ends [list $name [expr {[$bbox xMin] + $width - [$box xMax]}] [expr {[$bbox xMin] + $width - [$box xMin]}] $core_edge]
        } else {
          lappend ends [list $name [expr {[$bbox xMin] + [$box xMin]}] [expr {[$bbox xMin] + [$box xMax]}] $core_edge]
        }
      }
    }
  }
}
set drops 0
foreach end $ends {
  lassign $end name x0 x1 y0
  if {$name eq "VDD"} {
    odb::dbSBox_create $margin_wire(VDD) $top_metal $x0 $y0 $x1 $vdd_collector_high STRIPE
  } else {
    odb::dbSBox_create $margin_wire(VSS) $top_metal $x0 $y0 $x1 $vss_strap_end STRIPE
    vss_drop margin_drop_$drops $x0 [expr {$vss_strap_end - [dbu 12.0]}] $x1 $vss_strap_end
    incr drops
  }
}
puts "north margin: [llength $ends] strap ends, $drops VSS drops"

# Collectors. Metal5 wider than 30 um needs slits (Slt.c.M5), so the VSS collector is two
# bands with a 3 um slit between them, bridged every 100 um. The core's VSS straps drop into
# the lower band and the pins take their current from the upper one, so the whole VSS current
# crosses the bridges: at 5 um wide they carried 0.77 mA/um beside the pins in top_route_4,
# 110% of the Metal5 share of the EM limit, and they are 15 um wide now.
set slit [dbu 3.0]
set bridge [dbu 15.0]
set split_low [on_grid [expr {$vss_collector_split - $slit / 2}]]
set split_high [expr {$split_low + $slit}]
odb::dbSBox_create $margin_wire(VSS) $metal5 0 $vss_collector_low [dbu $die_width] $split_low STRIPE
odb::dbSBox_create $margin_wire(VSS) $metal5 0 $split_high [dbu $die_width] $vss_collector_high STRIPE
for {set x [dbu 45.0]} {$x + $bridge < [dbu $die_width]} {incr x [dbu 100.0]} {
  odb::dbSBox_create $margin_wire(VSS) $metal5 $x $split_low [expr {$x + $bridge}] $split_high STRIPE
}
odb::dbSBox_create $margin_wire(VDD) $top_metal 0 $vdd_collector_low [dbu $die_width] $vdd_collector_high STRIPE

# Ten VDD and ten VSS pins on TopMetal1 at x = (i + 0.5) W / 10, each pair beside its tap and
# each pin 28 um wide. With five 12 um pairs (top_route_3) the VSS drop under each pin carried
# a fifth of the top's current, 442% of the Metal5 share of the EM limit, and VSS dropped 1.018%.
set supply_pins 10
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $name] $name]
  }
  $bterm setSigType [[$block findNet $name] getSigType]
  $bterm setIoType INOUT
}
for {set i 0} {$i < $supply_pins} {incr i} {
  set tap [on_grid [dbu [microns [expr {($i + 0.5) * $die_width / $supply_pins}]]]]
  set vss_low [expr {$die_top - $pin_depth}]
  set vdd_pin [list [expr {$tap - [dbu 32.0]}] $vdd_collector_high [expr {$tap - [dbu 4.0]}] $die_top]
  set vss_pin [list [expr {$tap + [dbu 4.0]}] $vss_low [expr {$tap + [dbu 32.0]}] $die_top]
  odb::dbSBox_create $margin_wire(VDD) $top_metal {*}$vdd_pin STRIPE
  odb::dbSBox_create $margin_wire(VSS) $top_metal {*}$vss_pin STRIPE
  set cuts [vss_drop supply_drop_$i {*}$vss_pin]
  foreach name {VDD VSS} box [list $vdd_pin $vss_pin] {
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin $top_metal {*}$box
    $bpin setPlacementStatus FIRM
  }
  puts [format "supply tap %d at x = %.2f um, VSS drop of %d cuts" $i [ord::dbu_to_microns $tap] $cuts]
}

check_power_grid -net VDD -floorplanning -error_file $report_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/pdn_VSS.rpt
save_stage pdn
