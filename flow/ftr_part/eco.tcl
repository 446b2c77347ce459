source [file dirname [info script]]/route_common.tcl

# Each pin's net, so that an ECO finds swapped pins and moved loads as well as new cells
proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" || $net eq "" ? "" : [$net getName]}]
  }
  return $nets
}

# The banks' outputs: repair_design leaves a macro's output pin alone, and sign-off's
# extraction reads a bank's long output nets a little heavier than the flow does (64.73 fF
# against the 64 fF limit at an A_DOUT pin in part_route_9). A bank output whose net is over
# the given share of its limit gets a buffer beside the bank, which then drives the net. The
# limit is the banks' Liberty max_capacitance on A_DOUT, in pF.
set bank_output_cap_limit 0.064
proc heavy_bank_outputs {share} {
  set heavy {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      sta::redirect_string_begin
      report_net -digits 5 [$net getName]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: [0-9.]+-?([0-9.]*)} $text -> high] || $high eq ""} {
        regexp {Total capacitance: ([0-9.]+)} $text -> high
      }
      if {$high > $share * $::bank_output_cap_limit} {
        lappend heavy [list [$inst getName] [[$iterm getMTerm] getName] $net $high]
      }
    }
  }
  return $heavy
}

proc buffer_bank_outputs {share} {
  set count 0
  foreach entry [heavy_bank_outputs $share] {
    lassign $entry inst_name pin_name net high
    set pin [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    lassign [$pin getAvgXY] found x y
    # Without names insert_buffer crashes here (makeNewInstName)
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name bank_output_$count -net_name bank_output_net_$count
    puts [format "ECO: %s/%s drives %.1f fF, buffered" $inst_name $pin_name [expr {$high * 1000}]]
    incr count
  }
  return $count
}

# The banks' inputs: sign-off's extraction reads a long net's slew at a bank input about a
# tenth above the flow's (0.5977 ns against the flow's 0.539 ns at bank 3's A_DIN[2], driven
# by a buf_1, after part_eco_3a; the banks' Liberty max_transition is 0.5952 ns). An input
# whose slew is over the given share of that limit gets a stronger driver in place: the
# driver's next drive strength of at least four times its own, or its strongest. The net
# keeps its loads, so no new net goes to the router.
set bank_input_slew_limit 0.5952
proc slow_bank_inputs {share} {
  set slow {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $share * $::bank_input_slew_limit} {
        lappend slow [list [$inst getName] [[$iterm getMTerm] getName] $net $slew]
      }
    }
  }
  return $slow
}

proc stronger_master {master} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family strength]} {
    return ""
  }
  set best ""
  set best_strength 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(.*_)([0-9]+)$} [$candidate getName] -> other other_strength]
          || $other ne $family || $other_strength <= $strength} continue
      # The smallest of at least four times the strength, else the strongest
      set enough [expr {$other_strength >= 4 * $strength}]
      set best_enough [expr {$best_strength >= 4 * $strength}]
      if {$best eq "" || ($enough && (!$best_enough || $other_strength < $best_strength))
          || (!$enough && !$best_enough && $other_strength > $best_strength)} {
        set best $candidate
        set best_strength $other_strength
      }
    }
  }
  return $best
}

proc strengthen_bank_inputs {share} {
  set count 0
  set done {}
  foreach entry [slow_bank_inputs $share] {
    lassign $entry inst_name pin_name net slew
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set stronger [stronger_master [$driver getMaster]]
      if {$stronger eq "" || [$driver getName] in $done} {
        puts [format "ECO: %s/%s at %.4f ns, driver %s (%s) not strengthened" $inst_name \
          $pin_name $slew [$driver getName] [[$driver getMaster] getName]]
        continue
      }
      puts [format "ECO: %s/%s at %.4f ns, driver %s from %s to %s" $inst_name $pin_name \
        $slew [$driver getName] [[$driver getMaster] getName] [$stronger getName]]
      $driver swapMaster $stronger
      lappend done [$driver getName]
      incr count
    }
  }
  return $count
}

# Rerouted nets whose wires leave their pins' bounding box by more than the given distance,
# in um: a global route round a full region shows here (eco_detours.txt)
proc detoured_nets {names reach} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  set detoured {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set box [$net getTermBBox]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set worst 0
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      set out [expr {max([$box xMin] - $x, $x - [$box xMax], [$box yMin] - $y, $y - [$box yMax], 0)}]
      set worst [expr {max($worst, $out)}]
    }
    if {$worst > $limit} {
      lappend detoured [list $name [ord::dbu_to_microns $worst]]
    }
  }
  return $detoured
}

