# A level's hand-off netlist read back with the views it is timed on, at every corner
source [file dirname [info script]]/setup.tcl

set level [env_or LEVEL ftr_top]
if {$level ni {ftr_top ftr_part}} {
  error "LEVEL is $level, not ftr_top or ftr_part"
}
set mode [env_or SIGNOFF_MODE func]
if {$mode ni {func shift mbist}} {
  error "SIGNOFF_MODE is $mode, not func, shift or mbist"
}
set views [env_or VIEWS build/handoff/ftr_top]
set report [env_or REPORT build/handoff/check/${level}_netlist.rpt]
set corners {slow typ fast}
set kit_lef $platform_dir/lef
set part_lef $part_views/ftr_part.lef

# Files of the level. The partition's netlist is read without its own Liberty view, which would
# stand in for the module of the same name.
if {$level eq "ftr_top"} {
  set level_views $views
  set sdc $views/ftr_top_$mode.sdc
} else {
  set level_views $part_views
  set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist}
  array unset extra_libs
}
set netlist $level_views/$level.v
set spef_pattern $level_views/${level}_CORNER.spef
set files [list $kit_lef/sg13g2_tech.lef $kit_lef/sg13g2_stdcell.lef $part_lef $netlist]
foreach corner $corners {
  lappend files [spef_of $corner]
  if {[info exists extra_libs($corner)]} {
    lappend files {*}$extra_libs($corner)
  }
}
if {$level eq "ftr_top"} {
  lappend files $sdc
}
need $files

strict [list read_lef $kit_lef/sg13g2_tech.lef]
strict [list read_lef $kit_lef/sg13g2_stdcell.lef]
foreach macro $sram_masters {
  strict [list read_lef $sram_dir/lef/$macro.lef]
}
strict [list read_lef $part_lef]
strict [list load_libraries $corners]
strict [list read_verilog $netlist]
strict [list link_design $level]

# Constraints in full, so that a name that matches nothing in the netlist stops the session
if {$level eq "ftr_top"} {
  strict [list read_sdc $sdc]
}
foreach corner $corners {
  strict [list read_spef -corner $corner [spef_of $corner]]
}

file mkdir [file dirname $report]
utl::teeFileBegin $report
utl::report "$level netlist $netlist at [join $corners {, }][expr {$level eq "ftr_top" ? " in mode $mode" : ""}]"

# The partition's LEF pins against another view's, by name and direction
proc lef_pins {} {
  set pins {}
  set supplies {}
  foreach mterm [[[ord::get_db] findMaster ftr_part] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    error "the supply pins of ftr_part.lef are {$supplies}, not VDD and VSS"
  }
  return $pins
}
proc compare_pins {view pins} {
  set lef [lef_pins]
  foreach name [dict keys $lef] {
    if {![dict exists $pins $name]} {
      error "ftr_part.lef pin $name is not in $view"
    }
    if {[dict get $pins $name] ne [dict get $lef $name]} {
      error "$name is [dict get $lef $name] in ftr_part.lef and [dict get $pins $name] in $view"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $lef $name]} {
      error "$view pin $name is not in ftr_part.lef"
    }
  }
  utl::report "ftr_part: [dict size $lef] signal pins, the same in ftr_part.lef and $view"
}

if {$level eq "ftr_top"} {
  # Partition's Liberty at each corner, and its four instances
  foreach corner $corners {
    set pins {}
    foreach lib_pin [get_lib_pins ftr_part_$corner/ftr_part/*] {
      set name [get_name $lib_pin]
      if {[$lib_pin is_bus] || $name in {VDD VSS}} continue
      dict set pins $name [get_property $lib_pin direction]
    }
    compare_pins [file tail [lindex $extra_libs($corner) 0]] $pins
  }
  set parts [lsort [lmap cell [get_cells -filter "ref_name == ftr_part"] {get_full_name $cell}]]
  if {$parts ne {u_part0 u_part1 u_part2 u_part3}} {
    error "the instances of ftr_part are {$parts}, not u_part0 to u_part3"
  }
} else {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set pins [$bterm getName] [string tolower [$bterm getIoType]]
  }
  compare_pins [file tail $netlist] $pins
}
utl::report "$level: [llength [get_cells *]] instances linked"

if {$level eq "ftr_top"} {
  utl::report "[file tail $sdc]: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}
utl::report "[join [lmap corner $corners {file tail [spef_of $corner]}] {, }]: read"

# Worst slack at each corner, which sign-off's figures for the same mode should repeat
if {$level eq "ftr_top"} {
  foreach corner $corners {
    utl::report [format "%-4s setup %7.3f ns  hold %7.3f ns" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}
utl::teeFileEnd
puts "handoff check $level netlist[expr {$level eq "ftr_top" ? " $mode" : ""}]: read"
