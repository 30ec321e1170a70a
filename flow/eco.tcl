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

# Read the constraints only once the routed parasitics are in, as route
# repair does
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
source flow/reroute.tcl
set before [worst_figures]
puts "before the ECO: $before"

# Note each net's pins and each cell's place and master
note_design $block

# Repair slew and capacitance, then setup, then hold, each to a small margin
# on these parasitics. The hold margin covers the small difference between
# this session, which loads both corners, and the sign-off's one corner a
# run. Setup is repaired to 12 ps, so that a rebuild keeps the 10 ps that the
# release aims at.
set eco_setup_margin 12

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

# Legalize the new and resized cells and route their nets again
legalize_changed $block
set rerouted [remove_changed_wires $block]
puts "nets to route again: [llength $rerouted]"
set routing_run [route_changed $block $stage $rerouted]
set violations [expr {$routing_run ? [drt::detailed_route_num_drvs] : 0}]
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