# The ECO's routing: the changed nets lose their wires and get new guides from the global
# router, the detailed router routes them around the wires that stay, and the antenna rounds
# follow, as in the first pass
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

  # The global router routes only the nets without wires, and counts the others' wires as
  # used. Around the banks' write data it finds gcells over capacity that the first detailed
  # route had routed through, and its rip-up and reroute then sends nets round them: in clean
  # run 18's first round it left 51 such gcells and sent 7 of the 40 rerouted nets 89 to 326 um
  # outside their pins' box, and setup went from -0.130 to -1.521 ns after the detailed route
  # (part_eco_6k kept the earlier guides of the 27 nets whose pins they still covered; the
  # other two detoured nets read -0.831 ns). The changed nets are therefore routed without the
  # layers' reserve and without rip-up: each takes its pattern route across the congested
  # gcells, the congestion is reported, and the detailed router's markers and the detours after
  # it decide the stage. On the same round (part_eco_6d) that left 82 congested gcells, no
  # marker after the detailed route and no detour, and -0.167 ns. The incremental router's end
  # is not used for these nets: it sent a rerouted input of bank 3 (net9210) 338 um outside its
  # pins' box in every ECO trial that used it (part_eco_4a, 4c, 4e, 4f).
  global_connect
  set_global_routing_layer_adjustment Metal2 0.0
  set_global_routing_layer_adjustment Metal4 0.0
  file delete $::report_dir/eco_congestion.rpt
  global_route -congestion_iterations 0 -allow_congestion -verbose \
    -congestion_report_file $::report_dir/eco_congestion.rpt
  set ::eco_overflow [overflow_count $::report_dir/eco_congestion.rpt]
  puts "ECO: global routing of the rerouted nets without rip-up left $::eco_overflow congested gcells"
  # The detailed router stops on guides flagged as congested (DRT-0352). Clean run 15's ECO
  # routed its nets with 37 congested gcells, at most two tracks over, and the detailed router
  # cleared every marker; the antenna round's global route of two nets with diodes then gave
  # guides that stopped the next detailed route. Flagged guides are written again unflagged
  # before each detailed route of the ECO and the antenna rounds (unflag_congested_guides),
  # and the detailed router's markers decide the stage.
  puts "ECO: [unflag_congested_guides] congested guides handed to the detailed router"
  filler_placement $::fill_cells
  global_connect
  route_detailed
  route_antennas 2
  global_connect
  set out [open $::report_dir/eco_detours.txt w]
  set ::detour_count 0
  foreach entry [detoured_nets [dict keys $rerouted] 50] {
    incr ::detour_count
    puts $out [format "%s %.1f um outside its pins' box" {*}$entry]
    puts [format "ECO: %s rerouted %.1f um outside its pins' box" {*}$entry]
  }
  close $out
}

# Timing ECO on the routed database with its extracted parasitics: electrical, setup and hold
# repair, the new and resized cells legalized around the rest, then detailed routing again.
# ECO_FROM and ECO_TO name the stages, so that a second round can start from the first: in
# clean run 9 the one round's routing detoured a net by 182 um and left -1.091 ns.
set eco_from [env_or ECO_FROM route]
set eco_to [env_or ECO_TO eco]
load_stage $eco_from
pad_cells
set ::drc_report $report_dir/${eco_to}_drc.rpt
set ::eco_routing 1
set_propagated_clock [all_clocks]
# The routed stage's own extraction: extracting in this session would reorder the wires in
# memory, which the detailed router then reads back as diagonals (DRT-1010) and as shorts
# (over 349,000 markers in a partition ECO)
read_parasitics $build_dir/$eco_from.spef
report_closure ${eco_to}_before

