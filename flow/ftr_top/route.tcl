source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set step [env_or ROUTE_STEP global]
set drc_report $report_dir/route_drc.rpt

# The global router closes a layer of a hardened block wherever the block's obstructions on
# the layers below and above it overlap. A partition's abstract covers Metal4 whole and
# carries the grid's straps on TopMetal1, so Metal5 would count as closed under every strap,
# 25 um apart, and no wire could cross a partition. The partitions therefore count as cover
# cells, whose obstructions the router takes one by one, while a global routing command runs.
proc with_partitions_as_cover {args} {
  set master [[ord::get_db] findMaster $::part_master]
  $master setType COVER
  set failed [catch {uplevel 1 $args} message options]
  $master setType BLOCK
  return -options $options $message
}

# In an ECO the router goes over the wires that stay, and some of them need routing again
# (eco_detailed_route)
proc route_detailed {} {
  if {[info exists ::eco_routing]} {
    eco_detailed_route -output_drc $::drc_report -verbose 1
  } else {
    detailed_route -output_drc $::drc_report -verbose 1
  }
}

proc slow_clock_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {1e9 * [dict get $means slow]}]
}

proc root_delay_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_trunk_root_buffer_delay_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc routing_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set_global_routing_layer_adjustment TopMetal1 0.15
}

# Each pin's net, so that an ECO finds swapped pins and moved loads as well as new cells
proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" || $net eq "" ? "" : [$net getName]}]
  }
  return $nets
}

# The ECO's routing: the changed nets lose their wires and get new guides by the incremental
# global route, the detailed router routes them around the wires that stay, and the antenna
# rounds follow, as in the first pass
proc eco_route {changed connections} {
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} continue
      dict set rerouted [$net getName] 1
    }
  }
  dict for {name pins} [net_connections] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  puts "ECO: [llength $changed] new, resized or moved cells on [dict size $rerouted] nets"
  set out [open $::report_dir/eco_nets.txt w]
  puts $out [join [lsort [dict keys $rerouted]] \n]
  close $out
  foreach name [dict keys $rerouted] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  file delete $::report_dir/eco_congestion.rpt
  with_partitions_as_cover global_route -end_incremental -allow_congestion \
    -congestion_report_file $::report_dir/eco_congestion.rpt
  set overflow [overflow_count $::report_dir/eco_congestion.rpt]
  if {$overflow > 10} {
    error "incremental global routing in the ECO left $overflow congested gcells"
  }
  filler_placement $::fill_cells
  global_connect
  route_detailed
  route_antennas 2
  global_connect
}

# Antenna repair, then detailed routing again, until check_antennas is clean
proc route_antennas {rounds} {
  for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    remove_fillers
    with_partitions_as_cover repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement $::fill_cells
    global_connect
    route_detailed
  }
}

