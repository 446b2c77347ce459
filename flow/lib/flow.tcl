# Procedures shared by the stage scripts of every level

set start_time [clock milliseconds]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Kit corners: standard cells and SRAMs name their fast corner apart
set std_corner(slow) slow_1p08V_125C
set std_corner(fast) fast_1p32V_m40C
set std_corner(typ) typ_1p20V_25C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Liberty for each named corner; extra_libs(corner) holds views that are not the kit's
proc load_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$::std_corner($corner).lib
    foreach macro $::sram_masters {
      read_liberty -corner $corner $::sram_dir/lib/${macro}_$::sram_corner($corner).lib
    }
    if {[info exists ::extra_libs($corner)]} {
      foreach lib $::extra_libs($corner) {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Wire estimates: the platform's layer and wire values (a correlation with extraction at the
# nominal corner), with the capacitance scaled for each corner as sign-off scales its
# extraction (1.12 at slow, 0.88 at fast). Before this, the top's worst path read +0.010 ns at
# global route and -0.633 ns extracted (top_route_4), and repair stopped short of it.
proc corner_wire_rc {} {
  set scales {slow 1.12 typ 1.0 fast 0.88}
  set in [open $::platform_dir/setRC.tcl]
  set lines [split [read $in] \n]
  close $in
  foreach corner $::corners {
    set scale [dict get $scales $corner]
    foreach line $lines {
      set line [string trim $line]
      if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} continue
      set args [lrange $line 1 end]
      set index [lsearch -exact $args -capacitance]
      if {$index >= 0} {
        incr index
        lset args $index [expr {[lindex $args $index] * $scale}]
      }
      [lindex $line 0] {*}$args -corner $corner
    }
  }
}

# Any STA warning while the SDC is read is an error, so that a name matching nothing stops the flow
proc read_constraints {} {
  set ::SIGNOFF_MODE [env_or SIGNOFF_MODE func]
  set ::env(SIGNOFF_MODE) $::SIGNOFF_MODE
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id msg} {
    utl::error STA $id "$msg (while reading the constraints)"
  }
  set failed [catch {read_sdc $::sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    error $message
  }

  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  corner_wire_rc

  # Liberty allows a fanout of 8, and antenna repair adds diodes to routed nets: the flow's
  # repairs stop at 6, which leaves room for two diodes on any net
  set_max_fanout 6 [current_design]
}

# Cells keep a site of space on each side in detailed placement, which leaves Metal2 room
# for pin access between pin-dense small gates (the first routed partition had 97 Metal2
# markers among them at a cell density of 0.48 to 0.62)
proc pad_cells {} {
  set_placement_padding -global -left 1 -right 1
}

# Tracks on the cells' own grid: the platform's tracks miss it, which slows the router
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  load_libraries $::corners
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  set seconds [expr {([clock milliseconds] - $::start_time) / 1000}]
  set times [open $::report_dir/times.txt a]
  puts $times [format "%-12s %6d s" $stage $seconds]
  close $times
}

# Extra repair_design options of a level
set repair_design_args {}

# The constraints hold the test controls constant in every mode, and repair_design leaves
# constant nets alone, so they are freed while it runs and their buffer trees get built
proc repair_design_free {ports} {
  set held {}
  foreach name $ports {
    set value [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $name]]]
    if {$value in {0 1}} {
      lappend held $name $value
      unset_case_analysis [get_ports $name]
    }
  }
  repair_design {*}$::repair_design_args
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}

# Core inset from the outline. initialize_floorplan refuses a macro taller than the core,
# and the partitions and banks sit flush with the outline, so the rows are laid over the whole
# height first and then trimmed; the rows kept keep their place and orientation. The global
# placer also wants every macro inside the core's height, so a level whose macros span the
# whole height (the top) keeps the core's height, and only its rows are inset there.
proc inset_core {side end {core_height rows}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set inset_x [ord::microns_to_dbu $side]
  set inset_y [ord::microns_to_dbu $end]
  set south [expr {[$core yMin] + $inset_y}]
  set north [expr {[$core yMax] == [$die yMax] ? [$core yMax] - $inset_y : [$core yMax]}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set count [$row getSiteCount]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {[$box yMin] < $south || [$box yMax] > $north} continue
    odb::dbRow_create $block $name $site [expr {[$box xMin] + $inset_x}] [$box yMin] $orient HORIZONTAL \
      [expr {$count - 2 * $inset_x / $spacing}] $spacing
  }
  if {$core_height eq "rows"} {
    $block setCoreArea [odb::new_Rect [expr {[$core xMin] + $inset_x}] $south [expr {[$core xMax] - $inset_x}] $north]
  } else {
    $block setCoreArea [odb::new_Rect [expr {[$core xMin] + $inset_x}] [$core yMin] [expr {[$core xMax] - $inset_x}] [$core yMax]]
  }
  puts [format "core inset: %d rows from %.2f to %.2f um, %.2f um from the sides" [llength [$block getRows]] \
    [ord::dbu_to_microns $south] [ord::dbu_to_microns $north] $side]
}

