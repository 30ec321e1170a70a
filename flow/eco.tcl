# Timing ECO on the repaired routed database

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count [expr {[info exists flow_thread_count] ? $flow_thread_count : 8}]
set out $::env(OUT_DIR)
set stage eco
set start [clock seconds]

# Start from route repair's result, and from the last round's when a round
# left a miss
set eco_round 1
set input route_repair
if {[info exists ::env(ECO_ROUND)]} {
    set eco_round $::env(ECO_ROUND)
    set input $stage
}
puts "ECO round $eco_round on $input.odb"
read_db $out/$input.odb
set ::clock_tree_built 1

# Read the constraints only once the routed parasitics are in. The port
# budgets count from the register nearest the mean clock arrival (the
# sign-off's at_mean_arrival), which the constraints pick when they are read.
# Read before the parasitics, as in the stages up to detailed routing, they picked a register
# clocked 10.7 ps before the one that the sign-off picks, so route repair read
# +9.4 ps where sign-off S17 read -1.3 ps on the same database.
set read_sdc_later 1
source flow/timing_corners.tcl
set block [ord::get_db_block]

proc extract_and_read {name} {
    global out
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $out/$name.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $out/$name.spef
    }
}
proc worst_figures {} {
    return [format "setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF, %d slew and %d capacitance violations" \
        [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] \
        [sta::worst_slack -min -scene fast] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

# The resizer times changed nets by wire load models here (EST-0027), so it
# repairs by sizing, since every buffering move fails (RSZ-0075). Global
# route estimates are no way out: route repair's changes left the guides of
# some nets short of their pins (RSZ-0074).
# Time on the extraction that was written with this database. Extracting
# here would drop the router's patches, which the router then finds as
# violations all over the design.
foreach scene {slow fast} {
    read_spef -corner $scene $out/$input.spef
}
read_sdc $::env(SDC)
set before [worst_figures]
puts "before the ECO: $before"

# Note each net's pins and each cell's place and master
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

# Repair slew and capacitance, then setup, then hold, each to a small margin
# on these parasitics. The margins cover the small difference between this
# session, which loads both corners, and the sign-off's one corner a run.
set eco_setup_margin 5

# Keep the clock tree as it is, clock gates included, since a clock gate's
# enable is a setup endpoint that the repair may size
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend kept $net
    }
}
set clock_nets [llength $kept]
set clock_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend kept $inst
        incr clock_gates
    }
}
if {!$clock_gates || !$clock_nets} {
    error "no clock gate or clock net found to keep"
}
foreach object $kept {
    $object setDoNotTouch 1
}
puts "kept: $clock_nets clock nets, $clock_gates clock gates"
set eco_hold_margin 3

# Split a net whose load is still over its slew limit after repair_design,
# which cannot buffer here (above): put a buffer for that load at the corner
# of the L from the driver to the load that lies outside every hardened
# block, so that each half is routed on its own. In T37 the first round left
# wire11786/A at 341.8 ps against 320 ps, on a 37.8 fF net from the die's
# west margin at (2.8, 245.4) to the stacked gap at (96.1, 166.1) um.
proc slew_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]
            && $pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}
proc split_slew_nets {block} {
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [$inst getBBox]
        }
    }
    set split 0
    foreach name [slew_violators] {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            puts "slew split: $name is no cell's input, left"
            continue
        }
        set load [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$load getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            puts "slew split: the net of $name is no signal net to change, left"
            continue
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            puts "slew split: the net of $name has no cell driver, left"
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$load getAvgXY] found load_x load_y
        set corner {}
        foreach {x y} [list $driver_x $load_y $load_x $driver_y] {
            set inside 0
            foreach box $blocks {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                set corner [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                break
            }
        }
        if {![llength $corner]} {
            puts "slew split: both corners of the net of $name lie in a hardened block, left"
            continue
        }
        set buffer [insert_buffer -buffer_cell $::slew_split_buffer -load_pins [list [get_pins $name]] \
            -location $corner -buffer_name eco_split_ -net_name eco_split_net_]
        puts "slew split: $name from [[$driver getInst] getName] gets [get_full_name $buffer] at $corner um"
        incr split
    }
    return $split
}
set slew_split_buffer BUFx16f_ASAP7_75t_SL

global_route -start_incremental
repair_design -slew_margin 3 -cap_margin 3
if {[sta::max_slew_violation_count] > 0} {
    puts "slew split: [split_slew_nets $block] buffers"
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -verbose
foreach object $kept {
    $object setDoNotTouch 0
}

set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr new_cells
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        incr changed_cells
    }
}
puts "ECO cells inserted: $new_cells, resized: $changed_cells"

# Stop when a later round finds nothing to change, since the last round's
# database and report then stand
if {$eco_round > 1 && $new_cells == 0 && $changed_cells == 0} {
    set file [open $out/${stage}_rounds.txt a]
    puts $file "round $eco_round: nothing to change, the result of round [expr {$eco_round - 1}] stands"
    close $file
    puts "nothing to change in round $eco_round, stopping"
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
set route_args {}
if {[info exists global_route_overflow_iterations]} {
    set route_args [list -allow_congestion -congestion_iterations $global_route_overflow_iterations]
}
global_route -end_incremental -congestion_report_file $out/congestion_$stage.rpt {*}$route_args

set routing_run 0
set violations 0
if {[llength $rerouted]} {
    # Lift the tree's non-default rule from the clock nets that keep their
    # wires, as route repair does, and give it back after routing
    set rule_nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getName] ni $rerouted} {
            lappend rule_nets $net $rule
            $net setNonDefaultRule NULL
        }
    }

    # A pin without an access point (DRT-1231) stops the router, also on a
    # net that was not changed: remove that net's wires too and route again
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
}
if {![design_is_routed -verbose]} {
    error "unrouted nets left after the ECO"
}
global_connect

# Write the database before extraction, which drops the router's patches
write_db $out/eco.odb

extract_and_read $stage
source flow/report_stage.tcl
set after [worst_figures]
puts "after the ECO: $after"
set rounds_path $out/${stage}_rounds.txt
set file [open $rounds_path [expr {$eco_round == 1 ? "w" : "a"}]]
puts $file [format "round %d: %d cells inserted, %d resized or moved, %d nets routed again in %d routing runs, %d s; before: %s; after: %s" \
    $eco_round $new_cells $changed_cells [llength $rerouted] $routing_run [expr {[clock seconds] - $start}] $before $after]
close $file
set file [open $report_path a]
puts $file "\n[exec cat $rounds_path]"
puts $file "router violations $violations"
puts $file "runtime_s         [expr {[clock seconds] - $start}]"
close $file
puts "runtime_s [expr {[clock seconds] - $start}]"

# Repair again in a new session while a miss is left, since rerouting moves
# the neighbours' coupling and the router keeps its own copy of the design.
# Slew and capacitance count too: in run T32 the first round's routing left
# one partition input at 108 ps against its 80 ps budget with timing met.
set setup_worst [sta::worst_slack -max -scene slow]
set hold_worst [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set max_eco_rounds 3
if {$setup_worst < 0 || $hold_worst < 0 || $electrical > 0} {
    if {$eco_round >= $max_eco_rounds} {
        puts "setup $setup_worst ps, hold $hold_worst ps and $electrical slew or capacitance violations after $eco_round rounds"
    } else {
        puts "setup $setup_worst ps, hold $hold_worst ps, $electrical slew or capacitance violations: repairing again in a new session"
        set ::env(ECO_ROUND) [expr {$eco_round + 1}]
        exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
    }
}
