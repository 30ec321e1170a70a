# Hold repair on the routed database

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count [expr {[info exists flow_thread_count] ? $flow_thread_count : 8}]
set out $::env(OUT_DIR)
set stage route_repair
set start [clock seconds]

# Start from the routed database, and from the result of the last round when
# a round left hold short
set repair_round 1
set input detail_route
if {[info exists ::env(REPAIR_ROUND)]} {
    set repair_round $::env(REPAIR_ROUND)
    set input $stage
}
puts "hold repair round $repair_round on $input.odb"
read_db $out/$input.odb
set ::clock_tree_built 1

# Read the constraints only once the routed parasitics are in, as the
# sign-off does. The port budgets count from the register nearest the mean
# clock arrival (the sign-off's at_mean_arrival), which the constraints pick
# when they are read. Read before the parasitics, the top's constraints
# picked a register clocked 10.7 ps before the sign-off's, and route repair
# read +9.4 ps where sign-off S17 read -1.3 ps on the same database.
set read_sdc_later 1
source flow/timing_corners.tcl
set block [ord::get_db_block]

# Time on the routed parasitics of each corner. The macros' clock nets run
# longer after routing than their estimate, which costs hold at their inputs.
foreach scene {slow fast} {
    read_spef -corner $scene $out/$input.spef
}
read_sdc $::env(SDC)
source flow/reroute.tcl

# Note each net's pins and each cell's place and master before the repair
note_design $block


# Repair hold at both corners. The constraints already hold 8 ps of hold
# uncertainty, and the margin covers flat timing, which reads hold inside
# the partition 4 to 6 ps worse than the partition alone.
set setup_margin 20
set hold_margin 6
global_route -start_incremental

# Bring the partition's early port registers toward the mean arrival, once
# incremental global routing sees the new nets
set port_skew [expr {[info exists port_leaf_limit] && $repair_round == 1}]
if {$port_skew} {
    source flow/port_skew.tcl
}

# Repair slew and capacitance on the extracted wires, since the detailed
# router's layers can differ from those that global routing estimated
repair_design -slew_margin 0 -cap_margin 0
set design_cells [new_cell_count $block]
puts "design repair cells inserted: $design_cells"

# Repair setup misses first, at the level's route_repair_setup_margin (no
# margin unless the level sets one), which leaves a level that meets setup
# untouched. At the top, one register path still missed by 23 ps after
# global routing (run T11). Buffer removal is left out: it crashed the
# top's second round of repair (segmentation fault in the resizer's unbuffer
# move on a stream leg, run R1).
set route_setup_margin 0
if {[info exists route_repair_setup_margin]} {
    set route_setup_margin $route_repair_setup_margin
}
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
set setup_cells [expr {[new_cell_count $block] - $design_cells}]
puts "setup repair cells inserted: $setup_cells"

repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
set hold_buffers [expr {[new_cell_count $block] - $setup_cells - $design_cells}]
puts "hold buffers inserted: $hold_buffers"

# Stop when a further round finds nothing to insert, since the last round's
# database and report then stand
if {$repair_round > 1 && $hold_buffers == 0 && $setup_cells == 0 && $design_cells == 0} {
    set file [open $out/${stage}_rounds.txt a]
    puts $file "round $repair_round: no hold buffer inserted, the result of round [expr {$repair_round - 1}] stands"
    close $file
    puts "no hold buffer inserted in round $repair_round, stopping"
    exit
}

# Legalize the new and resized cells and route their nets again
legalize_changed $block
set moved_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        incr moved_cells
    }
}
puts "new, moved or resized cells: $moved_cells"
set rerouted [remove_changed_wires $block]
puts "nets to route again: [llength $rerouted]"
set routing_run [route_changed $block $stage $rerouted]
set violations [expr {$routing_run ? [drt::detailed_route_num_drvs] : 0}]
if {![design_is_routed -verbose]} {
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
if {$port_skew} {
    lassign [port_skew_measure $out/route_repair.odb $out/$stage.spef] mean offsets
    set port_skew_line [format "port skew         %.1f ps earliest, %.1f ps latest from the mean %.1f ps at SS, %d delay buffers" \
        [tcl::mathfunc::min 0.0 {*}[dict values $offsets]] [tcl::mathfunc::max 0.0 {*}[dict values $offsets]] $mean $port_skew_count]
    puts $port_skew_line
    set file [open $report_path a]
    puts $file $port_skew_line
    close $file
}

# Add this round to the record of the rounds, and copy the record into the report
set hold_worst [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
set rounds_path $out/${stage}_rounds.txt
set file [open $rounds_path [expr {$repair_round == 1 ? "w" : "a"}]]
puts $file [format "round %d: %d hold buffers, %d cells moved, %d nets routed again in %d routing runs,\
    %d router violations, setup %.1f ps at SS, %.1f ps at FF, hold %.1f ps at SS, %.1f ps at FF, %d s" \
    $repair_round $hold_buffers $moved_cells [llength $rerouted] $routing_run $violations \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -max -scene fast] \
    [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast] [expr {[clock seconds] - $start}]]
close $file
set file [open $report_path a]
puts $file "setup WNS FF      [format %.1f [sta::worst_slack -max -scene fast]] ps"
puts $file "\nhold margin       $hold_margin ps, setup margin $setup_margin ps, setup repair margin $route_setup_margin ps"
puts $file [exec cat $rounds_path]
puts $file "router violations $violations"
puts $file "runtime_s         [expr {[clock seconds] - $start}]"
close $file
puts "runtime_s [expr {[clock seconds] - $start}]"

# Repair again while hold is short of the margin. Rerouting moves the
# neighbours' coupling, so the routed slack can fall below the estimate. A
# new session is needed, because the router keeps its own copy of the design
# and would miss the cells added after its first run.
set max_repair_rounds 3
if {$hold_worst < $hold_margin} {
    if {$repair_round >= $max_repair_rounds} {
        puts "hold $hold_worst ps is still below $hold_margin ps after $repair_round rounds"
    } else {
        puts "hold $hold_worst ps is below $hold_margin ps, repairing again in a new session"
        set ::env(REPAIR_ROUND) [expr {$repair_round + 1}]
        exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
    }
}
