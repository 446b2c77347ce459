# Wenatchee-FTR top level, one file for the modes func, shift and mbist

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

# Clocks
set core_period [expr {$mode eq "shift" ? 40.0 : 8.333}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
create_clock -name tap_tck -period 100.0 [get_ports tap_tck]
set_clock_uncertainty -setup 0.25 [get_clocks {clk reg_clk tap_tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk tap_tck}]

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
    # The resets stay inactive during shift, since test mode routes them straight to every register.
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports reg_rst_n]
    set_case_analysis 1 [get_ports tap_trst_n]
} else {
    # Scan enable and test mode are held low in functional and MBIST operation.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slope and phase streams
# In shift the streams carry no frames, so they take a fifth of the shift period like the
# other core ports.
set core_clock [at_mean_arrival clk]
set slope_budget [expr {$mode eq "shift" ? 0.2 * $core_period : 3.3}]
set phase_budget [expr {$mode eq "shift" ? 0.2 * $core_period : 3.75}]

set_input_delay {*}$core_clock -min 0.0 [get_ports {slope_valid slope_data slope_last}]
set_input_delay {*}$core_clock -max $slope_budget [get_ports {slope_valid slope_data slope_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports slope_ready]
set_output_delay {*}$core_clock -max $slope_budget [get_ports slope_ready]

set_input_delay {*}$core_clock -min 0.0 [get_ports phase_ready]
set_input_delay {*}$core_clock -max $phase_budget [get_ports phase_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports {phase_valid phase_data phase_last}]
set_output_delay {*}$core_clock -max $phase_budget [get_ports {phase_valid phase_data phase_last}]

# Scan
set scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out]

# Register port
set register_clock [at_mean_arrival reg_clk]
set_input_delay {*}$register_clock -min 0.0 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay {*}$register_clock -max 20.0 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register_clock -max 20.0 [get_ports {reg_ack reg_rdata}]

# TAP
set tap_clock [at_mean_arrival tap_tck]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_clock -max 50.0 [get_ports {tap_tms tap_tdi}]
# TDO changes on the falling edge of TCK (IEEE 1149.1), so its budget counts from that edge
# and leaves the half period before the tester samples it on the next rising edge.
set_output_delay {*}$tap_clock -clock_fall -min 0.0 [get_ports tap_tdo]
set_output_delay {*}$tap_clock -clock_fall -max 50.0 [get_ports tap_tdo]

# Asynchronous resets
# Each raw reset is asserted asynchronously and reaches only its own domain's reset
# synchronizer, so it is bounded like a crossing from a zero input delay, and its removal
# is not checked.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_input_delay 0.0 -clock tap_tck [get_ports tap_trst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports reg_rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n tap_trst_n}]

# Clock domain crossings
# The TAP clock is asynchronous to the core in every mode. Its crossings pass through
# synchronizers, so the data delay is bounded to one functional core period (8.333 ns)
# and hold is not checked.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]

if {$mode eq "shift"} {
    # In shift every scan flop takes its scan input, so data between the register port and
    # the core reaches only D pins that are not selected, and their hold is not checked there.
    # The chains' own crossings, through lockup latches into scan inputs, stay timed.
    foreach {launch capture} {reg_clk clk clk reg_clk} {
        set unselected {}
        foreach pin [all_registers -clock $capture -edge_triggered -data_pins] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend unselected $pin
            }
        }
        set_false_path -hold -from [get_clocks $launch] -to $unselected
    }

    # The test enable holds every clock gate open in shift, so a gate's enable is unselected
    # too. Every gate but the register port's two is on clk, and only register port data
    # crosses into a core gate's enable (the staging gate's). The gating checks of enables from
    # the gate's own clock stay timed.
    set core_gates [get_cells -filter "ref_name == sg13g2_slgcp_1 && full_name !~ u_reg_port.*"]
    set_false_path -hold -from [get_clocks reg_clk] \
        -to [get_pins -of_objects $core_gates -filter "lib_pin_name == GATE"]
} else {
    # The register port clock is asynchronous to the core except in shift, where the tester
    # drives both from one 25 MHz clock and the chains that cross between them need hold.
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}
