# Functional ECO on the released top's routed database
#
# The changed end points' cones come from the patched synthesis (flow/eco/cones.py). Their gates
# are added beside the cells that they connect to, every other cell stays locked, the gates
# that no longer drive anything are removed, and only the touched nets are routed again. The
# partitions, the clock tree and the scan chains are not touched: the patch adds no register.

# The frozen route stage's procedures, from its text up to its stage branches, so that the
# ECO routes exactly as the timing ECOs of the released flow did
set route_text [read [open [file dirname [info script]]/route.tcl]]
eval [string range $route_text 0 [string first "\nif \{\$step eq \"global\"\}" $route_text]]
set ::clock_tree_built 1

set eco_start [env_or ECO_START build/ftr_top/final.odb]
set cones_file [env_or ECO_CONES $build_dir/cones.tcl]
set ::eco_stage eco_func
set ::eco_routing 1
set ::drc_report $report_dir/eco_func_drc.rpt
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

read_db $eco_start
load_libraries $corners
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
source $cones_file
set block [ord::get_db_block]
set db [ord::get_db]

# Names as the database keeps them: brackets inside a name are escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the released database"
  }
  return $inst
}

proc eco_net_name {name} {
  return eco_func_net_[regsub -all {[^A-Za-z0-9]+} [string trim $name _\\] _]
}

# Cells that carry state, or that the flow placed for the floorplan, are never swept
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(s?df|dl|s?lgcp|antenna|fill|decap|tie)} [$master getName]]}]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [inst_nets $inst]]
}
set connections [net_connections]
set start_cells [llength [$block getInsts]]
global_connect
routing_adjustments
with_partitions_as_cover global_route -start_incremental