# Macros sit flush with the outline, in the core's inset, where place_macro refuses them
proc place_fixed {name orientation x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Area of an instance inside the core; a macro may sit flush with the outline, in the core's inset
proc area_in_core {inst} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {[ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
}

# Slow-corner timing, area and utilization (cell area over the core less the macros' part of it)
proc report_figures {stage} {
  set file $::report_dir/$stage.rpt
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_in_core $inst]}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]

  set out [open $file w]
  puts $out "$::design $stage, mode $::SIGNOFF_MODE"
  puts $out [format "%-24s %12d" cells $cells]
  puts $out [format "%-24s %12.0f" cell_area_um2 $cell_area]
  puts $out [format "%-24s %12.0f" macro_area_um2 $macro_area]
  puts $out [format "%-24s %12.0f" core_area_um2 $core_area]
  puts $out [format "%-24s %12.1f" utilization_pct $utilization]
  puts $out [format "%-24s %12.3f" setup_wns_slow_ns [sta::worst_slack -max -scene slow]]
  puts $out [format "%-24s %12.3f" setup_tns_slow_ns [sta::total_negative_slack -max -scene slow]]
  puts $out [format "%-24s %12.3f" hold_wns_fast_ns [sta::worst_slack -min -scene fast]]
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $file
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 >> $file
  report_cell_usage -file $::report_dir/${stage}_cells.rpt
  puts [exec head -12 $file]
}

# Every flop has a reset pin, so a flop without reset gets a tie cell, one a load after
# repair_tie_fanout. Once the loads are placed, neighbours share a tie cell up to the
# Liberty fanout limit, which saves most of these cells.
proc share_ties {master fanout strip_height} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip_height]
  set singles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set band [expr {$y / $strip}]
    lappend singles [list $band [expr {$band % 2 ? -$x : $x}] $inst $net [lindex $loads 0]]
  }
  set singles [lsort -integer -index 0 [lsort -integer -index 1 $singles]]
  set removed 0
  for {set first 0} {$first < [llength $singles]} {incr first $fanout} {
    set shared [lindex $singles $first 3]
    foreach single [lrange $singles [expr {$first + 1}] [expr {$first + $fanout - 1}]] {
      lassign $single band key inst net load
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "$master: [expr {[llength $singles] - $removed}] cells now drive [llength $singles] pins"
}

# Clock arrival at a pin in ns, midway between early and late, as the port budgets count it
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict size $arrivals]} {
    error "no clock reaches $pin"
  }
  return [expr {1e9 * [dict get [lindex [dict values $arrivals] 0] $corner]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The clock gate at the head of a clock pin's branch, or the port
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return port
}

# Registers that launch into a macro's inputs or capture its outputs through logic alone
proc macro_registers {macro} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
  }
  set front {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    lappend front [list [$iterm getNet] [expr {[$iterm isOutputSignal] ? "forward" : "back"}]]
  }
  set found {}
  set visited {}
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net direction
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      set pins {}
      foreach iterm [$net getITerms] {
        if {($direction eq "back" && [$iterm isOutputSignal]) || ($direction eq "forward" && [$iterm isInputSignal])} {
          lappend pins $iterm
        }
      }
      foreach iterm $pins {
        set cell [$iterm getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[dict exists $registers $cell]} {
          dict set found $cell 1
          continue
        }
        foreach other [$cell getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
          if {($direction eq "back" && [$other isInputSignal]) || ($direction eq "forward" && [$other isOutputSignal])} {
            lappend next [list [$other getNet] $direction]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

proc macro_register_arrivals {macro corner} {
  set times {}
  foreach register [macro_registers $macro] {
    foreach iterm [$register getITerms] {
      if {[$iterm isClocked]} {
        lappend times [clock_arrival [$register getName]/[[$iterm getMTerm] getName] $corner]
      }
    }
  }
  return $times
}

# Nets of the ungated tree below a clock port, each with its driver and the driver's location
proc ungated_clock_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set found [list [list [$bterm getNet] "" [$box xCenter] [$box yCenter]]]
  set front [list [$bterm getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend found [list $out [$inst getName]/X $x $y]
        lappend next $out
      }
    }
    set front $next
  }
  return $found
}

# A clock buffer or delay cell between two nets, at x and y in database units
proc clock_cell {name master x y input output} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  return $cell
}

