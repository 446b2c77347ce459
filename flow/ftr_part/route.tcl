source [file dirname [info script]]/route_common.tcl

if {$step eq "global"} {
  load_stage cts
  pad_cells
  set_propagated_clock [all_clocks]
  set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf*}

  # The top's wires reach the input pins from above and are not seen here, so every input
  # gets a diode beside the cell that it drives first
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set load [lindex [$net getITerms] 0]
    if {$load eq ""} continue
    lassign [[$load getInst] getLocation] x y
    set cell [odb::dbInst_create $block $diode [string map {[ _ ] _} [$bterm getName]]_diode]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
  }

  puts "bank input diodes: [macro_input_diodes $sram_masters $bank_halo_y]"
  detailed_placement
  global_connect

  routing_adjustments
  pin_access
  file delete $report_dir/grt_congestion.rpt
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $report_dir/grt_congestion.rpt
  set overflow [overflow_count $report_dir/grt_congestion.rpt]
  estimate_parasitics -global_routing
  report_closure grt_initial [list overflow_gcells $overflow]
  if {$overflow} {
    write_db $build_dir/grt_failed.odb
    error "global routing left $overflow congested gcells (see $report_dir/grt_congestion.rpt)"
  }

  # Repair with routed wire lengths; changed and moved cells are routed again. The router
  # starts before the repair, so that it takes every net that the repair changes: started
  # after it, the incremental route kept the old guides of buffered nets, and a repair that
  # read +0.166 ns came back as -0.649 ns. Detailed routing then read 0.46 and 0.26 ns below
  # the global route (clean runs 9 and 14), so setup is repaired to a margin of 0.4 ns.
  global_route -start_incremental
  repair_design_free $test_controls
  repair_timing_free $test_controls -setup_margin 0.4 -hold_margin 0.05 -repair_tns 100
  detailed_placement
  file delete $report_dir/grt_congestion.rpt
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
  set overflow [overflow_count $report_dir/grt_congestion.rpt]
  estimate_parasitics -global_routing
  puts [format "grt: setup %.3f ns after the first repair's incremental route" [sta::worst_slack -max -scene slow]]

  # A second setup pass on the routes of the first one's changes: the first repair read
  # +0.166 ns on its own estimate and -0.649 ns once its buffered nets were routed, and the
  # second brought that to -0.097 ns
  estimate_parasitics -global_routing
  if {[sta::worst_slack -max -scene slow] < 0.2} {
    global_route -start_incremental
    repair_timing_free $test_controls -setup -setup_margin 0.4 -repair_tns 100
    detailed_placement
    file delete $report_dir/grt_congestion.rpt
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
    set overflow [overflow_count $report_dir/grt_congestion.rpt]
  }

  # The antenna repair's own routes of its nets stay in the router, and the estimate then read
  # some nets far longer than a fresh global route does (0.347 against 0.066 pF in a
  # development run), so the report after it can read worse than the design is. It runs after
  # the timing repair all the same: before it, the timing repair stopped on EST-0104.
  estimate_parasitics -global_routing
  puts [format "grt: setup %.3f ns before the antenna repair" [sta::worst_slack -max -scene slow]]
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  check_placement -verbose
  set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.rpt]
  estimate_parasitics -global_routing
  report_closure grt [list overflow_gcells $overflow antenna_nets $antenna_nets]
  save_stage grt
} else {
  load_stage grt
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
  report_closure route [list router_markers [drc_count $drc_report] antenna_nets $antenna_nets]
}
