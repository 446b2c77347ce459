# Wenatchee-FTR partition, one file for the modes func, shift and mbist

source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift mbist}} {
    error "SIGNOFF_MODE is $mode, not one of func, shift or mbist"
}

# Clock
set core_period [expr {$mode eq "shift" ? 40.0 : 8.333}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "shift"} {
    # The tester holds scan enable and test mode high for the whole load and unload.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    # The reset stays inactive during shift, because the top then passes the raw core reset.
    set_case_analysis 1 [get_ports rst_n]
} else {
    # Scan enable and test mode are held low at the top's ports in functional and MBIST operation.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Timing views for the top are written with SDC_TIMING_VIEW=1, which leaves clk without a
# driver, because write_timing_model would add that cell's delay to every arc of the view.
if {[info exists ::env(SDC_TIMING_VIEW)] && $::env(SDC_TIMING_VIEW)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Top interface budgets
# Every top connection has a register at the pin on both sides. Outside, a path takes at most
# about 2.5 ns for 2 mm of repeated Metal5, the crossbar select, setup and 1 ns of clock offset
# between the levels, and inside about 0.6 ns. The spare cycle is split evenly, which leaves
# 5.0 ns outside and 3.08 ns inside.
set core_clock [at_mean_arrival clk]
set top_inputs [get_ports {seq_start seq_pass seq_first seq_hold xi_valid xi_data0 xi_data1 wt_data bist_start bist_inject}]
set top_outputs [get_ports {seq_done xo_valid xo_dest xo_data0 xo_data1 wt_req wt_addr bist_done bist_fail}]
set_input_delay {*}$core_clock -min 0.0 $top_inputs
set_input_delay {*}$core_clock -max 5.0 $top_inputs
set_output_delay {*}$core_clock -min 0.0 $top_outputs
set_output_delay {*}$core_clock -max 5.0 $top_outputs

# The reset reaches every register, so it gets 4.08 ns inside for its buffer tree.
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$core_clock -max 4.0 [get_ports rst_n]

# Scan
set scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out]

# Partition identity
# part_id is tied to a different constant at each instance, so case analysis cannot describe
# it. It never changes (the partition asserts that in every simulation), so it is bounded to
# one period from a zero input delay with no hold check, which keeps its paths finite without
# timing them as a live input.
set_input_delay 0.0 -clock clk [get_ports part_id]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports part_id]
set_false_path -hold -from [get_ports part_id]