# The builder's upper levels now and then take a stray register or a distant cluster, whose
# clock pins then see a slow edge at the end of a long wire (336 ps at typical in top_route_1,
# against 150). Registers over 200 um from their driver get a buffer at their own centre.
proc buffer_far_sinks {reach span} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  set cluster [ord::microns_to_dbu $span]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK GATE_N}} continue
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > $limit} {
        lappend far [list $sink_x $sink_y $iterm]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink sink_x sink_y
        if {abs($sink_x - $seed_x) + abs($sink_y - $seed_y) <= $cluster} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink sink_x sink_y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $sink_x
        incr sum_y $sink_y
      }
      set name clock_far_$inserted
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]] -buffer_name $name -net_name ${name}_net
      set far $rest
      incr inserted
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clock_far_* [$inst getName]]} {
      [[$inst findITerm X] getNet] setSigType CLOCK
    }
  }
  puts "clock buffers for far registers: $inserted"
}
# The builder's leaf clusters can take clock gates far apart: in the partition one buf_2 leaf
# drove three gates 330 um to the north, south and west of it, 0.49 pF at global route with
# 1.5 ns of slew, and their branches arrived 0.9 ns after the rest. The placement estimate
# read that net as light, so the gates' padding could not see it. A tree buffer whose net
# spans more than the reach becomes a buf_8, and a buf_8 whose net spans twice the reach a
# buf_16: a buf_8 of the partition's MBIST tree drove 0.34 pF over 700 um, and the buf_2 leaf
# at its far end took 0.56 ns at global route, 0.25 ns after the rest of its branch.
proc upsize_long_clock_drivers {reach} {
  set block [ord::get_db_block]
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      set strong sg13g2_buf_8
      set limit $reach
    } elseif {$master eq "sg13g2_buf_8"} {
      set strong sg13g2_buf_16
      set limit [expr {2 * $reach}]
    } else {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= [ord::microns_to_dbu $limit]} continue
    [$driver getInst] swapMaster [[ord::get_db] findMaster $strong]
    puts [format "%s: net over %.0f um, now %s" [[$driver getInst] getName] [ord::dbu_to_microns $span] $strong]
    incr upsized
  }
  puts "clock buffers upsized for long nets: $upsized"
  return $upsized
}

# The tree builder gives a small gated net one root buffer for all its registers, 16 of them on
# the weight store's bank clocks, over Liberty's fanout of 8. Such a buffer's loads are split
# in order along the wider side of their spread, each share under a copy of the buffer at its
# centre: the loads can be the next level's buf_8 cells, which a buf_2 drove 0.3 ns late.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
      }
    }
    if {[llength $sinks] <= $limit} continue
    set master [[[$driver getInst] getMaster] getName]
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set shares [expr {([llength $sinks] + $limit - 1) / $limit}]
    set size [expr {([llength $sinks] + $shares - 1) / $shares}]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      set share [lrange $sinks $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $share {lindex $sink 0}]] / [llength $share]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $share {lindex $sink 1}]] / [llength $share]}]
      set name clock_split_$inserted
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      foreach sink $share {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $output
      }
      clock_cell $name $master $x $y $net $output
      incr inserted
    }
    puts "[$net getName]: [llength $sinks] loads split in $shares"
  }
  puts "clock buffers for split fanout: $inserted"
  return $inserted
}

