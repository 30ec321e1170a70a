# Channel partition constraints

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

# The macros have only a typical timing view, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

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

# Port budgets: what the built top takes on the worst copy, plus 50 ps
# of setup and 20 ps of hold margin, rounded up to 10 ps. The derivation
# is in the port budgets document, section Partition.

# Input stream from the top's ingress register
set ports [get_ports {in_tdata[*] in_tuser in_tlast in_tvalid}]
set_input_delay {*}$outside -max 410 $ports
set_input_delay {*}$outside -min 0 $ports
set_output_delay {*}$outside -max 620 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# Output stream to the top's egress register
set ports [get_ports {out_tdata[*] out_tuser[*] out_tlast out_tvalid}]
set_output_delay {*}$outside -max 620 $ports
set_output_delay {*}$outside -min -10 $ports
set_input_delay {*}$outside -max 400 [get_ports out_tready]
set_input_delay {*}$outside -min 0 [get_ports out_tready]

# Reset from the top's reset register
set_input_delay {*}$outside -max 320 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# MBIST command bus from the controller's registers
set ports [get_ports {mbist_req mbist_select[*] mbist_write mbist_read mbist_addr[*] mbist_checker
    mbist_wcode[*] mbist_mask[*] mbist_ecode[*]}]
set_input_delay {*}$outside -max 520 $ports
set_input_delay {*}$outside -min 0 $ports
set_output_delay {*}$outside -max 530 [get_ports mbist_ready]
set_output_delay {*}$outside -min 0 [get_ports mbist_ready]

# Fail bits and error flag pass to the top's pins
set ports [get_ports {mbist_fail[*] status_error}]
set_output_delay {*}$outside -max 490 $ports
set_output_delay {*}$outside -min -60 $ports

# Scan chains pass to the top's pins, with the tester's shift budget in shift
if {$sdc_mode eq "shift"} {
    set scan_in_budget 4350
    set scan_out_budget 4300
} else {
    set scan_in_budget 550
    set scan_out_budget 500
}
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Bound scan_en in the flow
if {$sdc_mode eq "flow"} {
    set_input_delay 0 -clock clk [get_ports scan_en]
    # scan_en is quasi-static, so bound it by half the shift period as an asynchronous input.
    set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
    # Skip its hold check, since it changes only between shift and capture.
    set_false_path -hold -from [get_ports scan_en]
}
