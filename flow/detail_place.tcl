# Port buffers, electrical repair and detailed placement

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count [expr {[info exists flow_thread_count] ? $flow_thread_count : 8}]
set out $::env(OUT_DIR)
set stage detail_place
set start [clock seconds]

# Mirror the legal placement in a session of its own, started below. In the
# session that legalized it, optimize_mirroring read the placer's earlier
# state and flipped a different set of cells in each run: 5,117 and 5,114
# from one database, where a session that reads that database flips 5,118
# in every run.
if {[info exists ::env(DETAIL_PLACE_MIRROR)]} {
    read_db $out/detail_place_legal.odb
    source flow/timing_setup.tcl
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    source flow/report_timing.tcl
    write_db $out/detail_place.odb
    source flow/image.tcl
    exit
}

read_db $out/scan_stitch.odb
source flow/timing_setup.tcl
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Give the legs between the port buffers and the partitions' scan pins
# their repeaters, now that the port buffers stand at the pins
if {[info exists leg_repeater_port_pins]} {
    set leg_pins $leg_repeater_port_pins
    set leg_status PLACED
    source flow/place_leg_repeaters.tcl
}

# Build trees on the quasi-static test nets that reach every register
if {[info exists fanout_tree_ports]} {
    source flow/fanout_tree.tcl
}

# Repair slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10

# Repair again with the test controls free. Case analysis holds them in the
# flow, so the nets behind them look constant, yet they switch in test.
if {[info exists case_free_ports]} {
    foreach port $case_free_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin 10 -cap_margin 10
    foreach port $case_free_ports {
        set_case_analysis 0 [get_ports $port]
    }
}

# Legalize, repair setup on the legal placement and legalize again
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

# Connect the supplies of cells added by this stage
global_connect
write_db $out/detail_place_legal.odb

# Mirror in a new session
set ::env(DETAIL_PLACE_MIRROR) 1
exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
puts "runtime_s [expr {[clock seconds] - $start}]"