# The clock gates above a branch, nearest first
proc gate_ancestors {branch} {
  set block [ord::get_db_block]
  set ancestors {}
  while {$branch ne "port"} {
    set branch [clock_branch [[$block findInst $branch] findITerm CLK]]
    if {$branch ne "port"} {
      lappend ancestors $branch
    }
  }
  return $ancestors
}

# Clock gates whose registers arrive early get delay cells in front of their clock pin, until
# every gated branch of clk is within the tolerance of the branch that was latest before any
# padding, at the slow corner. With pad_registers the ungated registers count as a branch,
# padded at the register tree's root: in the partition they came 0.12 ns ahead of the target
# and stayed there. The top's SRAMs hang on that tree after the padding, which then made its
# ungated registers 0.17 ns late.
# The tree builder balances a gate's subtree against the gate's own clock pin, so registers
# behind a gate came 0.31 to 0.42 ns ahead of the ungated ones in the first partition with
# gates on its held registers. A branch behind a gate whose own branch is early is left to its
# parent's padding first.
proc pad_clock_gates {tolerance {pad_registers 1} {limit 40}} {
  set block [ord::get_db_block]
  set padded 0
  set done {}
  # The ungated registers hang on the register tree's root, which is padded like a gate
  set register_root [expr {$pad_registers ? [$block findInst clkbuf_regs_0_clk] : "NULL"}]
  set ancestry [dict create]
  while {$padded < $limit} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set branches {}
    dict for {pin corners} $pins {
      dict lappend branches [clock_branch [sta::sta_to_db_pin $pin]] [expr {1e9 * [dict get $corners slow]}]
    }
    set highest 0.0
    dict for {branch times} $branches {
      dict set branches $branch [mean $times]
      set highest [expr {max($highest, [mean $times])}]
    }
    # The target is the latest branch before any padding, so that padding never chases itself
    if {![info exists latest]} {
      set latest $highest
    }
    set gate ""
    set earliest $latest
    dict for {branch value} $branches {
      if {($branch eq "port" && $register_root eq "NULL") || $branch in $done
          || $value >= $latest - $tolerance || $value >= $earliest} continue
      set gate $branch
      set earliest $value
    }
    if {$gate eq ""} break
    while {$gate ne "port"} {
      set parent [clock_branch [[$block findInst $gate] findITerm CLK]]
      if {$parent eq "port" || $parent in $done || ![dict exists $branches $parent] ||
          [dict get $branches $parent] >= $latest - $tolerance} break
      set gate $parent
    }

    if {$gate eq "port"} {
      set inst $register_root
      set clock_pin [$inst findITerm A]
    } else {
      set inst [$block findInst $gate]
      set clock_pin [$inst findITerm CLK]
    }
    lassign [$inst getLocation] x y
    set input [$clock_pin getNet]
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]_clock_delay_$padded
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    $clock_pin connect $delayed
    set cell [clock_cell $name sg13g2_buf_2 $x $y $input $delayed]
    set before [dict get $branches $gate]
    # The cell delays the gate's own registers and every gated branch nested behind it, and
    # none of them may pass the target by more than half the tolerance
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      lassign [::clock_arrival::measure clk] name pins means
      set nested {}
      dict for {pin corners} $pins {
        set branch [clock_branch [sta::sta_to_db_pin $pin]]
        if {![dict exists $ancestry $branch]} {
          dict set ancestry $branch [gate_ancestors $branch]
        }
        if {$branch eq $gate || $gate in [dict get $ancestry $branch]} {
          dict lappend nested $branch [expr {1e9 * [dict get $corners slow]}]
        }
      }
      set times [dict get $nested $gate]
      set worst [tcl::mathfunc::max {*}[lmap values [dict values $nested] {mean $values}]]
      if {$worst <= $latest + $tolerance / 2} break
    }
    # Even the shortest cell overshoots: the gate stays as it was
    if {$worst > $latest + $tolerance / 2} {
      $clock_pin connect $input
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $delayed
      lappend done $gate
      puts [format "%s: %.3f ns against %.3f ns, no delay cell fits" $gate $before $latest]
      continue
    }
    puts [format "%s: %.3f to %.3f ns against %.3f ns, %s" $gate $before [mean $times] $latest \
      [[$cell getMaster] getName]]
    incr padded
  }
  puts "clock gate delay cells: $padded"
  return $padded
}

