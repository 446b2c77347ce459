# Floorplan and scan targets held against a placed level and the flow's own settings
source [file dirname [info script]]/$::env(LEVEL)/setup.tcl
read_db $build_dir/[env_or STAGE place].odb
if {[llength [scan_excluded_clocks]]} {
  load_libraries $corners
  read_constraints
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc overlaps {a x0 y0 x1 y1} {
  return [expr {[$a xMin] < $x1 && $x0 < [$a xMax] && [$a yMin] < $y1 && $y0 < [$a yMax]}]
}
proc macros {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Cells in a keep-out, each given as {name x0 y0 x1 y1}; rows too where asked
proc check_keepouts {keepouts {rows 1}} {
  set intruders 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach keepout $keepouts {
      if {[overlaps [$inst getBBox] {*}[lrange $keepout 1 end]]} {
        incr intruders
        break
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells inside macro keep-outs"
  }
  if {!$rows} return
  foreach row [$::block getRows] {
    foreach keepout $keepouts {
      if {[overlaps [$row getBBox] {*}[lrange $keepout 1 end]]} {
        fail "row [$row getName] enters the keep-out of [lindex $keepout 0]"
      }
    }
  }
}

# Signal pins on their edges and routing layers, supply pins on TopMetal1 at the north edge
proc check_pins {highest_layer sides} {
  set highest [[$::tech findLayer $highest_layer] getRoutingLevel]
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {[$layer getName] ne $::supply_layer || [$box yMax] != [$::die yMax]} {
            fail "supply pin $name is not on $::supply_layer at the north edge"
          }
          continue
        }
        if {[$layer getRoutingLevel] > $highest} {
          fail "pin $name is on [$layer getName], above $highest_layer"
        }
        set placed 0
        foreach {patterns edge low high} $sides {
          set matched 0
          foreach pattern $patterns {
            if {[string match $pattern $name]} {
              set matched 1
            }
          }
          if {!$matched} continue
          set placed 1
          switch $edge {
            west {set on_edge [expr {[$box xMin] == [$::die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]}
            north {set on_edge [expr {[$box yMax] == [$::die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
            south {set on_edge [expr {[$box yMin] == [$::die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
          }
          if {!$on_edge} {
            fail "pin $name is not on the $edge edge"
          } elseif {$along < $low || $along > $high} {
            fail [format "pin %s at %.2f um lies outside %.2f to %.2f um of the %s edge" \
              $name [um $along] [um $low] [um $high] $edge]
          }
          break
        }
        if {!$placed} {
          fail "pin $name has no side in the floorplan"
        }
      }
    }
  }
}

if {$design eq "ftr_part"} {
  # Utilization: cell area over the core less the banks' part of it. The outline was sized at
  # the whole number of rows nearest to 52%, and a row moves it by about 0.4 points.
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_in_core $inst]}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100 * $cell_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]
  puts [format "utilization %.1f%%" $utilization]
  if {abs($utilization - 52.0) > 0.5} {
    fail [format "utilization %.1f%% is not within 0.5 points of 52%%" $utilization]
  }

  # Keep-outs: the bank halos, free of rows and cells
  set halo_x [dbu $bank_halo_x]
  set halo_y [dbu $bank_halo_y]
  set keepouts {}
  foreach inst [macros] {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  check_keepouts $keepouts

  # Settings: signals on Metal1 to Metal4, the grid's pins on TopMetal1
  if {[lindex [split $signal_layers -] end] ne "Metal4"} {
    fail "signal layers $signal_layers do not end at Metal4"
  }
  if {$supply_layer ne "TopMetal1"} {
    fail "supply layer $supply_layer is not TopMetal1"
  }

  # Pins: signals on the west edge of the logic band, which faces T once placed, the clock
  # at mid-height
  set bank_height [[[ord::get_db] findMaster [lindex $sram_masters 0]] getHeight]
  set band_low [expr {[$die yMin] + $bank_height}]
  set band_high [expr {[$die yMax] - $bank_height}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set row [dbu $row_height]
  check_pins Metal4 [list $clock_pin west [expr {$middle - $row}] [expr {$middle + $row}] * west $band_low $band_high]
  foreach name {VDD VSS} {
    if {[$block findBTerm $name] eq "NULL" || [llength [[$block findBTerm $name] getBPins]] == 0} {
      fail "no $name pins"
    }
  }

  # Banks: two along the north edge in R0 and two along the south edge in MX, pins toward the band
  set north 0
  set south 0
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[$box yMax] == [$die yMax] && [$inst getOrient] eq "R0"} {
      incr north
    } elseif {[$box yMin] == [$die yMin] && [$inst getOrient] eq "MX"} {
      incr south
    } else {
      fail "bank [$inst getName] in [$inst getOrient] is not on the north edge in R0 nor on the south edge in MX"
    }
  }
  if {$north != 2 || $south != 2} {
    fail "$north banks on the north edge and $south on the south edge, not two and two"
  }

  # Metal5 corridor: no supply strap on Metal5 over the logic band, only the via stacks' landings
  set metal5 [$tech findLayer Metal5]
  set in_corridor 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
        if {[$box yMax] > $band_low + $halo_y && [$box yMin] < $band_high - $halo_y && [$box getDX] > [dbu 20]} {
          incr in_corridor
        }
      }
    }
  }
  if {$in_corridor} {
    fail "$in_corridor Metal5 straps cross the logic band's corridor"
  }
} else {
  # Outline: a 4:1 strip a whole number of rows high
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 4.0) > 0.01} {
    fail [format "die aspect %.3f is not 4:1" $aspect]
  }
  if {[$die dy] % [dbu $row_height]} {
    fail "die height [um [$die dy]] um is not a whole number of rows"
  }

  # Partitions: P0 to P3 from the west, P0 and P1 mirrored so that every pin edge faces T,
  # the full height below the north margin, channels of 30 to 40 um
  set parts {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $part_master} {
      lappend parts [list [[$inst getBBox] xMin] $inst]
    }
  }
  set parts [lsort -integer -index 0 $parts]
  if {[llength $parts] != 4} {
    fail "[llength $parts] partitions, not four"
  }
  set core [$block getCoreArea]
  foreach entry $parts column {0 1 2 3} {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set expected [expr {$column < 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "partition [$inst getName] in column $column is [$inst getOrient], not $expected"
    }
    if {[$box yMin] != [$die yMin] || [$box yMax] != [$core yMax]} {
      fail "partition [$inst getName] is not the full height below the north margin"
    }
  }
  set t_low [[[lindex $parts 1 1] getBBox] xMax]
  set t_high [[[lindex $parts 2 1] getBBox] xMin]
  foreach {west east} {0 1 2 3} {
    set gap [expr {[[[lindex $parts $east 1] getBBox] xMin] - [[[lindex $parts $west 1] getBBox] xMax]}]
    if {$gap < [dbu 30] || $gap > [dbu 40]} {
      fail [format "channel between partitions %d and %d is %.2f um" $west $east [um $gap]]
    }
  }
  set north_margin [expr {[$die yMax] - [$core yMax]}]
  puts [format "north margin %.2f um, west margin %.2f um, T and its channels %.2f um" \
    [um $north_margin] [um [[[lindex $parts 0 1] getBBox] xMin]] [um [expr {$t_high - $t_low}]]]

  # SRAMs in T: the weight SRAMs along its north (R0) and south (MX) edges, pins facing in,
  # the mask SRAM between them
  set keepouts {}
  foreach inst [macros] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master eq $part_master} {
      lappend keepouts [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    if {[$box xMin] < $t_low || [$box xMax] > $t_high} {
      fail "SRAM [$inst getName] lies outside T"
    }
    if {$master eq $weight_master} {
      if {!([$box yMax] == [$core yMax] && [$inst getOrient] eq "R0") && !([$box yMin] == [$die yMin] && [$inst getOrient] eq "MX")} {
        fail "weight SRAM [$inst getName] in [$inst getOrient] does not face into T from its north or south edge"
      }
    }
    set side [dbu $sram_halo_side]
    set pins [dbu $sram_halo_pins]
    set low [expr {[$inst getOrient] eq "R0" ? $pins : $side}]
    set high [expr {[$inst getOrient] eq "MX" ? $pins : $side}]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $side}] [expr {[$box yMin] - $low}] \
      [expr {[$box xMax] + $side}] [expr {[$box yMax] + $high}]]
  }
  check_keepouts $keepouts 0

  # Pins: slope, clock and reset over the P1/T channel, phase over the T/P2 channel,
  # the register port, TAP and scan on the west edge
  if {[lindex [split $signal_layers -] end] ne "TopMetal1"} {
    fail "signal layers $signal_layers do not end at TopMetal1"
  }
  set p1_east [[[lindex $parts 1 1] getBBox] xMax]
  set p2_west [[[lindex $parts 2 1] getBBox] xMin]
  set t_west [expr {$p1_east + [dbu $channel_width]}]
  set t_east [expr {$p2_west - [dbu $channel_width]}]
  check_pins TopMetal1 [list $north_channel_pins north $p1_east $t_west \
    $south_channel_pins south $t_east $p2_west $west_pins west [$core yMin] [$core yMax]]

  # Supply taps: five VDD and five VSS pins, each reaching to within 20 um of its tap at
  # x = (i + 0.5) W / 5, VDD west of the tap and VSS east of it
  foreach name {VDD VSS} {
    set pins {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pins [list [$box xMin] [$box xMax]]
      }
    }
    if {[llength $pins] != 5} {
      fail "[llength $pins] $name pins, not five"
      continue
    }
    foreach pin [lsort -integer -index 0 $pins] i {0 1 2 3 4} {
      lassign $pin x0 x1
      set tap [expr {round(($i + 0.5) * [$die dx] / 5)}]
      set off [expr {$name eq "VDD" ? $tap - $x1 : $x0 - $tap}]
      if {$off < 0 || $off > [dbu 20]} {
        fail [format "%s pin %d from %.2f to %.2f um is not beside its tap at %.2f um" $name $i [um $x0] [um $x1] [um $tap]]
      }
    }
  }

  # The TDO flop and its port buffer sit in the west margin
  set west_edge [[[lindex $parts 0 1] getBBox] xMin]
  set net [[$block findBTerm $tdo_port] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      fail "nothing drives $tdo_port"
      break
    }
    if {[[$driver getBBox] xMax] > $west_edge} {
      fail "[$driver getName] on the way to $tdo_port lies outside the west margin"
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
}

