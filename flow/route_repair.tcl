# Timing repair on the routed database

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count 8
set out $::env(OUT_DIR)
set stage route_repair
set start [clock seconds]
read_db $out/detail_route.odb
set ::clock_tree_built 1
source flow/timing_corners.tcl
set block [ord::get_db_block]

# Time on the routed parasitics of each corner. The macros' clock nets run
# longer after routing than their estimate, which costs hold at their inputs.
foreach scene {slow fast} {
    read_spef -corner $scene $out/detail_route.spef
}

# Note each net's pins and each cell's place before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
}

# Repair hold at both corners, keeping the setup margin
set setup_margin 10
set hold_margin 10
global_route -start_incremental
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Remove the wires of every net whose pins changed or moved, so that the
# router routes them again
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $places_before [$inst getName]] ||
            [dict get $places_before [$inst getName]] ne [$inst getLocation]} {
            set moved 1
        }
    }
    if {$moved && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "nets to route again: $changed"
global_route -end_incremental -congestion_report_file $out/congestion_$stage.rpt

# Route the changed nets
detailed_route -output_drc $out/${stage}_drc.rpt -output_maze $out/${stage}_maze.log -verbose 1
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
    error "unrouted nets left after detailed routing"
}
global_connect

# Write the database before extraction, which drops the router's patches
write_db $out/route_repair.odb

# Time the repaired design on extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef
foreach scene {slow fast} {
    read_spef -corner $scene $out/$stage.spef
}
source flow/report_stage.tcl

set file [open $report_path a]
puts $file "\nnets routed again $changed"
puts $file "router violations $violations"
puts $file "runtime_s         [expr {[clock seconds] - $start}]"
close $file
puts "runtime_s [expr {[clock seconds] - $start}]"
