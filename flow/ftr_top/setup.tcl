# Top settings shared by every stage
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/ftr_top/closure.tcl

set design ftr_top
set build_dir [env_or BUILD_DIR build/ftr_top]
set report_dir $build_dir/reports
file mkdir $report_dir
set sdc_file [env_or SDC flow/sdc/ftr_top.sdc]
set_thread_count [env_or THREADS 4]
set corners {slow fast}

# Macros: the weight and mask SRAMs in T, and the partition's views from its placed database
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set weight_master RM_IHPSG13_1P_512x64_c2_bm_bist
set mask_master RM_IHPSG13_1P_256x16_c2_bm_bist
set part_master ftr_part
set part_view_dir [env_or PART_VIEWS build/ftr_part/abstract]
foreach corner {slow typ fast} {
  set extra_libs($corner) [list $part_view_dir/ftr_part_$corner.lib]
}
set sram_halo_side [sites 24]

# Mean clock latency from a partition's clk pin to its registers at the slow corner, which the
# trunks to the partitions' clock pins allow for. On the routed partition's views make passes
# the mean of the partition's final report (1.694 ns in release 1.2); 1.75 ns, which sign-off
# read on part_route_2, serves the placed estimate views.
set part_clock_latency 1.75
if {[info exists ::env(PART_CLOCK_LATENCY)] && ![string is double -strict $::env(PART_CLOCK_LATENCY)]} {
  error "PART_CLOCK_LATENCY is set to '$::env(PART_CLOCK_LATENCY)', which is not a latency"
}
set sram_halo_pins [rows 3]

# Electrical repair keeps a fifth of the slew and capacitance limits for the difference
# between the estimates and the routed wires. Nets are split only beyond 1,500 um, about the
# repeater distance that repair_design finds best here (RSZ-0065 reads 1,471 um); at 300 um it
# added 4,828 buffers, and global routing of the top no longer converged.
set repair_design_args {-max_wire_length 1500 -slew_margin 20 -cap_margin 20}

# Signals on Metal1 to TopMetal1; TopMetal2 belongs to the chip
set signal_layers Metal2-TopMetal1
set supply_layer TopMetal1

# The clock trunks and the inner nets of the trees run on Metal4 and Metal5; nets into
# register and macro clock pins take the signal layers
set clock_pin clk
set clock_layers Metal4-Metal5

# Core below the north margin, which holds the supply collectors
set core_top [microns [expr {$die_height - [rows $north_margin_rows]}]]

# Pins: slope, clock and reset over the P1/T channel on the north edge, phase over the
# T/P2 channel on the south edge, register port, TAP and scan on the west edge
set north_channel_pins {clk rst_n slope_*}
set south_channel_pins {phase_*}
set west_pins {reg_* tap_* scan_* test_mode}
set tdo_port tap_tdo

# Scan: chain k runs through chain k mod 2 of partition k div 2 and then through the top's
# flops; the TAP controller stays out of the chains
set scan_enable scan_en
set test_controls {scan_en test_mode}
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
# The TAP and every flop on its clock stay out of the chains, as in IEEE 1149.1; the tester
# drives tap_tck on its own, so a chain through them would not shift with the core clock
set scan_exclude {u_tap.*}
set scan_exclude_clocks {tap_tck}
set synchronizer_first_stages {*.meta_reg *.meta?*_reg}
set scan_domain "clk rise"
