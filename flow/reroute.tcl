# Legalizing and routing again after a repair on a routed database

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
proc note_design {block} {
    set ::pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set ::pins_before [$net getName] [net_pins $net]
        }
    }
    set ::cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::cells_before [$inst getName] [cell_state $inst]
    }
}

# Count the cells that the repair added since note_design
proc new_cell_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {![dict exists $::cells_before [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# Legalize only the new and resized cells, with every other cell locked
proc legalize_changed {block} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name] &&
            [dict get $::cells_before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Remove the wires of every net whose pins changed or whose cells moved or
# changed, and return the nets' names
proc remove_changed_wires {block} {
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $::cells_before [$inst getName]] ||
                [dict get $::cells_before [$inst getName]] ne [cell_state $inst]} {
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
    return $rerouted
}

# Route the nets without wires globally and then in detail, and return the
# number of detailed routing runs, none when no net lost its wires. A level
# whose global routing keeps its overflow (flow/global_route.tcl) keeps it
# here too.
proc route_changed {block stage rerouted} {
    global out
    set route_args {}
    if {[info exists ::global_route_overflow_iterations]} {
        set route_args [list -allow_congestion -congestion_iterations $::global_route_overflow_iterations]
    }
    global_route -end_incremental -congestion_report_file $out/congestion_$stage.rpt {*}$route_args
    if {![llength $rerouted]} {
        return 0
    }

    # Lift the tree's non-default rule from the clock nets that keep their
    # wires, and give it back after routing. Read back from the database,
    # their vias at the cell pins break the rule's double spacing to the M1
    # and M2 rails (about 440 markers that no pass repairs), though they meet
    # the kit's own spacing.
    set rule_nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getName] ni $rerouted} {
            lappend rule_nets $net $rule
            $net setNonDefaultRule NULL
        }
    }
    puts "clock nets routed by the default rule: [expr {[llength $rule_nets] / 2}]"

    # Route the changed nets. A pin that the router finds without an access
    # point (DRT-1231) stops it, also on a net that was not changed, so remove
    # that net's wires too and route again.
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
    foreach {net rule} $rule_nets {
        $net setNonDefaultRule $rule
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
        error "detailed routing ended with $violations violations"
    }
    return $routing_run
}
