# Scan chains stitched by placement, with lockup latches between clock domains and edges

# Flops grouped by clock and active edge; each group is ordered along horizontal strips,
# alternately west to east and east to west, from the south edge up
proc scan_order {exclude strip_height} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip_height]
  set order {}
  set seen {}
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    if {$clock in [scan_excluded_clocks]} continue
    foreach edge {rise fall} {
      set members {}
      foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        if {[dict exists $seen [$inst getName]]} continue
        set skip 0
        foreach pattern $exclude {
          if {[string match $pattern [$inst getName]]} {
            set skip 1
          }
        }
        if {$skip} continue
        dict set seen [$inst getName] 1
        lassign [$inst getLocation] x y
        set band [expr {$y / $strip}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend members [list $band $key $inst]
      }
      foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
        lappend order [list "$clock $edge" [lindex $member 2]]
      }
    }
  }
  return $order
}

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A latch open while the launching clock is low holds the data for half a cycle
proc scan_lockup {name data clock_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dllrq_1]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock_net
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

# The end of a chain is a port or an instance pin ({instance pin}). The RTL ties both low:
# the tie cell goes once nothing else hangs on it, and a buffer drives a port.
proc scan_connect_end {end data buffer_name} {
  set block [ord::get_db_block]
  if {[llength $end] == 2} {
    set iterm [[$block findInst [lindex $end 0]] findITerm [lindex $end 1]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $data
  } else {
    set old [[$block findBTerm $end] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $buffer_name]
    [$buffer findITerm A] connect $data
  }
  set loads [llength [$old getBTerms]]
  foreach other [$old getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {[llength $end] == 2 && $loads == 0 || [llength $end] == 1 && $loads == 1} {
    foreach driver [$old getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        error "scan end $end is driven by [$inst getName], not by a tie cell"
      }
      odb::dbInst_destroy $inst
    }
  }
  if {[llength $end] == 1} {
    [$buffer findITerm X] connect $old
  }
}

# Clocks whose flops stay out of the chains (setup's scan_exclude_clocks, none by default)
proc scan_excluded_clocks {} {
  if {[info exists ::scan_exclude_clocks]} {
    return $::scan_exclude_clocks
  }
  return {}
}

# Scan flops left out of the chains hold their scan inputs low
proc scan_tie_excluded {exclude} {
  set block [ord::get_db_block]
  set tielo [[ord::get_db] findMaster sg13g2_tielo]
  set count 0
  set clocked_out {}
  foreach clock [scan_excluded_clocks] {
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
      dict set clocked_out [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set patterns $exclude
    if {[dict exists $clocked_out [$inst getName]]} {
      set patterns {*}
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set tie [odb::dbInst_create $block $tielo scan_tie_$count]
        set low [odb::dbNet_create $block scan_tie_${count}_low]
        [$tie findITerm L_LO] connect $low
        [$inst findITerm SCD] connect $low
        [$inst findITerm SCE] connect $low
        incr count
        break
      }
    }
  }
  puts "scan exclusions: $count flops"
}

# A flop has a reset unless a tie cell holds its reset pin
proc scan_has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set driver [[$reset getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return [llength [[$reset getNet] getBTerms]]
  }
  return [expr {[[[$driver getInst] getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}}]
}

# Whether a flop's data input is known once reset is released: its cone, within a limit of
# gates, starts only at ports, tie cells and flops or latches with a reset
proc scan_known_after_reset {inst limit} {
  set front [list [[$inst findITerm D] getNet]]
  set seen {}
  set gates 0
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {$net eq "NULL"} {
      return 0
    }
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} continue
      return 0
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock]} {
      return 0
    }
    if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
      if {![scan_has_reset $cell]} {
        return 0
      }
      continue
    }
    if {[incr gates] > $limit} {
      return 0
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  return 1
}

# The flop that ends a chain must have a reset and known data after it, so that scan_out is
# known in functional operation, must be no synchronizer's first stage, and must run on the
# clock that the scan_out budget counts from (domain). The latest such member moves to the
# end. In top_route_3 the last chain ended on the register port's reset synchronizer, and
# scan_out[7] missed hold in shift by 2.1 ns.
proc scan_known_end {members no_chain_end domain} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $members $index] key inst
    if {$key ne $domain} continue
    set first_stage 0
    foreach pattern $no_chain_end {
      if {[string match $pattern [$inst getName]]} {
        set first_stage 1
      }
    }
    if {$first_stage || ![scan_has_reset $inst] || ![scan_known_after_reset $inst 40]} continue
    return [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  }
  error "no flop with a reset and known data can end the chain"
}

# Stitch the flops into chains from their starts to their ends. A start is a scan_in port or
# a partition's chain output ({instance pin}), whose chain runs in part_domain; an end is a
# scan_out port or a partition's chain input. With known_end, each chain ends on a flop that
# has a reset and known data after it.
proc stitch_scan_chains {enable_port in_ports out_ports exclude no_chain_end {part_domain ""} {strip_height 75} {known_end 0}} {
  set block [ord::get_db_block]
  set order [scan_order $exclude $strip_height]
  set chains [llength $in_ports]
  set length [expr {([llength $order] + $chains - 1) / $chains}]
  set enable [[$block findBTerm $enable_port] getNet]
  set latches 0

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {$known_end} {
      set members [scan_known_end $members $no_chain_end $part_domain]
    }
    # A chain never ends on a synchronizer's first stage
    set last [lindex $members end 1]
    foreach pattern $no_chain_end {
      if {[string match $pattern [$last getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      }
    }

    set start [lindex $in_ports $chain]
    if {[llength $start] == 2} {
      set part [$block findInst [lindex $start 0]]
      set data [scan_net [$part findITerm [lindex $start 1]] scan_from_$chain]
      set group $part_domain
      set clock_net [[$part findITerm $::clock_pin] getNet]
    } else {
      set data [[$block findBTerm $start] getNet]
      set group ""
      set clock_net ""
    }
    foreach member $members {
      lassign $member key inst
      if {$group ne "" && $key ne $group} {
        set data [scan_lockup scan_lockup_${chain}_$latches $data $clock_net]
        incr latches
      }
      [$inst findITerm SCD] connect $data
      [$inst findITerm SCE] connect $enable
      set data [scan_net [$inst findITerm Q] scan_q_[$inst getId]]
      set group $key
      set clock_net [[$inst findITerm CLK] getNet]
    }

    # A partition's chain runs in part_domain, so a chain that enters it from another gets a lockup
    if {[llength [lindex $out_ports $chain]] == 2 && $group ne $part_domain} {
      set data [scan_lockup scan_lockup_${chain}_$latches $data $clock_net]
      incr latches
    }
    scan_connect_end [lindex $out_ports $chain] $data scan_out_buffer_$chain
    puts "scan chain $chain: [llength $members] flops, [join $start /] to [join [lindex $out_ports $chain] /]"
  }
  puts "scan lockup latches: $latches"
  scan_tie_excluded $exclude
}
