# Floorplan of a finished level against the specification; DB names its database
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/ftr_part/final.odb"}]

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
proc instances {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Every signal pin of the level on its edge, on one of its layers, within its span along the edge
proc check_pin {name box edge layers low high} {
  set layer [[$box getTechLayer] getName]
  switch $edge {
    west {set on_edge [expr {[$box xMin] == [$::die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]}
    north {set on_edge [expr {[$box yMax] == [$::die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
    south {set on_edge [expr {[$box yMin] == [$::die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
  }
  if {!$on_edge} {
    fail "pin $name is not on the $edge edge"
  } elseif {$along < $low || $along > $high} {
    fail [format "pin %s at %.2f um is outside %.2f to %.2f um of the %s edge" $name [um $along] [um $low] [um $high] $edge]
  }
  if {$layer ni $layers} {
    fail "pin $name on the $edge edge is on $layer, not [join $layers { or }]"
  }
  return $along
}

# Highest routing level that each signal net's wires reach, by the wires themselves
proc check_signal_layers {highest} {
  set limit [[$::tech findLayer $highest] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set routed 0
  set above {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        dict set above [$net getName] [$layer getName]
      }
    }
  }
  puts "$routed routed signal nets, [dict size $above] above $highest"
  if {!$routed} {
    fail "no signal net is routed, so the routing layers cannot be checked"
  }
  dict for {net layer} [lrange $above 0 19] {
    puts "  $net reaches $layer"
  }
  if {[dict size $above]} {
    fail "[dict size $above] signal nets are routed above $highest"
  }
}

if {[catch {read_db $database} message]} {
  puts "FAIL: cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set die [$block getDieArea]
puts "$design from $database"

if {$design eq "ftr_part"} {
  # Utilization: cell area over the core less the banks' part of it. The outline was sized
  # from the placed cells, at the whole number of rows nearest to 52% (a row moves it by
  # about 0.4 points), so the placed database is judged; the finished one, with its tree,
  # repair buffers and diodes, is reported. The banks sit flush with the outline, partly in
  # the core's inset.
  proc utilization {block} {
    set cell_area 0.0
    set macro_area 0.0
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} {
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$dx > 0 && $dy > 0} {
          set macro_area [expr {$macro_area + [um $dx] * [um $dy]}]
        }
      } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    return [list $cell_area [expr {100 * $cell_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]]
  }
  lassign [utilization $block] cell_area final_utilization
  puts [format "utilization %.1f%% finished (%.0f um2 of cells), reported only" $final_utilization $cell_area]
  set placed_database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "[file dirname $database]/place.odb"}]
  if {![file exists $placed_database]} {
    fail "no placed database $placed_database"
  } else {
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_database
    set placed_block [[$placed_db getChip] getBlock]
    if {[[$placed_block getDieArea] dx] != [$die dx] || [[$placed_block getDieArea] dy] != [$die dy]} {
      fail "$placed_database has another outline than $database"
    }
    lassign [utilization $placed_block] placed_area utilization
    puts [format "utilization %.1f%% placed (%.0f um2 of cells in %s)" $utilization $placed_area $placed_database]
    if {abs($utilization - 52.0) > 0.5} {
      fail [format "placed utilization %.1f%% is not within 0.5 points of 52%%" $utilization]
    }
  }

  # Banks: two along the north edge in R0 and two along the south edge in MX
  set banks [instances RM_IHPSG13_1P_512x32_c2_bm_bist]
  set north 0
  set south 0
  foreach bank $banks {
    set box [$bank getBBox]
    puts "bank [$bank getName] [$bank getOrient] at [um [$box xMin]] [um [$box yMin]]"
    if {[$box yMax] == [$die yMax] && [$bank getOrient] eq "R0"} {
      incr north
    } elseif {[$box yMin] == [$die yMin] && [$bank getOrient] eq "MX"} {
      incr south
    } else {
      fail "bank [$bank getName] in [$bank getOrient] is neither on the north edge in R0 nor on the south edge in MX"
    }
  }
  if {$north != 2 || $south != 2} {
    fail "$north banks along the north edge and $south along the south edge, not two and two"
  }

  # Pins: every signal on the west edge on Metal3, which faces T once placed, the clock at mid-height
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set row [dbu 3.78]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$bterm getName] eq "clk"} {
          check_pin clk $box west Metal3 [expr {$middle - $row}] [expr {$middle + $row}]
        } else {
          check_pin [$bterm getName] $box west Metal3 [$die yMin] [$die yMax]
        }
      }
    }
  }

  check_signal_layers Metal4
} elseif {$design eq "ftr_top"} {
  # Partitions from the west: P0 and P1 mirrored, P2 and P3 not, so that every pin edge faces T
  set parts {}
  foreach inst [instances ftr_part] {
    lappend parts [list [[$inst getBBox] xMin] $inst]
  }
  set parts [lmap entry [lsort -integer -index 0 $parts] {lindex $entry 1}]
  if {[llength $parts] != 4} {
    puts "FAIL: [llength $parts] partitions, not four"
    exit 1
  }
  foreach part $parts column {0 1 2 3} {
    set expected [expr {$column < 2 ? "MY" : "R0"}]
    puts "P$column [$part getName] [$part getOrient] at [um [[$part getBBox] xMin]]"
    if {[$part getOrient] ne $expected} {
      fail "P$column ([$part getName]) is [$part getOrient], not $expected"
    }
  }

  # Channels between neighbouring partitions; T's channels are taken as wide as theirs
  lassign [lmap part $parts {$part getBBox}] p0 p1 p2 p3
  set west_channel [expr {[$p1 xMin] - [$p0 xMax]}]
  set east_channel [expr {[$p3 xMin] - [$p2 xMax]}]
  puts [format "channels P0/P1 %.2f um, P2/P3 %.2f um, P1 to P2 %.2f um" \
    [um $west_channel] [um $east_channel] [um [expr {[$p2 xMin] - [$p1 xMax]}]]]
  foreach {name width} [list P0/P1 $west_channel P2/P3 $east_channel] {
    if {$width <= 0 || $width > [dbu 40]} {
      fail [format "channel %s is %.2f um wide, not over 0 and at most 40 um" $name [um $width]]
    }
  }
  set t_west [expr {[$p1 xMax] + $west_channel}]
  set t_east [expr {[$p2 xMin] - $east_channel}]

  # Partition pins: every signal pin on the instance's edge that faces T
  foreach part $parts column {0 1 2 3} {
    set box [$part getBBox]
    set away 0
    foreach iterm [$part getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {($column < 2 && [$pin xMax] != [$box xMax]) || ($column >= 2 && [$pin xMin] != [$box xMin])} {
        incr away
      }
    }
    if {$away} {
      fail "$away pins of [$part getName] are not on its edge that faces T"
    }
  }

  # SRAMs in T: a weight SRAM along its north edge (R0) and one along its south edge (MX),
  # the mask SRAM between them
  set weights [instances RM_IHPSG13_1P_512x64_c2_bm_bist]
  set masks [instances RM_IHPSG13_1P_256x16_c2_bm_bist]
  set north {}
  set south {}
  foreach sram [concat $weights $masks] {
    set box [$sram getBBox]
    puts "SRAM [$sram getName] [$sram getOrient] at [um [$box xMin]] [um [$box yMin]]"
    if {[$box xMin] < $t_west || [$box xMax] > $t_east} {
      fail "SRAM [$sram getName] lies outside T"
    }
  }
  foreach sram $weights {
    set box [$sram getBBox]
    if {[$box yMax] == [$p1 yMax] && [$sram getOrient] eq "R0"} {
      lappend north $sram
    } elseif {[$box yMin] == [$p1 yMin] && [$sram getOrient] eq "MX"} {
      lappend south $sram
    } else {
      fail "weight SRAM [$sram getName] in [$sram getOrient] faces into T from neither its north nor its south edge"
    }
  }
  if {[llength $north] != 1 || [llength $south] != 1} {
    fail "[llength $north] weight SRAMs along T's north edge and [llength $south] along its south edge, not one and one"
  } elseif {[llength $masks] != 1} {
    fail "[llength $masks] mask SRAMs, not one"
  } else {
    set mask [[lindex $masks 0] getBBox]
    if {[$mask yMin] < [[[lindex $south 0] getBBox] yMax] || [$mask yMax] > [[[lindex $north 0] getBBox] yMin]} {
      fail "the mask SRAM is not between the weight SRAMs"
    }
  }

  # Pins: slope, clk and rst_n over the P1/T channel, clk on Metal4 in its middle; phase over
  # the T/P2 channel; the register port, TAP, scan and test mode on the west edge
  set sides [list \
    {clk rst_n slope_*} north {Metal2 Metal4} [$p1 xMax] $t_west \
    {phase_*} south {Metal2 Metal4} $t_east [$p2 xMin] \
    {reg_* tap_* scan_* test_mode} west {Metal3 Metal5} [$die yMin] [$die yMax]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach {patterns edge layers low high} $sides {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} continue
      set placed 1
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set along [check_pin $name $box $edge $layers $low $high]
          if {$name eq "clk" && abs($along - ($low + $high) / 2) > [dbu 1]} {
            fail [format "clk at %.2f um is not in the middle of the P1/T channel (%.2f um)" [um $along] [um [expr {($low + $high) / 2}]]]
          }
          if {$name eq "clk" && [[$box getTechLayer] getName] ne "Metal4"} {
            fail "clk is on [[$box getTechLayer] getName], not Metal4"
          }
        }
      }
      break
    }
    if {!$placed} {
      fail "pin $name has no side in the specification"
    }
  }

  # Routing: signals up to TopMetal1; TopMetal2 belongs to the chip, so no net of the level uses it
  check_signal_layers TopMetal1
  set chip_layers 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        }
        if {[$layer getName] eq "TopMetal2"} {
          incr chip_layers
        }
      }
    }
  }
  if {$chip_layers} {
    fail "$chip_layers supply shapes reach TopMetal2, the chip's layer"
  }
} else {
  puts "FAIL: $database holds $design, neither ftr_part nor ftr_top"
  exit 1
}

if {$failures} {
  puts "floorplan $design: FAIL, $failures failures"
  exit 1
}
puts "floorplan $design: PASS"
