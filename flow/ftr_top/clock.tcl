source [file dirname [info script]]/setup.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf*}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Partition and SRAM clock pins stay off the register tree while it is built; the trunks
# reach the partitions and the SRAMs hang on the tree afterwards
set block [ord::get_db_block]
set bank_clock_pins {A_CLK A_BIST_CLK}
set parts [part_instances]
set banks {}
foreach part $parts {
  [$part findITerm $clock_pin] disconnect
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend banks $inst
    foreach pin $bank_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}

# Register trees of clk, reg_clk and tap_tck
# Liberty allows a fanout of 8, clock nets included. The leaves are buf_2, as in the partition
# (runs/power_1.rst). Clock gates, which the builder clusters as macros (up to 833 um across by
# default), cluster within 100 um as in the partition.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_2 -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -macro_clustering_max_diameter 100 -distance_between_buffers 100 \
  -repair_clock_nets -dont_use_dummy_load

# The register tree's root buffer (clkbuf_regs_*) drives only the tree's first buffer, and the
# builder sets the two side by side (7 um apart in top_route_14). Both want the middle of the
# top's registers, which lies over the mask SRAM, and legalization puts each on the nearer free
# row: in top_route_15 the root went south of the SRAM and the first buffer north, 153 um apart
# round it, with 0.067 pF on the root's output, and the top's registers spread over 0.717 ns
# after routing against 0.403 ns (the flat skew then read 1.029 ns). The root goes beside its
# load, on the load's side.
proc register_roots_beside_loads {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_regs_* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    lassign [$inst getLocation] x y
    lassign [$load getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) <= [ord::microns_to_dbu 20.0]} continue
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$load_x - $width - [ord::microns_to_dbu 0.96]}] $load_y
    puts [format "clock root %s moved beside %s, %.1f um" [$inst getName] [$load getName] \
      [ord::dbu_to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]]]
  }
}
register_roots_beside_loads

buffer_far_sinks 200 100

# Each clock gate beside the root buffer of the tree below it. The placer leaves a gate by its
# enable logic: in top_route_4 the MBIST gate stood 150 um from both its driver and its
# subtree's root, and its weak output (slgcp_1) drove 66 fF routed, 0.42 ns of slew, which the
# placement estimate read as 22 fF; its 302 registers arrived 0.37 ns after the rest.
proc gates_beside_subtrees {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} continue
    set root [lindex $loads 0]
    lassign [$root getLocation] x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width - [ord::microns_to_dbu 0.96]}] $y
    puts "clock gate [$inst getName] moved beside [$root getName]"
  }
}
gates_beside_subtrees

# Port budgets now count from the tree's mean arrival. Clock wires are estimated as Metal5,
# which the trunks and the trees' inner nets take.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

# Strong drivers on long tree nets, a fanout of 8 at most, then gated branches within 0.08 ns
# of the latest one
upsize_long_clock_drivers 250
split_clock_fanout 8
pad_clock_gates 0.08 0

# Trunks: the port feeds a buffer under the pin, which runs down the P1/T channel to the
# root chain and the root at mid-height. From the root, a branch runs east to the top's
# register tree and one to each partition's clock pin; P0's branch crosses P1 and P3's
# crosses P2 without a cell, with a buffer in the channel beyond.
set port_net [[$block findBTerm $clock_pin] getNet]
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
set channel_x [dbu [expr {($part_x(1) + $part_width + $t_x) / 2}]]
set root_y [dbu [expr {$part_y + $part_height / 2}]]
set trunk_nets {}
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $net
  return $net
}

set pin_net [trunk_net clock_trunk_pin]
set root_net [trunk_net clock_trunk_root]
clock_cell clock_trunk_pin_buffer sg13g2_buf_8 $channel_x [dbu [expr {$core_top - [rows 2]}]] $port_net $pin_net
set root [clock_cell clock_trunk_root_buffer sg13g2_buf_16 $channel_x $root_y $pin_net $root_net]

set tree_net [trunk_net clock_trunk_tree]
set tree_driver [clock_cell clock_trunk_tree_buffer sg13g2_buf_8 $channel_x $root_y $root_net $tree_net]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $tree_net
}

# Each partition: a branch buffer at the root (P0, P1) or in the T/P2 channel (P2, P3), and
# a leaf buffer beside the clock pin, in the channel that the pin faces
proc beside_pin {part} {
  set pin [[$part findITerm $::clock_pin] getBBox]
  set box [$part getBBox]
  set gap [dbu 4.0]
  if {[$pin xCenter] - [$box xMin] > [$box xMax] - [$pin xCenter]} {
    return [list [expr {[$box xMax] + $gap}] [$pin yCenter]]
  }
  return [list [expr {[$box xMin] - $gap - [dbu 8.0]}] [$pin yCenter]]
}
set east [trunk_net clock_trunk_east]
clock_cell clock_trunk_east_buffer sg13g2_buf_16 $channel_x $root_y $root_net $east
set east_x [dbu [expr {($t_x + $t_width + $part_x(2)) / 2}]]
foreach part $parts column {0 1 2 3} {
  set name clock_trunk_[string map {\\ "" [ _ ] _ . _} [$part getName]]
  set net [trunk_net $name]
  [$part findITerm $clock_pin] connect $net
  set leaf_input [trunk_net ${name}_leaf]
  lassign [beside_pin $part] x y
  clock_cell ${name}_leaf_buffer sg13g2_buf_8 $x $y $leaf_input $net
  if {$column < 2} {
    set branch($column) [clock_cell ${name}_branch_buffer sg13g2_buf_8 $channel_x $root_y $root_net $leaf_input]
  } else {
    set branch($column) [clock_cell ${name}_branch_buffer sg13g2_buf_8 $east_x $root_y $east $leaf_input]
  }
}