# The mean slow-corner clock arrival of each clock gate's own registers, after the tree
proc gate_branch_means {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set branches {}
  dict for {pin corners} $pins {
    dict lappend branches [clock_branch [sta::sta_to_db_pin $pin]] [expr {1e9 * [dict get $corners slow]}]
  }
  dict for {branch times} $branches {
    dict set branches $branch [mean $times]
  }
  return $branches
}

# Useful skew: the gates whose names match the pattern get delay cells in front of their clock
# pin until their registers arrive the amount later than before, within half the tolerance at
# the slow corner. Up to three cells a gate, the longest that does not pass the target first.
# The gate's enable is then captured later by the same amount.
proc delay_clock_gates {pattern amount tolerance} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm GATE] ne "NULL"} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    error "no clock gate matches $pattern"
  }
  set inserted 0
  foreach inst $gates {
    set gate [$inst getName]
    set before [dict get [gate_branch_means] $gate]
    set target [expr {$before + $amount}]
    set arrival $before
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set name [string map {\\ "" [ _ ] _ . _} $gate]_useful_delay
    for {set count 0} {$count < 3 && $arrival < $target - $tolerance / 2} {incr count} {
      set input [$clock_pin getNet]
      set delayed [odb::dbNet_create $block ${name}_${count}_net]
      $delayed setSigType CLOCK
      $clock_pin connect $delayed
      set cell [clock_cell ${name}_$count sg13g2_buf_2 $x $y $input $delayed]
      set fits 0
      foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
        $cell swapMaster [[ord::get_db] findMaster $master]
        set trial [dict get [gate_branch_means] $gate]
        if {$trial <= $target + $tolerance / 2} {
          set arrival $trial
          set fits 1
          break
        }
      }
      if {!$fits} {
        $clock_pin connect $input
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $delayed
        break
      }
      incr inserted
    }
    puts [format "%s: %.3f to %.3f ns for %.3f ns, %d delay cells" $gate $before $arrival $target $count]
  }
  estimate_parasitics -placement
  return $inserted
}

# A macro's clock pins join the ungated tree so that they arrive the advance ahead of the
# mean of the registers at the macro's pins, at the slow corner. A buffer beside the tree net
# that fits best drives them, and delay cells in front of it make up what is missing.
proc hang_macro_clock {port macro pins advance tolerance} {
  set block [ord::get_db_block]
  set target [expr {[mean [macro_register_arrivals $macro slow]] - $advance}]
  set box [[$macro findITerm [lindex $pins 0]] getBBox]

  # A new buffer and its wire are taken as 0.12 ns and 0.25 ps a micron
  set best {}
  foreach tap [ungated_clock_nets $port] {
    lassign $tap net driver x y
    set arrival [expr {$driver eq "" ? 0.0 : [clock_arrival $driver slow]}]
    set distance [ord::dbu_to_microns [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]
    set shortfall [expr {$target - $arrival - 0.12 - 0.00025 * $distance}]
    if {$shortfall < -$tolerance / 2} continue
    if {![llength $best] || $shortfall < [lindex $best 0]} {
      set best [list $shortfall $net $x $y]
    }
  }
  if {![llength $best]} {
    error "no tree net of $port arrives early enough for [$macro getName]"
  }
  lassign $best shortfall tap x y

  set name [string map {\\ "" [ _ ] _ . _} [$macro getName]]_clock
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  set buffer [clock_cell ${name}_buffer sg13g2_buf_8 $x $y $tap $net]
  estimate_parasitics -placement
  set arrival [clock_arrival [$macro getName]/[lindex $pins 0] slow]

  set count 0
  while {$target - $arrival > $tolerance / 2 && $count < 4} {
    set input [[$buffer findITerm A] getNet]
    set delayed [odb::dbNet_create $block ${name}_delayed_$count]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $delayed
    set cell [clock_cell ${name}_delay_$count sg13g2_buf_2 $x $y $input $delayed]
    set fits 0
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set trial [clock_arrival [$macro getName]/[lindex $pins 0] slow]
      if {$trial - $target <= $tolerance / 2} {
        set arrival $trial
        set fits 1
        break
      }
    }
    if {!$fits} {
      [$buffer findITerm A] connect $input
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    incr count
  }
  puts [format "%s: clock at %.3f ns for %.3f ns, %d delay cells" [$macro getName] $arrival $target $count]
}

# A macro input whose driver is more than 150 um away gets a diode in the first row beyond the
# macro's keep-out on its pin side. The driver's diffusion may join such a net only through the
# upper metals, and the kit's stricter antenna deck read a ratio of 249 at a bank's address
# input in part_eco_2, which check_antennas passed.
proc macro_input_diodes {masters halo_y} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set far [ord::microns_to_dbu 150]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
          break
        }
      }
      if {$driver eq "" || [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
      set pin [$iterm getBBox]
      set source [$driver getBBox]
      if {abs([$pin xCenter] - [$source xCenter]) + abs([$pin yCenter] - [$source yCenter]) <= $far} continue
      if {[$pin yCenter] < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo_y + $::row_height}]]}]
      } else {
        set y [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
      }
      set cell [odb::dbInst_create $block $diode macro_diode_$added]
      $cell setLocation [$pin xCenter] $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr added
    }
  }
  return $added
}

