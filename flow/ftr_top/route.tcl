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

# Wire capacitance of the routing layers from the top's own extraction. The platform's values
# come from a correlation on small blocks and give Metal5, which carries half of the top's
# signal wire, 0.086 fF/um, while a fit of the extracted wire capacitance of the 18,745 routed
# signal nets of a trial top against their routed length on each layer gives 0.164 (runs/
# wire_rc_1.rst). Long nets there read 1.4 to 1.5 times their global-route estimate after
# extraction, and the route lost up to 1.1 ns of setup that global routing had shown met.
# Metal2 keeps the platform's higher value. Capacitance in pF/um at the typical corner, scaled
# for each corner as corner_wire_rc scales it. set_layer_rc sets a resistance that it isn't
# given to zero, so the platform's (kOhm/um) are repeated, and TopMetal1's is the technology
# LEF's 0.021 Ohm per square at 1.64 um.
proc routed_layer_rc {} {
  set wires {
    Metal2    {2.53519e-3 1.69e-4}
    Metal3    {1.54329e-3 1.83e-4}
    Metal4    {6.31424e-4 2.02e-4}
    Metal5    {6.84051e-4 1.64e-4}
    TopMetal1 {1.28e-5    1.43e-4}
  }
  set scales {slow 1.12 typ 1.0 fast 0.88}
  foreach corner $::corners {
    dict for {layer values} $wires {
      lassign $values resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * [dict get $scales $corner]}] -corner $corner
    }
  }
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

# Diodes at the partitions' edges: beside each partition input pin, in the channel that it
# faces, and beside each cell that a partition output drives, unless one of the net's diodes
# is already within near_um. Run again after each repair, whose buffers become new loads: in
# top_route_6 a repair buffer 28 um from its net's diode read an antenna ratio of 226 under
# the stricter deck.
proc partition_edge_diodes {{near_um 10.0}} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set near [ord::microns_to_dbu $near_um]
  set added 0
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
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]
              || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
          lappend places [[$load getInst] getLocation]
        }
      }
      set diodes {}
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes [[$other getInst] getLocation]
        }
      }
      foreach place $places {
        lassign $place x y
        set covered 0
        foreach location $diodes {
          lassign $location dx dy
          if {abs($dx - $x) + abs($dy - $y) <= $near} {
            set covered 1
            break
          }
        }
        if {$covered} continue
        while {[$block findInst part_diode_$::part_diode_count] ne "NULL"} {
          incr ::part_diode_count
        }
        set name part_diode_$::part_diode_count
        set cell [odb::dbInst_create $block $diode $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        lappend diodes $place
        incr added
      }
    }
  }
  return $added
}
set ::part_diode_count 0

# The ECO's routing: the changed nets lose their wires and get new guides by the incremental
# global route, the detailed router routes them around the wires that stay, and the antenna
# rounds follow, as in the first pass
# Hold slack at a pin with the test controls free: a scan input is timed in every mode at
# sign-off
proc pin_hold {pin} {
  with_controls_free $::test_controls {
    set slack [get_property $pin slack_min]
  }
  return $slack
}

# Endpoints under a hold margin at the fast corner, with their setup slack at the slow corner,
# the test controls free
proc report_hold_endpoints {margin} {
  with_controls_free $::test_controls {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    foreach {name slack} $ends {
      puts [format "ECO: hold %.3f ns, setup %.3f ns at %s" $slack \
        [get_property [get_pins $name] slack_max] $name]
    }
  }
  puts "ECO: [expr {[llength $ends] / 2}] endpoints under $margin ns of hold"
}

# Worst hold slack at a corner with the test controls free
proc eco_worst_hold {scene} {
  with_controls_free $::test_controls {
    set slack [sta::worst_slack -min -scene $scene]
  }
  return $slack
}

