# Clock and closure procedures of the top, where the partitions are macros with a clock pin

# Nets of the ungated tree below a clock port, each with its driver and the driver's location.
# This replaces the version in flow/lib/flow.tcl for the top, whose root chain and branches
# hold delay cells that the tree must be followed through.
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
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]} continue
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

proc part_instances {} {
  set parts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::part_master} {
      lappend parts $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]
}

# Figures of a stage after the tree, as report_closure in flow/lib/flow.tcl gives them, with
# the partitions' clock pins in place of their registers. A partition's registers are taken
# to lie PART_CLOCK_LATENCY behind its pin at the slow corner.
proc report_top_closure {stage {extra {}}} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_in_core $inst]}]
      if {[$master getName] ne $::part_master} {
        lappend banks $inst
      }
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
  lappend lines [format "%-28s %10.3f" hold_tns_slow_ns [sta::total_negative_slack -min -scene slow]]
  foreach {name value} $extra {
    lappend lines [format "%-28s %10s" $name $value]
  }

  # Top registers: insertion delay and skew at each corner, and the mean behind each clock gate
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner $::corners {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {1e9 * [dict get $corners $corner]}]
    }
    set top_mean($corner) [mean $times]
    set top_low($corner) [tcl::mathfunc::min {*}$times]
    set top_high($corner) [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-28s %10.3f  %d registers" clock_latency_${corner}_ns $top_mean($corner) [llength $times]]
    lappend lines [format "%-28s %10.3f" clock_skew_${corner}_ns [expr {$top_high($corner) - $top_low($corner)}]]
  }
  # The timer counts a partition's clock pin as a register's; its slew is given apart, since
  # the placed partition's view puts its whole unbuffered clock net on that pin
  set slew 0.0
  set part_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin slew_max_rise]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq $::part_master} {
      set part_slew [expr {max($part_slew, $value)}]
    } else {
      set slew [expr {max($slew, $value)}]
    }
  }
  lappend lines [format "%-28s %10.3f" clock_pin_slew_slow_ns $slew]
  lappend lines [format "%-28s %10.3f" part_clock_pin_slew_slow_ns $part_slew]
  set branches {}
  dict for {pin corners} $pins {
    dict lappend branches [clock_branch [sta::sta_to_db_pin $pin]] [expr {1e9 * [dict get $corners slow]}]
  }
  dict for {branch times} $branches {
    lappend lines [format "%-28s %10.3f  %d registers behind %s" clock_branch_slow_ns [mean $times] [llength $times] $branch]
  }

  # Partitions: clock pin arrival at each corner, and at slow the registers' implied mean
  # against the top's mean; the spread counts the top's registers and the implied means
  set latency [env_or PART_CLOCK_LATENCY $::part_clock_latency]
  set low $top_low(slow)
  set high $top_high(slow)
  foreach part [part_instances] {
    foreach corner $::corners {
      set arrival [clock_arrival [$part getName]/$::clock_pin $corner]
      lappend lines [format "%-28s %10.3f  %s" part_clock_pin_${corner}_ns $arrival [$part getName]]
    }
    set implied [expr {[clock_arrival [$part getName]/$::clock_pin slow] + $latency}]
    set low [expr {min($low, $implied)}]
    set high [expr {max($high, $implied)}]
    lappend lines [format "%-28s %10.3f  %s, %+.3f ns from the top's mean, at %.2f ns inside" \
      part_register_mean_slow_ns $implied [$part getName] [expr {$implied - $top_mean(slow)}] $latency]
  }
  lappend lines [format "%-28s %10.3f  top registers and partition means" clock_spread_slow_ns [expr {$high - $low}]]

  # SRAMs: clock arrival and its advance on the registers at their pins
  foreach macro $banks {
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