# Scan: every flop a scan flop but the exclusions, on one chain from a scan_in port to its
# scan_out port; a chain may pass through a partition from its scan_in to its scan_out pin
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $visited [$current getId]]} continue
    dict set visited [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] in $::scan_outputs} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list $inst $index]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master] || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set on_chain {}
foreach input $scan_inputs output $scan_outputs {
  set net [[$block findBTerm $input] getNet]
  set length 0
  set passes {}
  set last ""
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain from $input splits or ends after $length flops ([llength $sinks] scan sinks)"
      break
    }
    set sink [lindex $sinks 0]
    if {$sink eq $output} {
      break
    }
    if {$sink in $scan_outputs} {
      fail "chain from $input ends at $sink, not $output"
      break
    }
    if {[llength $sink] == 2} {
      lassign $sink part index
      lappend passes "[$part getName]/$index"
      set net [[$part findITerm "scan_out\[$index\]"] getNet]
      if {$net eq "NULL"} {
        fail "chain from $input enters [$part getName] and does not leave it"
        break
      }
      continue
    }
    if {[dict exists $on_chain [$sink getName]]} {
      fail "chain from $input loops at [$sink getName]"
      break
    }
    dict set on_chain [$sink getName] $input
    incr length
    set last $sink
    set net [[$sink findITerm Q] getNet]
  }
  puts "scan chain $input to $output: $length flops[expr {[llength $passes] ? ", through [join $passes]" : ""}]"
  foreach pattern $synchronizer_first_stages {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      fail "chain from $input leaves the level on the synchronizer stage [$last getName]"
    }
  }
}
set flops 0
set excluded 0
set clocked_out {}
foreach clock [scan_excluded_clocks] {
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    dict set clocked_out [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_s?df} [$master getName]]} continue
  set skip [dict exists $clocked_out [$inst getName]]
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  incr flops
  if {[$master findMTerm SCD] eq "NULL"} {
    fail "flop [$inst getName] is a plain [$master getName]"
  } elseif {![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
}
puts "scan: $flops flops on [llength $scan_inputs] chains hold [dict size $on_chain], $excluded excluded"

if {$failures} {
  puts "check_floorplan $design: $failures failures"
  exit 1
}
puts "check_floorplan $design: PASS"