# Delay cells in front of a trunk cell until the measure reaches the target at the slow
# corner: the longest cell that does not overshoot by more than half the tolerance each time
proc pad_branch {cell measure target tolerance} {
  set block [ord::get_db_block]
  lassign [$cell getLocation] x y
  estimate_parasitics -placement
  set value [{*}$measure]
  set count 0
  while {$target - $value > $tolerance / 2 && $count < 12} {
    set input [[$cell findITerm A] getNet]
    set name [$cell getName]_delay_$count
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    [$cell findITerm A] connect $delayed
    set delay [clock_cell $name sg13g2_buf_2 $x $y $input $delayed]
    set fits 0
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      $delay swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set trial [{*}$measure]
      if {$trial - $target <= $tolerance / 2} {
        set value $trial
        set fits 1
        break
      }
    }
    if {!$fits} {
      [$cell findITerm A] connect $input
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    lappend ::trunk_nets $delayed
    incr count
  }
  puts [format "%s: %.3f ns for %.3f ns, %d delay cells" [$cell getName] $value $target $count]
  return $value
}

proc top_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {1e9 * [dict get $means slow]}]
}

# Targets at slow: the registers of both levels at 5.1 ns, so each partition's pin its own
# latency earlier. The top's branch is padded first, until it is that latency longer than the
# slowest partition branch, each with its routed growth; the other branches then catch up, and
# the root chain, common to every branch, makes up the rest.
# The placement estimate is light on the top's tree, whose leaf nets route on the signal
# layers: in clean run 9, with the gated branches, the top's registers arrived 0.49 ns later
# after routing than this estimate gave, and the clock pins of P0 to P3 0.15, 0.11, 0.20 and
# 0.24 ns later (top_route_2 had read 0.40 and 0.13 to 0.18 ns without the gates). The east
# branches run longer on the signal layers, and in clean run 9 P2 and P3 came 0.12 ns after P0
# and P1. The targets allow for each branch's growth.
set routed_tree_growth 0.49
set routed_trunk_growth {0.15 0.11 0.20 0.24}
set insertion [expr {5.1 - $routed_tree_growth}]
set latency [env_or PART_CLOCK_LATENCY $::part_clock_latency]
set tolerance 0.1
estimate_parasitics -placement
set latest 0.0
foreach part $parts column {0 1 2 3} {
  set growth [lindex $routed_trunk_growth $column]
  set latest [expr {max($latest, [clock_arrival [$part getName]/$clock_pin slow] + $growth)}]
}
pad_branch $tree_driver top_mean [expr {$latest + $latency - $routed_tree_growth}] $tolerance
set tree_mean [top_mean]
foreach part $parts column {0 1 2 3} {
  set growth [lindex $routed_trunk_growth $column]
  pad_branch $branch($column) [list clock_arrival [$part getName]/$clock_pin slow] \
    [expr {$tree_mean - ($latency - ($routed_tree_growth - $growth))}] $tolerance
}
pad_branch $root top_mean $insertion $tolerance

# Double width and spacing on the trunks' layers
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2 * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [concat [list $port_net] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# SRAMs clocked 0.6 ns ahead of their registers, which gives the read path the time that
# the SRAMs' clock-to-output takes and covers their input hold at the slow corner
foreach bank $banks {
  hang_macro_clock $clock_pin $bank $bank_clock_pins 0.6 0.1
}

# The tree builder's repair of long clock wires can leave a buffer over a partition, where
# there are no rows, and too far from a channel for the legalizer's reach (top_route_6's first
# tree: a buf_16 265 um inside P1). Such cells go to the nearer side of the partition first.
proc cells_off_partitions {} {
  set moved 0
  foreach part [part_instances] {
    set box [$part getBBox]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      set width [[$inst getMaster] getWidth]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        $inst setLocation [expr {[$box xMin] - $width - [ord::microns_to_dbu 2.0]}] $y
      } else {
        $inst setLocation [expr {[$box xMax] + [ord::microns_to_dbu 2.0]}] $y
      }
      puts "[$inst getName] moved off [$part getName]"
      incr moved
    }
  }
  return $moved
}
cells_off_partitions
detailed_placement
estimate_parasitics -placement
report_top_closure tree

# Setup and hold at both corners, then again without rebuffering where the first repair left
# a chain of buffers
repair_timing_free $test_controls -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100
set removed [remove_buffer_chains 4]
puts "buffer chains: $removed buffers removed"
if {$removed} {
  repair_timing_free $test_controls -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -skip_buffering
  puts "buffer chains after the second repair: [remove_buffer_chains 4] buffers removed"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_top_closure cts
save_stage cts
