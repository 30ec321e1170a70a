# Detailed routing

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count [expr {[info exists flow_thread_count] ? $flow_thread_count : 8}]
set out $::env(OUT_DIR)
set stage detail_route
set start [clock seconds]
read_db $out/global_route.odb
set ::clock_tree_built 1
set read_sdc_later 1
source flow/timing_corners.tcl
if {![grt::have_routes]} {
    error "global_route.odb holds no global routes"
}

# Route the signal nets along the global routes, on the layers that
# set_routing_layers gave (M2 to M6)
detailed_route -output_drc $out/${stage}_drc.rpt -output_maze $out/${stage}_maze.log \
    -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
    error "unrouted nets left after detailed routing"
}

# Write the database before extraction, which drops the router's patches
write_db $out/detail_route.odb

# Time the routed design on extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef
foreach scene {slow fast} {
    read_spef -corner $scene $out/$stage.spef
}
read_sdc $::env(SDC)
source flow/report_stage.tcl

set file [open $report_path a]
puts $file "\nrouter violations $violations"
puts $file "runtime_s         [expr {[clock seconds] - $start}]"
close $file
source flow/image.tcl
puts "runtime_s [expr {[clock seconds] - $start}]"