# Nets that the patch reuses, found by their drivers in the released database
set nets [dict create]
set tie_nets [dict create]
foreach entry $eco_reused {
  lassign $entry net driver pin
  if {$driver eq "constant"} {
    if {![dict exists $tie_nets $pin]} {
      set master [expr {$pin eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set output [expr {$pin eq "1" ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_func_tie_$pin]
      set tie_net [odb::dbNet_create $block eco_func_constant_$pin]
      [$tie findITerm $output] connect $tie_net
      dict set tie_nets $pin $tie_net
    }
    dict set nets $net [dict get $tie_nets $pin]
  } elseif {$driver eq "port"} {
    # An input port's own buffer stays its only load
    set port_net [[$block findBTerm $pin] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set port_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    dict set nets $net $port_net
  } else {
    set iterm [[find_inst $driver] findITerm $pin]
    set found [$iterm getNet]
    if {$found eq "NULL"} {
      error "ECO: $driver/$pin drives no net in the released database"
    }
    dict set nets $net $found
  }
}

# New gates and their inner nets
set added {}
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_func_[string trim $name _]]
  lappend added $inst
  foreach {pin net} $pins {
    if {![dict exists $nets $net]} {
      dict set nets $net [odb::dbNet_create $block [eco_net_name $net]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
}

# End points onto their new logic
set released_nets {}
foreach entry $eco_end_points {
  lassign $entry name pin net
  set iterm [[find_inst $name] findITerm $pin]
  lappend released_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
}

# Gates left without a load are removed, with the diodes on their outputs, back along their
# inputs; a net left without any pin goes too
set removed {}
set queue [lsort -unique $released_nets]
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  set driver ""
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} continue
  if {$driver ne "" && [sweepable $driver]} {
    set outputs_free 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $name} {
        set outputs_free 0
      }
    }
    if {!$outputs_free} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend queue [$input getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    set driver ""
  }
  if {$driver eq ""} {
    foreach diode $diodes {
      lappend removed [$diode getName]
      odb::dbInst_destroy $diode
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "ECO: [llength $added] gates added, [llength $removed] cells removed, [llength $eco_end_points] end points moved"
set out [open $report_dir/eco_func_removed.txt w]
puts $out [join [lsort $removed] \n]
close $out

# Each new gate starts at the centre of the placed cells that share its nets, in passes, so
# that gates between new gates follow their neighbours
set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [[$cell getMaster] isBlock]} continue
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    } else {
      lappend waiting $inst
    }
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "ECO: [llength $unplaced] new gates connect to no placed cell"
}
puts "ECO: partition edge diodes [partition_edge_diodes 40.0]"

# Only the new cells move in legalization
pad_cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Electrical and setup repair of the new logic alone. Every net but the new gates' outputs is
# dont_touch, and so is every cell but the new gates and the end points' registers (a buffer
# before a load rewires the load), so buffers go only on the new nets. A net of the released
# design that feeds new gates keeps its driver: the resizer's buffering of such a net moved
# released loads (RSZ-3006 where they were dont_touch). The new gates come at synthesis's sizes, and one of them drives the
# MBIST start to registers beside all four partitions.
set free_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}
set touched {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touched $net
  }
}
set end_cells {}
foreach entry $eco_end_points {
  lappend end_cells [find_inst [lindex $entry 0]]
}
foreach inst [$block getInsts] {
  if {$inst ni $added && $inst ni $end_cells && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touched $inst
  }
}
estimate_parasitics -placement
puts [format "ECO: before repair, setup %.3f ns at slow, %d slew and %d capacitance misses" \
  [sta::worst_slack -max -scene slow] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
repair_design_free $test_controls
repair_timing_free $test_controls -setup -setup_margin 0.15 -repair_tns 100
puts [format "ECO: after repair, setup %.3f ns at slow, hold %.3f ns at fast, %d slew and %d capacitance misses" \
  [sta::worst_slack -max -scene slow] [eco_worst_hold fast] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
foreach object $touched {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && $inst ni $added} {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0

# Routing: only nets whose pins changed lose their wires, with the clock trunks, which the
# incremental global route gives new guides in every new session (as in eco_route). The
# flops whose inputs moved keep their clock and output wires.
proc eco_func_route {connections} {
  set rerouted {}
  dict for {name pins} [net_connections] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
      dict set rerouted [$net getName] 1
    }
  }
  foreach name [dict keys $rerouted] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  file delete $::report_dir/${::eco_stage}_congestion.rpt
  with_partitions_as_cover global_route -end_incremental -allow_congestion \
    -congestion_report_file $::report_dir/${::eco_stage}_congestion.rpt
  set overflow [overflow_count $::report_dir/${::eco_stage}_congestion.rpt]
  if {$overflow > 10} {
    error "incremental global routing in the ECO left $overflow congested gcells"
  }
  puts "ECO: [dict size $rerouted] nets routed again, [guide_detours [dict keys $rerouted] 100.0] with guides over 100 um beyond their pins"
  filler_placement $::fill_cells
  global_connect
  route_detailed
  return [dict keys $rerouted]
}

set rerouted [eco_func_route $connections]
save_stage eco_func_route

# Antennas on the routed nets: a diode beside each load of a net that breaks the rule, unless
# one is within 10 um, then those nets are routed again. The stock repair reroutes globally
# without the congestion allowance and leaves guides that the detailed router refuses
# (DRT-0352).
set diode [$db findMaster sg13g2_antennanp]
for {set round 0} {$round < 3} {incr round} {
  set violating {}
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [check_antennas -net $name] > 0} {
      lappend violating $net
    }
  }
  puts "ECO: antenna round $round, [llength $violating] nets over the rule"
  if {![llength $violating]} break
  set connections [net_connections]
  remove_fillers
  with_partitions_as_cover global_route -start_incremental
  set diodes {}
  foreach net $violating {
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend places [$inst getLocation]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
      lassign [$inst getLocation] x y
      set covered 0
      foreach place $places {
        lassign $place px py
        if {abs($px - $x) + abs($py - $y) <= [ord::microns_to_dbu 10.0]} {
          set covered 1
        }
      }
      if {$covered} continue
      set cell [odb::dbInst_create $block $diode eco_func_diode_[llength $diodes]_$round]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      lappend diodes $cell
      lappend places [list $x $y]
    }
  }
  pad_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $diodes && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -global -left 0 -right 0
  set rerouted [lsort -unique [concat $rerouted [eco_func_route $connections]]]
}
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/eco_func_antennas.rpt]
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $::fill_cells $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_parasitics $build_dir/final.spef
report_top_closure final [list router_markers [drc_count $::drc_report] antenna_nets $antenna_nets \
  eco_gates [llength $added] eco_removed [llength $removed]]
