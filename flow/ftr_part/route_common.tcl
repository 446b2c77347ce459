# The partition's routing, shared by its route stages (route.tcl) and its ECO rounds (eco.tcl)
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set step [env_or ROUTE_STEP global]
set drc_report $report_dir/route_drc.rpt

# In an ECO the router goes over the wires that stay, and some of them need routing again
# (eco_detailed_route)
proc route_detailed {} {
  if {[info exists ::eco_routing]} {
    eco_detailed_route -output_drc $::drc_report -verbose 1
  } else {
    detailed_route -output_drc $::drc_report -verbose 1
  }
}

# Metal2 carries most pin access, so it is kept thin for the detailed router. Metal3 is the
# only horizontal signal layer and takes every pin wire off the west edge two tracks apart,
# so it keeps its full capacity: at 0.15 the gcells along the input pins overflowed.
proc routing_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.0
  set_global_routing_layer_adjustment Metal4 0.15
}

# Every guide that the global router flagged as congested, replaced by the same guide unflagged
proc unflag_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  return $count
}

# Antenna repair, then detailed routing again, until check_antennas is clean
proc route_antennas {rounds} {
  for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    set unflagged [unflag_congested_guides]
    if {$unflagged} {
      puts "antenna round $round: $unflagged congested guides handed to the detailed router"
    }
    filler_placement $::fill_cells
    global_connect
    route_detailed
  }
}
