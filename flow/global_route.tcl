# Global routing and timing repair on its parasitics

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count [expr {[info exists flow_thread_count] ? $flow_thread_count : 8}]
set out $::env(OUT_DIR)
set stage global_route
set start [clock seconds]
read_db $out/clock_tree.odb

# Mirror the tree stage's legal placement, here where the placer starts
# from the database and flips the same cells in every run
optimize_mirroring
set ::clock_tree_built 1
set read_sdc_later 1
source flow/timing_corners.tcl
# A level whose routed wires the platform's layer capacitances misjudge
# names its own, in fF/um, for this stage's estimate and repair
if {[info exists global_route_layer_capacitance]} {
    # set_layer_rc with only a capacitance zeroes the resistance, so each
    # corner keeps its resistance here and takes the capacitance in F/m
    foreach {name capacitance} $global_route_layer_capacitance {
        set layer [[ord::get_db_tech] findLayer $name]
        foreach scene [sta::scenes] {
            est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] [expr {$capacitance * 1e-9}]
        }
    }
}
if {[info exists partition_obstruction_file]} {
    source flow/partition_obstructions.tcl
}

# Reserve routing resources by layer. M2 loses most to pin access and the
# M1 rails' vias, so it gets the largest share. A level with few cells under
# its routes sets its own shares in global_route_adjustments.
set layer_adjustments {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20}
if {[info exists global_route_adjustments]} {
    set layer_adjustments $global_route_adjustments
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route. A level whose overflow only the detailed router can settle names
# global_route_overflow_iterations: the router then stops after that many
# rip-up iterations and keeps its overflow, which this stage's report gives.
set route_args {}
if {[info exists global_route_overflow_iterations]} {
    set route_args [list -allow_congestion -congestion_iterations $global_route_overflow_iterations]
}
pin_access
tee -file $out/${stage}_usage.log \
    [concat global_route -congestion_report_file $out/congestion.rpt -verbose $route_args]

# Repair slew and capacitance, then timing, on the routed parasitics. Read
# the constraints once those are in, so that the port budgets count from the
# register that the sign-off picks.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
repair_design -slew_margin 10 -cap_margin 10
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# Legalize the repaired cells and route their nets again
global_route -start_incremental
detailed_placement
check_placement -verbose
tee -file $out/${stage}_usage.log -append \
    [concat global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt -verbose $route_args]
estimate_parasitics -global_routing

source flow/report_stage.tcl

# Report the routing resources and overflow by layer
set file [open $report_path a]
puts $file "\nlayer adjustments $layer_adjustments"
close $file
exec sh -c "sed -n '/Final congestion report/,/^Total/p' $out/${stage}_usage.log >> $report_path"

# Connect the supplies of cells added by this stage
global_connect

write_db $out/global_route.odb
puts "runtime_s [expr {[clock seconds] - $start}]"