# Useful skew for the endpoints that the repair leaves short of setup: a delay cell in front of
# the register's clock pin, where the hold at its data input and the paths that it launches have
# ample room (top_route_6: u_xbar.xi_data0[44] at -0.063 ns, with +0.50 ns of hold and 5.13 ns
# on the paths from it). The later clock costs hold at the scan input too, where top_route_6
# kept only +0.018 ns at fast. The scan input's path is short and has the whole period, so it
# takes a delay cell of its own until its hold is back above the floor.
proc skew_setup_endpoints {margin hold_floor} {
  set delays {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  set scan_delays {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set skewed 0
  # A skewed register's clock stays within the tree's own spread: no later than the latest
  # register that the tree gives at the slow corner. Without that bound top_route_8's second
  # round clocked a crossbar register at 5.831 ns against the rest's 4.891 to 5.5, and the
  # flat skew over both levels' registers read 1.182 ns against the specification's 0.8.
  lassign [::clock_arrival::measure clk] name pins means
  set latest 0.0
  dict for {pin corners} $pins {
    set latest [expr {max($latest, 1e9 * [dict get $corners slow])}]
  }
  # Endpoint names first: a path end does not survive a change of the netlist
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -slack_max $margin] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  foreach endpoint $endpoints {
    if {![regexp {^(.*)/D$} $endpoint -> register]} continue
    set cell [get_cells $register]
    set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set scan_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCD"]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set output_pin [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
    set slack [get_property $data_pin slack_max]
    set hold [pin_hold $data_pin]
    set launched [get_property $output_pin slack_max]
    # The delay cell's own steps below keep the hold floor; this only passes over registers with
    # too little hold to gain anything (0.25 ns here left u_phase_out.fill[4]_reg, at -0.011 ns
    # with +0.315 ns of hold, without skew in a replay of the second round on clean run 3's route)
    if {$slack >= $margin || $hold < $hold_floor + 0.1 || $launched < 1.0 || $margin - $slack > 0.3} {
      puts [format "ECO: no skew for %s (setup %.3f, hold %.3f, launched paths %.3f ns)" \
        $register $slack $hold $launched]
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set name skew_$skewed
    insert_buffer -buffer_cell [lindex $delays 0] -net [get_nets -of_objects $clock_pin] \
      -load_pins $clock_pin -location $location -buffer_name $name -net_name ${name}_net
    set clock_net [[$inst findITerm CLK] getNet]
    $clock_net setSigType CLOCK
    set delay_cell [[$clock_net getFirstOutput] getInst]
    if {[clock_arrival [get_full_name $clock_pin] slow] > $latest} {
      puts [format "ECO: no skew for %s, its clock would arrive after the tree's latest register at %.3f ns" \
        $register $latest]
      remove_buffers [$delay_cell getName]
      continue
    }
    set kept [$delay_cell getMaster]
    foreach master $delays {
      $delay_cell swapMaster [[ord::get_db] findMaster $master]
      if {[pin_hold $data_pin] < $hold_floor || [clock_arrival [get_full_name $clock_pin] slow] > $latest} {
        $delay_cell swapMaster $kept
        break
      }
      set kept [$delay_cell getMaster]
      if {[get_property $data_pin slack_max] >= $margin} break
    }
    if {[pin_hold $data_pin] < $hold_floor} {
      puts [format "ECO: no skew for %s, even the fastest delay cell leaves hold at %.3f ns" \
        $register [pin_hold $data_pin]]
      remove_buffers [$delay_cell getName]
      continue
    }
    set note ""
    if {$scan_pin ne "" && [pin_hold $scan_pin] < $hold_floor} {
      set scan_hold [pin_hold $scan_pin]
      insert_buffer -buffer_cell [lindex $scan_delays 0] -net [get_nets -of_objects $scan_pin] \
        -load_pins $scan_pin -location $location -buffer_name ${name}_scan -net_name ${name}_scan_net
      set scan_cell [[[$inst findITerm SCD] getNet] getFirstOutput]
      set scan_cell [$scan_cell getInst]
      foreach master $scan_delays {
        $scan_cell swapMaster [[ord::get_db] findMaster $master]
        if {[pin_hold $scan_pin] >= $hold_floor} break
      }
      set note [format ", scan input hold %.3f to %.3f ns through %s" $scan_hold [pin_hold $scan_pin] \
        [[$scan_cell getMaster] getName]]
    }
    puts [format "ECO: %s clocked later through %s, setup %.3f to %.3f ns, hold %.3f to %.3f ns%s" $register \
      [[$delay_cell getMaster] getName] $slack [get_property $data_pin slack_max] $hold [pin_hold $data_pin] $note]
    incr skewed
  }
  return $skewed
}

# Capacitance limits of the standard cells' output pins at the slow corner, from their Liberty
proc liberty_capacitance_limits {} {
  set limits [dict create]
  set in [open $::platform_dir/lib/sg13g2_stdcell_$::std_corner(slow).lib]
  set cell ""
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
    if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $in
  if {![dict size $limits]} {
    error "no capacitance limit read from the standard cells' Liberty"
  }
  return $limits
}

# Drivers over a fraction of their cell's capacitance limit, or over the slew limit, take the next
# drive strength of their cell. The limit is the Liberty's (300 fF for a size 1, 600 fF for a size
# 2, and so on), which is what sign-off judges. A routed net changes by up to 90 fF when an ECO
# round routes it again (0.224 to 0.308 pF on a weight-store bus register between the two rounds
# replayed on clean run 3's route). Both rounds upsize from 80% of the limit: the first did from
# 60% until release 1.1, which resized about 195 drivers and routed their nets again; the rounds
# now route again only the nets of changed cells, and the last judges 90%.
proc overloaded_drivers {fraction} {
  if {![info exists ::capacitance_limits]} {
    set ::capacitance_limits [liberty_capacitance_limits]
  }
  set drivers {}
  # The smallest limit of any output pin is 300 fF: the design's limit goes below the fraction
  # of it for the report, and back to the ECO's own after it
  set_max_capacitance [expr {$fraction * 0.3}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set_max_capacitance $::eco_capacitance_limit [current_design]
  foreach {line pin load} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq ""} continue
    set cell [get_cells -of_objects $pin_object]
    set key [get_property $cell ref_name]/[get_property $pin_object lib_pin_name]
    if {![dict exists $::capacitance_limits $key]} continue
    if {$load > $fraction * [dict get $::capacitance_limits $key]} {
      dict set drivers [get_full_name $cell] $cell
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq ""} continue
    set net [get_nets -quiet -of_objects $pin_object]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  return $drivers
}

proc upsize_overloaded_drivers {fraction} {
  # The database's names keep the escapes of the netlist (g_bank\[0\]), which the timer's
  # full names drop, so each cell is found through the timer: by name, clean run 3's second
  # round found none of the weight store's bus registers and left them at up to 774 fF
  set resized 0
  dict for {name cell} [overloaded_drivers $fraction] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> base size]} continue
    foreach bigger {2 4 8 16} {
      if {$bigger <= $size} continue
      set larger [[ord::get_db] findMaster ${base}_$bigger]
      if {$larger ne "NULL" && $larger ne ""} {
        if {![$inst swapMaster $larger]} {
          error "ECO: $name could not take ${base}_$bigger in place of $master"
        }
        incr resized
        puts "ECO: $name from $master to ${base}_$bigger"
        break
      }
    }
  }
  return $resized
}

