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
  source $::platform_dir/setRC.tcl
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
  repair_design
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}

# Slow-corner timing, area and utilization (cell area over the core less its macros)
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
      set macro_area [expr {$macro_area + $area}]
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