# Chains of single-load buffers that repair_timing's rebuffering leaves behind: a top global
# route after repair read -0.697 ns with 35 rebuffer cells in a row at the head of an edge
# lane's path (3.7 ns of delay). Chains of at least min_length are removed and their nets
# joined again; returns the number of buffers removed.
proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set fed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [llength [[$output getNet] getBTerms]] == 0
        && [string match rebuffer* [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set fed [lindex $loads 0] 1
    }
  }
  set names {}
  dict for {start load} $next {
    if {[dict exists $fed $start]} continue
    set chain [list $start]
    set current $start
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend chain $current
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# A script run with the test controls free of their case analysis, so that scan paths are timed
# and repaired too
proc with_controls_free {ports body} {
  set held {}
  foreach name $ports {
    set value [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $name]]]
    if {$value in {0 1}} {
      lappend held $name $value
      unset_case_analysis [get_ports $name]
    }
  }
  set code [catch {uplevel 1 $body} result]
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
  return -code $code $result
}

proc repair_timing_free {ports args} {
  with_controls_free $ports [list repair_timing {*}$args]
}

# Figures of a stage after the tree, with the parasitics that the caller has set up:
# area, slack at slow and fast, the clock at the registers and macros, and whatever the
# stage adds (overflow, router markers)
proc report_closure {stage {extra {}}} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_in_core $inst]}]
      lappend macros $inst
    } elseif {![$master isFiller] && ![string match *antenna* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set lines {}
  lappend lines "$::design $stage, mode $::SIGNOFF_MODE"
  lappend lines [format "%-28s %10d" cells $cells]
  lappend lines [format "%-28s %10.0f" cell_area_um2 $cell_area]
  lappend lines [format "%-28s %10.1f" utilization_pct [expr {100 * $cell_area / ($core_area - $macro_area)}]]
  lappend lines [format "%-28s %10.3f" setup_wns_slow_ns [sta::worst_slack -max -scene slow]]
  lappend lines [format "%-28s %10.3f" setup_tns_slow_ns [sta::total_negative_slack -max -scene slow]]
  lappend lines [format "%-28s %10.3f" setup_wns_fast_ns [sta::worst_slack -max -scene fast]]
  lappend lines [format "%-28s %10.3f" hold_wns_fast_ns [sta::worst_slack -min -scene fast]]
  lappend lines [format "%-28s %10.3f" hold_tns_fast_ns [sta::total_negative_slack -min -scene fast]]
  lappend lines [format "%-28s %10.3f" hold_wns_slow_ns [sta::worst_slack -min -scene slow]]
  foreach {name value} $extra {
    lappend lines [format "%-28s %10s" $name $value]
  }

  # Registers: insertion delay and skew at each corner, and the mean behind each clock gate
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner $::corners {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {1e9 * [dict get $corners $corner]}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-28s %10.3f" clock_latency_${corner}_ns [mean $times]]
    lappend lines [format "%-28s %10.3f" clock_skew_${corner}_ns [expr {$high - $low}]]
  }
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  lappend lines [format "%-28s %10.3f" clock_pin_slew_slow_ns $slew]
  set branches {}
  dict for {pin corners} $pins {
    dict lappend branches [clock_branch [sta::sta_to_db_pin $pin]] [expr {1e9 * [dict get $corners slow]}]
  }
  dict for {branch times} $branches {
    lappend lines [format "%-28s %10.3f  %d registers behind %s" clock_branch_slow_ns [mean $times] [llength $times] $branch]
  }

  # Macros: clock arrival and its advance on the registers at their pins
  foreach macro $macros {
    foreach corner $::corners {
      set times [macro_register_arrivals $macro $corner]
      set arrival [clock_arrival [$macro getName]/A_CLK $corner]
      lappend lines [format "%-28s %10.3f  %s at %.3f ns, its %d registers at %.3f ns" macro_advance_${corner}_ns \
        [expr {[mean $times] - $arrival}] [$macro getName] $arrival [llength $times] [mean $times]]
    }
  }

  set file $::report_dir/$stage.rpt
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $file
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 >> $file
  report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3 >> $file
  report_cell_usage -file $::report_dir/${stage}_cells.rpt
  puts [join $lines \n]
}

# Congested gcells in a global routing report, and markers in a detailed routing report.
# The global router writes its report only when congestion is left, so the caller deletes
# an old one first.
# Sign-off extracts the slow corner with maximum RC and the fast one with minimum RC, by
# scaling every capacitance of its SPEF by 1.12 and 0.88 (C_UNIT). The flow reads its own
# extraction the same way, a copy for each corner. The constraints are read again after it,
# because a port budget follows the register whose clock arrives nearest the mean, and the
# extraction moves that choice.
proc read_parasitics {spef} {
  set scales {slow 1.12 typ 1.0 fast 0.88}
  set copies {}
  foreach corner $::corners {
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy w]
    while {[gets $in line] >= 0} {
      if {[string match {[*]C_UNIT *} $line]} {
        puts $out "*C_UNIT [dict get $scales $corner] PF"
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    lappend copies $corner $copy
  }
  foreach {corner copy} $copies {
    read_spef -corner $corner $copy
  }
  read_constraints
  set_propagated_clock [all_clocks]
  foreach {corner copy} $copies {
    read_spef -corner $corner $copy
  }
}

# Each signal net's pins, so that an ECO finds every net whose connections a repair changed,
# including nets that the resizer split without a new or resized cell on them
proc net_connections {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# The global router's routes of a routed database, read from its guides. The resizer's
# rebuffering walks these routes, and a session that loads a routed database has them only
# after repair_design or grt::have_routes: repair_timing alone finds none and stops on
# RSZ-0074 (a route that reaches only the loads in the driver's own gcell). The router reads
# the guides only while every net has some, so this comes before any change. Returns whether
# the routes were read; without them the ECO repairs setup by resizing alone.
proc load_global_routes {} {
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getTermCount] < 2 || [$net isConnectedByAbutment]} continue
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  set ::eco_unguided_nets [llength $unguided]
  if {[llength $unguided]} {
    puts "ECO: [llength $unguided] nets without guides, so the global routes are not read: [lrange $unguided 0 9]"
    return 0
  }
  grt::have_routes
  puts "ECO: global routes read from the guides of every net"
  return 1
}

# Detailed routing in an ECO, over the wires that stay. Reading those wires back, the router
# stops where it takes a path that starts at a jog beside an off-grid pin for a diagonal
# (DRT-1010, non-orthogonal wire), and names each such net before it stops. Those nets lose
# their wires and the route starts again, for a few rounds at most.
proc eco_detailed_route {args} {
  for {set round 0} {$round < 10} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message options]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $round
    }
    if {![string match *DRT-1010* $message]} {
      return -options $options $message
    }
    set nets {}
    foreach {line name} [regexp -all -inline -line {DRT-1010\] Unsupported non-orthogonal wire .* on net (\S+)$} $text] {
      dict set nets $name 1
    }
    if {![dict size $nets]} {
      error "detailed routing stopped on DRT-1010, and its messages name no net"
    }
    foreach name [dict keys $nets] {
      set net [[ord::get_db_block] findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO: DRT-1010 on [dict size $nets] nets ([join [dict keys $nets] {, }]), routed again without their wires"
  }
  error "detailed routing still stopped on DRT-1010 after $round rounds"
}

proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set in [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}

proc drc_count {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set in [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}