if {$step eq "global"} {
  load_stage cts
  set_routing_layers -signal $signal_layers -clock $clock_layers
  pad_cells
  set_propagated_clock [all_clocks]
  set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf*}

  # The partitions' abstracts carry no antenna areas, so a wire across their edge can break
  # the rule in the GDS while check_antennas passes. A diode goes beside each partition input
  # pin, in the channel that it faces, and beside each cell that a partition output drives.
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach part [part_instances] {
    set box [$part getBBox]
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set places {}
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        if {[$pin xCenter] - [$box xMin] > [$box xMax] - [$pin xCenter]} {
          lappend places [list [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}] [$pin yCenter]]
        } else {
          lappend places [list [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}] [$pin yCenter]]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          lappend places [[$load getInst] getLocation]
        }
      }
      foreach place $places {
        set cell [odb::dbInst_create $block $diode part_diode_$diodes]
        $cell setLocation {*}$place
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr diodes
      }
    }
  }
  puts "partition edge diodes: $diodes"
  detailed_placement
  global_connect

  # Metal2 carries most pin access, so it is kept thin for the detailed router; Metal3 is
  # the west edge's pin layer and keeps half
  routing_adjustments
  pin_access
  file delete $report_dir/grt_congestion.rpt
  with_partitions_as_cover global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $report_dir/grt_congestion.rpt
  set overflow [overflow_count $report_dir/grt_congestion.rpt]
  estimate_parasitics -global_routing
  report_top_closure grt_initial [list overflow_gcells $overflow]
  if {$overflow} {
    write_db $build_dir/grt_failed.odb
    error "global routing left $overflow congested gcells (see $report_dir/grt_congestion.rpt)"
  }

  # Repair with routed wire lengths; moved cells are routed again. Setup keeps a margin for
  # detailed routing: top_route_4 repaired to +0.010 ns here and read -0.633 ns extracted
  repair_design_free $test_controls
  repair_timing_free $test_controls -setup_margin 0.2 -hold_margin 0.05 -repair_tns 100
  with_partitions_as_cover global_route -start_incremental
  detailed_placement
  file delete $report_dir/grt_congestion.rpt
  with_partitions_as_cover global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/grt_congestion.rpt
  set overflow [overflow_count $report_dir/grt_congestion.rpt]

  # The incremental route leaves the odd congested gcell beside the mask SRAM (1 of 22 tracks
  # over), which a full route with its congestion iterations clears
  if {$overflow} {
    file delete $report_dir/grt_congestion.rpt
    with_partitions_as_cover global_route -congestion_iterations 50 -allow_congestion -verbose \
      -congestion_report_file $report_dir/grt_congestion.rpt
    set overflow [overflow_count $report_dir/grt_congestion.rpt]
  }
  # A few gcells one track over at the mask SRAM's north edge are left to the detailed router
  set max_overflow 10
  if {$overflow > $max_overflow} {
    write_db $build_dir/grt_failed.odb
    error "global routing after repair left $overflow congested gcells (see $report_dir/grt_congestion.rpt)"
  }

  with_partitions_as_cover repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  check_placement -verbose
  set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.rpt]
  estimate_parasitics -global_routing
  report_top_closure grt [list overflow_gcells $overflow antenna_nets $antenna_nets]
  save_stage grt
} elseif {$step eq "eco"} {
  # Timing ECO on the routed database with its extracted parasitics: electrical, setup and hold
  # repair, the new and resized cells legalized around the rest, then detailed routing again
  load_stage route
  set_routing_layers -signal $signal_layers -clock $clock_layers
  pad_cells
  set ::drc_report $report_dir/eco_drc.rpt
  set ::eco_routing 1
  set_propagated_clock [all_clocks]
  # The routed stage's own extraction: extracting in this session would reorder the wires in
  # memory, which the detailed router then reads back as diagonals (DRT-1010) and as shorts
  # (over 349,000 markers in a partition ECO)
  read_parasitics $build_dir/route.spef
  report_top_closure eco_before

  # Root chain: the extracted tree is slower than the placement estimate that the clock stage
  # balanced, so the root's delay cells, common to every branch, are made faster until the
  # top's registers come back to the target at the slow corner
  set insertion 5.1
  set speeds {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set rebalanced 0
  set mean [slow_clock_mean]
  foreach inst [lsort -command compare_names [root_delay_cells]] {
    set step [lsearch $speeds [[$inst getMaster] getName]]
    while {$mean - $insertion > 0.05 && $step >= 0 && $step + 1 < [llength $speeds]} {
      set previous [$inst getMaster]
      incr step
      $inst swapMaster [[ord::get_db] findMaster [lindex $speeds $step]]
      set trial [slow_clock_mean]
      if {$trial < $insertion - 0.05} {
        $inst swapMaster $previous
        break
      }
      set mean $trial
      incr rebalanced
    }
  }
  puts [format "ECO: %d root delay cells made faster, top registers at %.3f ns" $rebalanced $mean]

  # The ECO is for timing and markers: a route that meets setup and hold at both corners with
  # no marker stays as it is. Setup keeps a small margin for the difference between this
  # extraction and sign-off's, which read the same rules but not the same wires.
  set eco_setup_margin 0.1
  set met [expr {[sta::worst_slack -max -scene slow] >= $eco_setup_margin && [sta::worst_slack -min -scene slow] >= 0
    && [sta::worst_slack -max -scene fast] >= 0 && [sta::worst_slack -min -scene fast] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [drc_count $report_dir/route_drc.rpt] == 0 && $rebalanced == 0}]
  set block [ord::get_db_block]
  if {$met} {
    # The database in memory has lost the router's patches to extraction, so the routed
    # database itself is kept
    puts "ECO: the route meets timing and the electrical limits with no marker"
    file copy -force $report_dir/route_drc.rpt $::drc_report
    file copy -force $build_dir/route.odb $build_dir/eco.odb
    file copy -force $report_dir/eco_before.rpt $report_dir/eco.rpt
    exit
  }
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [inst_nets $inst]]
  }
  set connections [net_connections]

  # The repair's changes are routed incrementally: the global router starts from the routed
  # level, only the nets of new, resized, swapped or moved cells lose their wires and get new
  # guides, and the detailed router keeps every other wire. Earlier ECOs removed every wire and
  # routed the whole level again: an untouched net of the partition came back 300 um longer,
  # and the top's clock wires moved (0.8 ns of slew at an SRAM clock pin in top_route_2).
  global_connect
  routing_adjustments
  with_partitions_as_cover global_route -start_incremental
  read_parasitics $build_dir/route.spef
  puts [format "ECO: repair from setup %.3f ns at slow, hold %.3f ns at fast" \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
  # Electrical and hold repair only where they are missed, so that the routed level changes
  # no more than its misses need
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design_free $test_controls
  }
  repair_timing_free $test_controls -setup -setup_margin $eco_setup_margin -repair_tns 100
  if {[sta::worst_slack -min -scene slow] < 0 || [sta::worst_slack -min -scene fast] < 0} {
    repair_timing_free $test_controls -hold -hold_margin 0.05
  }

  # Unchanged cells stay where they are while the new and resized ones are legalized
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $before $name] 2] eq [inst_nets $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Padding was for legalization only: the routed cells' own check doesn't take it
  set_placement_padding -global -left 0 -right 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
        && $inst ni $changed} {
      lappend changed $inst
    }
  }

  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  eco_route $changed $connections
  check_placement -verbose
  set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
  save_stage eco

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_parasitics $build_dir/eco.spef
  report_top_closure eco [list router_markers [drc_count $drc_report] antenna_nets $antenna_nets \
    eco_cells [llength $changed]]
} else {
  load_stage grt
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_propagated_clock [all_clocks]

  # Fill cells without decap before routing, so that the router sees their rails
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  global_connect

  route_detailed
  route_antennas 2
  global_connect
  check_placement -verbose
  set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
  save_stage route

  # Extraction drops the router's patches, so it comes after the database is written
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/route.spef
  read_parasitics $build_dir/route.spef
  report_top_closure route [list router_markers [drc_count $drc_report] antenna_nets $antenna_nets]
}
