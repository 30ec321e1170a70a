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
# A level that names constraints_after_parasitics reads the constraints
# once the routed parasitics are in, as the sign-off does. Read before them,
# the top's constraints picked a port budget reference register clocked
# 10.7 ps before the sign-off's, and route repair read +9.4 ps where
# sign-off S17 read -1.3 ps on the same database.
if {[info exists constraints_after_parasitics]} {
    set read_sdc_later 1
}
source flow/timing_corners.tcl
set block [ord::get_db_block]

# Time on the routed parasitics of each corner. The macros' clock nets run
# longer after routing than their estimate, which costs hold at their inputs.
foreach scene {slow fast} {
    read_spef -corner $scene $out/$input.spef
}
if {[info exists read_sdc_later]} {
    read_sdc $::env(SDC)
}

# Note each net's pins and each cell's place and master before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
proc cell_state {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# Repair hold at both corners. The constraints already hold 8 ps of hold
# uncertainty, and the margin covers flat timing, which reads hold inside
# the partition 4 to 6 ps worse than the partition alone.
set setup_margin 20
set hold_margin 6
global_route -start_incremental

# Repair slew and capacitance on the extracted wires, since the detailed
# router's layers can differ from those that global routing estimated
repair_design -slew_margin 0 -cap_margin 0
set design_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr design_cells
    }
}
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
set setup_cells [expr {-$design_cells}]
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr setup_cells
    }
}
puts "setup repair cells inserted: $setup_cells"

repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
set hold_buffers [expr {-$setup_cells - $design_cells}]
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr hold_buffers
    }
}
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

# Legalize only the new and resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or whose cells moved or
# changed, so that the router routes them again
set moved_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        incr moved_cells
    }
}
puts "new, moved or resized cells: $moved_cells"
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $cells_before [$inst getName]] ||
            [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
            set changed 1
        }
    }
    if {$changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "nets to route again: [llength $rerouted]"
# A level whose global routing keeps its overflow (flow/global_route.tcl)
# keeps it here too
set route_args {}
if {[info exists global_route_overflow_iterations]} {
    set route_args [list -allow_congestion -congestion_iterations $global_route_overflow_iterations]
}
global_route -end_incremental -congestion_report_file $out/congestion_$stage.rpt {*}$route_args

# Lift the tree's non-default rule from the clock nets that keep their
# wires, and give it back after routing. Read back from the database, their
# vias at the cell pins break the rule's double spacing to the M1 and M2
# rails (about 440 markers that no pass repairs), though they meet the
# kit's own spacing.
set rule_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getName] ni $rerouted} {
        lappend rule_nets $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "clock nets routed by the default rule: [expr {[llength $rule_nets] / 2}]"

# Route the changed nets. A pin that the router finds without an access point
# (DRT-1231) stops it, also on a net that was not changed, so remove that
# net's wires too and route again.
set max_routing_runs 5
for {set routing_run 1} {1} {incr routing_run} {
    puts "detailed routing, run $routing_run, [llength $rerouted] nets without wires"
    set failed [catch {
        tee -variable route_log [list detailed_route -output_drc $out/${stage}_drc.rpt \
            -output_maze $out/${stage}_maze.log -drc_report_iter_step 1 -verbose 1]
    } message]
    if {!$failed} {
        break
    }
    set access_nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no cell for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend access_nets $net
        }
    }
    if {![llength $access_nets] || $routing_run >= $max_routing_runs} {
        error "detailed routing failed in run $routing_run: $message"
    }
    foreach net $access_nets {
        puts "removing the wires of [$net getName], which has a pin without access point"
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
    }
}
unset route_log
foreach {net rule} $rule_nets {
    $net setNonDefaultRule $rule
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    error "detailed routing ended with $violations violations"
}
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