# Rerouted nets whose guides reach more than margin_um beyond the box of their pins, listed
# worst first in the ECO's report folder. A detour of the incremental global route shows here
# before detailed routing fixes it into the wires.
proc guide_detours {names margin_um} {
  set margin [ord::microns_to_dbu $margin_um]
  set detours {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || $net eq ""} continue
    set pins [$net getTermBBox]
    set reach 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set reach [expr {max($reach, [$pins xMin] - [$box xMin], [$box xMax] - [$pins xMax],
        [$pins yMin] - [$box yMin], [$box yMax] - [$pins yMax])}]
    }
    if {$reach > $margin} {
      lappend detours [list $name [ord::dbu_to_microns $reach]]
    }
  }
  set detours [lsort -real -decreasing -index 1 $detours]
  set out [open $::report_dir/${::eco_stage}_detours.txt w]
  foreach detour $detours {
    puts $out [format "%-60s %8.1f um" {*}$detour]
  }
  close $out
  return [llength $detours]
}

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
  # The clock trunks (nets with a non-default rule) are routed again in every round: the first
  # round's global route writes new guides for every net, their old wires no longer lie in
  # them, and the detailed router lost their connections there (DRT-0206, top_route_6's second
  # round)
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
      dict set rerouted [$net getName] 1
    }
  }
  puts "ECO: [llength $changed] new, resized or moved cells on [dict size $rerouted] nets"
  set out [open $::report_dir/${::eco_stage}_nets.txt w]
  puts $out [join [lsort [dict keys $rerouted]] \n]
  close $out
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
  puts "ECO: [guide_detours [dict keys $rerouted] 100.0] rerouted nets with guides over 100 um beyond their pins"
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
  routed_layer_rc
  set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf*}

  # The partitions' abstracts carry no antenna areas, so a wire across their edge can break
  # the rule in the GDS while check_antennas passes. A diode goes beside each partition input
  # pin, in the channel that it faces, and beside each cell that a partition output drives.
  puts "partition edge diodes: [partition_edge_diodes]"
  puts "SRAM input diodes: [macro_input_diodes $sram_masters $sram_halo_pins]"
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

  # Repair with routed wire lengths; changed and moved cells are routed again. Setup keeps a
  # margin for detailed routing: top_route_4 repaired to +0.010 ns here and read -0.633 ns
  # extracted. The router starts before the repair, so that it takes every net that the repair
  # changes (in the partition, started after it, a repair that read +0.166 ns came back as
  # -0.649 ns).
  with_partitions_as_cover global_route -start_incremental
  repair_design_free $test_controls
  repair_timing_free $test_controls -setup_margin 0.2 -hold_margin 0.05 -repair_tns 100
  set removed [remove_buffer_chains 4]
  puts "buffer chains: $removed buffers removed"
  if {$removed} {
    repair_timing_free $test_controls -setup_margin 0.2 -hold_margin 0.05 -repair_tns 100 -skip_buffering
    puts "buffer chains after the second repair: [remove_buffer_chains 4] buffers removed"
  }
  puts "partition edge diodes after repair: [partition_edge_diodes]"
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
  # repair, the new and resized cells legalized around the rest, then detailed routing again.
  # ECO_FROM and ECO_TO name the stages, so that a second round can start from the first
  # (top_route_6's first round left one endpoint at -0.060 ns and two drivers at 310 fF).
  set eco_from [env_or ECO_FROM route]
  set eco_to [env_or ECO_TO eco]
  load_stage $eco_from
  set_routing_layers -signal $signal_layers -clock $clock_layers
  pad_cells
  set from_drc_report $report_dir/${eco_from}_drc.rpt
  set ::drc_report $report_dir/${eco_to}_drc.rpt
  set ::eco_stage $eco_to
  set ::eco_routing 1
  set_propagated_clock [all_clocks]
  routed_layer_rc
  # The routed stage's own extraction: extracting in this session would reorder the wires in
  # memory, which the detailed router then reads back as diagonals (DRT-1010) and as shorts
  # (over 349,000 markers in a partition ECO)
  read_parasitics $build_dir/$eco_from.spef
  report_top_closure ${eco_to}_before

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
  # Hold is judged with the test controls free, since sign-off times the scan inputs in every
  # mode, and keeps a target above zero for the same reason. Capacitance keeps a tenth of
  # its limit: top_route_6 signed off with a driver at 295.9 fF against 300, and top_route_8
  # with place10315 at 305.9 fF that this extraction had read under the 285 fF kept then (the
  # two extractions read the same rules, not the same wires, about 7% apart on that net).
  #
  # The second round, the last, repairs setup to 0.15 ns: replayed on clean run 3's route, its
  # repair read +0.129 ns on the resizer's estimates of the rerouted nets and -0.012 ns extracted
  # on the path from phase_ready into u_phase_out.fill[4]_reg.
  set eco_setup_margin [expr {[env_or ECO_SIZING 0] == 1 ? 0.15 : 0.1}]
  set eco_hold_target 0.05
  #
  # The capacitance limit is each driver's Liberty limit, as at sign-off, less a tenth: a
  # design-wide limit of 270 fF, as before, also stood at the strong repeaters (a size 2 has
  # 600 fF) and at the partitions' output pins, which the partition's view gives no limit and
  # sign-off, reading the layout flat, does not judge (the driver inside the partition is
  # judged); in development run top_route_16 the first round then buffered 206 such nets
  # with buffers sized on no wire, and one buf_1 drove 0.41 pF and took setup to -1.24 ns.
  set ::eco_capacitance_limit 1000.0
  set_max_capacitance $::eco_capacitance_limit [current_design]
  set overloaded [dict size [overloaded_drivers 0.9]]
  puts "ECO: $overloaded drivers over 90% of their capacitance limit or with a slew miss"
  set met [expr {[sta::worst_slack -max -scene slow] >= $eco_setup_margin && [eco_worst_hold slow] >= $eco_hold_target
    && [sta::worst_slack -max -scene fast] >= 0 && [eco_worst_hold fast] >= $eco_hold_target
    && $overloaded == 0 && [drc_count $from_drc_report] == 0 && $rebalanced == 0}]
  set block [ord::get_db_block]
  if {$met} {
    # The database in memory has lost the router's patches to extraction, so the routed
    # database itself is kept
    puts "ECO: the route meets timing and the electrical limits with no marker"
    file copy -force $from_drc_report $::drc_report
    file copy -force $build_dir/$eco_from.odb $build_dir/$eco_to.odb
    file copy -force $build_dir/$eco_from.spef $build_dir/$eco_to.spef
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

  # The repair's changes are routed incrementally: the global router starts from the routed
  # level, only the nets of new, resized, swapped or moved cells lose their wires and get new
  # guides, and the detailed router keeps every other wire. Earlier ECOs removed every wire and
  # routed the whole level again: an untouched net of the partition came back 300 um longer,
  # and the top's clock wires moved (0.8 ns of slew at an SRAM clock pin in top_route_2).
  #
  # With ECO_SIZING = 1 the round repairs setup by resizing and pin swaps alone. The global
  # router's start in a new session routes the whole top again and its end writes every net's
  # guides, so the clock trunks are routed again in each round (eco_route).
  set ::eco_sizing [expr {[env_or ECO_SIZING 0] == 1}]
  global_connect
  routing_adjustments
  with_partitions_as_cover global_route -start_incremental
  set buffering [expr {[with_partitions_as_cover load_global_routes] ? {} : {-skip_buffering}}]
  read_parasitics $build_dir/$eco_from.spef
  puts [format "ECO: repair from setup %.3f ns at slow, hold %.3f ns at fast" \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
  # Useful skew first, on the extracted timing: after a repair the resizer's own estimates of the
  # changed nets read 0.17 ns better than their routes did (top_route_6's second round)
  skew_setup_endpoints $eco_setup_margin [expr {$eco_hold_target + 0.03}]
  # Electrical and hold repair only where they are missed, so that the routed level changes
  # no more than its misses need. Capacitance is repaired against the ECO's own limit alone,
  # without the earlier stages' margins.
  if {$::eco_sizing} {
    puts "ECO: [upsize_overloaded_drivers 0.8] drivers upsized"
    repair_timing_free $test_controls -setup -setup_margin $eco_setup_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
  } else {
    puts "ECO: [upsize_overloaded_drivers 0.8] drivers upsized"
    # Buffering is left to drivers that upsizing could not bring under the limit. The
    # partitions' output nets stay out of it: their pins have no limit here (above), and the
    # repair would buffer them for fanout and length on estimates without wires.
    set left [overloaded_drivers 0.9]
    if {[dict size $left]} {
      puts "ECO: [dict size $left] drivers left over the limit after upsizing: [dict keys $left]"
      set partition_nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects \
        [get_cells -quiet -filter "ref_name == ftr_part"] -filter "direction == output"]]
      set_dont_touch $partition_nets
      set ::repair_design_args {-max_wire_length 1500 -cap_margin 10}
      repair_design_free $test_controls
      unset_dont_touch $partition_nets
    }
    # No buffer removal, as in the partition's ECO (flow/ftr_part/eco.tcl): its estimate along
    # route trees from the guides crashed the resizer there
    repair_timing_free $test_controls -setup -setup_margin $eco_setup_margin -repair_tns 100 \
      -skip_buffer_removal {*}$buffering
  }
  if {[eco_worst_hold slow] < $eco_hold_target || [eco_worst_hold fast] < $eco_hold_target} {
    report_hold_endpoints [expr {$eco_hold_target + 0.03}]
    set_dont_use [get_lib_cells sg13g2_dlygate*]
    repair_timing_free $test_controls -hold -hold_margin [expr {$eco_hold_target + 0.03}] \
      -setup_margin $eco_setup_margin
    unset_dont_use [get_lib_cells sg13g2_dlygate*]
    report_hold_endpoints [expr {$eco_hold_target + 0.03}]
  }
  puts [format "ECO: after repair setup %.3f ns at slow, hold %.3f ns at fast with the test controls free" \
    [sta::worst_slack -max -scene slow] [eco_worst_hold fast]]
  # A diode is legalized away from the place asked for, in the crowded channels beside the
  # partitions by up to 40 um: in clean run 3's routed top, 501 of the 1,081 places had their
  # nearest diode 10 to 68 um away, most under 40. With the 10 um test of the earlier stages the
  # ECO put a second diode beside 494 pins that already had one, their nets were routed again,
  # and the incremental global route sent about 110 of them over P0 and back (runs/wire_rc_1.rst).
  # The ECO therefore adds a diode only where a net has none within 40 um, which is where a
  # repair made a new net at a partition pin or a new load of a partition output; the stricter
  # antenna deck on the final GDS judges the result.
  puts "ECO: partition edge diodes [partition_edge_diodes 40.0]"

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
  set antenna_nets [check_antennas -report_file $report_dir/${eco_to}_antennas.rpt]
  save_stage $eco_to

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$eco_to.spef
  read_parasitics $build_dir/$eco_to.spef
  report_top_closure $eco_to [list router_markers [drc_count $drc_report] antenna_nets $antenna_nets \
    eco_cells [llength $changed] eco_unguided_nets $::eco_unguided_nets]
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
