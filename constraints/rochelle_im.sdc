# Rochelle-IM top level constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    error "SIGNOFF_MODE is not set: give func, mbist, shift or flow"
}
if {$sdc_mode ni {func mbist shift flow}} {
    error "unknown SIGNOFF_MODE $sdc_mode: give func, mbist, shift or flow"
}

# Core clock
if {$sdc_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 889 [get_ports clk]
}
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros sit inside the partitions and have only a typical timing view. Derate them
# by 10% wherever their Liberty is loaded, as in a flat run across both levels.
set macro_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $macro_cells]} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# Test controls
set test_value [expr {$sdc_mode eq "shift" ? 1 : 0}]
# Hold test_mode at 1 in shift and at 0 otherwise, since the test controller sets it before a test.
set_case_analysis $test_value [get_ports test_mode]
if {$sdc_mode ne "flow"} {
    # Hold scan_en at 1 in shift and at 0 otherwise. The flow leaves it free so that hold repair sees the shift paths.
    set_case_analysis $test_value [get_ports scan_en]
}

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Range FFT input streams
set ports [get_ports {range*_tdata[*] range*_tuser range*_tlast range*_tvalid}]
set_input_delay {*}$outside -max 400 $ports
set_input_delay {*}$outside -min 0 $ports
set_output_delay {*}$outside -max 445 [get_ports range*_tready]
set_output_delay {*}$outside -min 0 [get_ports range*_tready]

# Radar cube output streams
set ports [get_ports {cube*_tdata[*] cube*_tuser[*] cube*_tlast cube*_tvalid}]
set_output_delay {*}$outside -max 445 $ports
set_output_delay {*}$outside -min 0 $ports
set_input_delay {*}$outside -max 400 [get_ports cube*_tready]
set_input_delay {*}$outside -min 0 [get_ports cube*_tready]

# Doppler cube read bus
set ports [get_ports {doppler_in_data[*] doppler_in_valid}]
set_input_delay {*}$outside -max 490 $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {doppler_out_data[*] doppler_out_valid}]
set_output_delay {*}$outside -max 445 $ports
set_output_delay {*}$outside -min 0 $ports

# MBIST status
set_output_delay {*}$outside -max 445 [get_ports mbist_done]
set_output_delay {*}$outside -min 0 [get_ports mbist_done]
set ports [get_ports {mbist_fail[*] status_error[*]}]
set_output_delay {*}$outside -max 200 $ports
set_output_delay {*}$outside -min 0 $ports

# Scan chains, with the tester's shift budget in shift. Outside shift the
# chains are not read; 200 ps is the least output budget that the sign-off
# accepts for a port (a trial of 100 ps for scan_out failed its sdc check).
if {$sdc_mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 200
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous MBIST start
set_input_delay 0 -clock clk [get_ports mbist_en]
# mbist_en enters a synchronizer, so bound its wire instead of timing it against the clock.
set_max_delay 400 -ignore_clock_latency -from [get_ports mbist_en]
# Skip its hold check, since the synchronizer resolves any arrival.
set_false_path -hold -from [get_ports mbist_en]

# Reset. In shift, test_mode bypasses the synchronizer and the tester drives rst_n
# in step with the shift clock.
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$outside -max 4000 [get_ports rst_n]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
} else {
    set_input_delay 0 -clock clk [get_ports rst_n]
    # rst_n enters the reset synchronizer, so bound its wire instead of timing it against the clock.
    set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
    # Skip its hold check, since the synchronizer resolves any arrival.
    set_false_path -hold -from [get_ports rst_n]
}

# Bound scan_en in the flow
if {$sdc_mode eq "flow"} {
    set_input_delay 0 -clock clk [get_ports scan_en]
    # scan_en is quasi-static, so bound it by half the shift period as an asynchronous input.
    set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
    # Skip its hold check, since it changes only between shift and capture.
    set_false_path -hold -from [get_ports scan_en]
}