# The ECO is for timing and markers: a route that meets setup and hold at both corners and
# the electrical limits with no marker stays as it is. Setup keeps a small margin, since the
# ECO's own routing moves some wires (eco_met_margin). The repair aims higher
# (eco_setup_margin): its estimate of the nets it changes read 0.10 to 0.28 ns better than
# their routes did (part_eco_6d: +0.109 ns repaired and -0.167 ns routed in the first round,
# +0.105 and +0.001 ns in the second, and -0.003 ns at sign-off).
set eco_met_margin 0.1
set eco_setup_margin 0.2
set bank_output_share 0.9
set bank_input_share 0.8
set met [expr {[sta::worst_slack -max -scene slow] >= $eco_met_margin && [sta::worst_slack -min -scene slow] >= 0
  && [sta::worst_slack -max -scene fast] >= 0 && [sta::worst_slack -min -scene fast] >= 0
  && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
  && [llength [heavy_bank_outputs $bank_output_share]] == 0
  && [llength [slow_bank_inputs $bank_input_share]] == 0
  && [drc_count $report_dir/${eco_from}_drc.rpt] == 0}]
set block [ord::get_db_block]
if {$met} {
  # The database in memory has lost the router's patches to extraction, so the routed
  # database itself is kept
  puts "ECO: the route meets timing and the electrical limits with no marker"
  file copy -force $report_dir/${eco_from}_drc.rpt $::drc_report
  file copy -force $build_dir/$eco_from.spef $build_dir/$eco_to.spef
  file copy -force $build_dir/$eco_from.odb $build_dir/$eco_to.odb
  # The copy keeps the routed database's time to the second, which make reads as older
  file mtime $build_dir/$eco_to.odb [clock seconds]
  file copy -force $report_dir/${eco_to}_before.rpt $report_dir/$eco_to.rpt
  exit
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [inst_nets $inst]]
}
set connections [net_connections]

# The repair's changes are routed incrementally: only the nets of new, resized, swapped or
# moved cells and the nets whose pins changed lose their wires and get new guides, and the
# detailed router keeps every other wire. Earlier ECOs removed every wire and
# routed the whole level again: an untouched net of the partition came back 300 um longer,
# and the top's clock wires moved (0.8 ns of slew at an SRAM clock pin in top_route_2).
global_connect
routing_adjustments
read_parasitics $build_dir/$eco_from.spef

# The resizer reports every net that it changes to the global router, which must have been
# started: without the start, clean run 9's ECO stopped at its first resize and at its first
# buffer in segmentation faults in GlobalRouter::addDirtyNet and getPinGridPositions. The
# incremental routing that ends it is not used, since eco_route routes the changed nets
# afresh.
global_route -start_incremental
set buffering [expr {[load_global_routes] ? {} : {-skip_buffering}}]
puts [format "ECO: repair from setup %.3f ns at slow, hold %.3f ns at fast" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
# Electrical and hold repair only where they are missed, so that the routed level changes
# no more than its misses need
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  repair_design_free $test_controls
}
buffer_bank_outputs $bank_output_share
# No buffer removal: the resizer judges a removal by slews along route trees built from the
# guides, and where a net's guides miss a pin (EST-0026) the tree cannot be built and the
# resizer crashed (signal 11 in Resizer::stitchTrees under UnbufferMove, clean run 18's second
# round, twice; runs/eco_routes_1.rst). Removing a buffer in a routed level also reroutes both
# of its nets.
repair_timing_free $test_controls -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -skip_buffer_removal {*}$buffering
if {[sta::worst_slack -min -scene slow] < 0 || [sta::worst_slack -min -scene fast] < 0} {
  repair_timing_free $test_controls -hold -hold_margin 0.05
}
strengthen_bank_inputs $bank_input_share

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
global_route -end_incremental

# Padding was for legalization only: the routed cells' own check doesn't take it
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
      && $inst ni $changed} {
    lappend changed $inst
  }
}

# A cell that kept its master and place and only changed a net (a bank whose output now
# drives a buffer) loses only the wires of the nets whose pins changed, which eco_route finds
# by the connections. Taking all its nets rerouted every pin net of each buffered bank: 231
# nets for 12 changed cells in ECO trial part_eco_4a, against 28 for 10 with this rule.
set moved {}
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set changed $moved

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
eco_route $changed $connections
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
save_stage $eco_to

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_to.spef
read_parasitics $build_dir/$eco_to.spef
report_closure $eco_to [list router_markers [drc_count $drc_report] antenna_nets $antenna_nets \
  eco_cells [llength $changed] eco_unguided_nets $::eco_unguided_nets \
  eco_overflow_gcells $::eco_overflow detoured_nets $::detour_count \
  bank_inputs_over_share [llength [slow_bank_inputs $bank_input_share]] \
  bank_outputs_over_share [llength [heavy_bank_outputs $bank_output_share]]]
