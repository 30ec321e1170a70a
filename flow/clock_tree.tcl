# Clock tree and timing repair

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count [expr {[info exists flow_thread_count] ? $flow_thread_count : 8}]
set out $::env(OUT_DIR)
set stage clock_tree
set start [clock seconds]
read_db $out/detail_place.odb
source flow/timing_corners.tcl
set block [ord::get_db_block]

# Take the macros' clock pins off the clock net. The tree builder would
# give them a tree of their own that is clocked well before the registers,
# so they are hung on the register tree once it is built.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *]
set macro_clock_pins {}
foreach pin [get_pins -of_objects $macros -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_clock_pins $iterm
    $iterm disconnect
}
puts "macro clock pins off the tree: [llength $macro_clock_pins]"

# Take the hardened blocks' clock pins off as well. Their own trees lie
# inside them, so the tree is built for the registers alone and each block
# pin gets a branch of its own once the tree stands (clock_balance.tcl).
set block_clock_pins {}
if {[info exists clock_tree_blocks]} {
    set blocks [get_cells -filter "ref_name =~ [join $clock_tree_blocks |]" *]
    foreach pin [get_pins -of_objects $blocks -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        lappend block_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    puts "block clock pins off the tree: [llength $block_clock_pins]"
}

# Build the tree
set clock_buffer BUFx12_ASAP7_75t_L
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Return 1 when a clock net is reached from the clock port through buffers
# and inverters alone
proc ungated {net} {
    global ungated_nets
    set name [$net getName]
    if {[info exists ungated_nets($name)]} {
        return $ungated_nets($name)
    }
    set result 0
    if {[llength [$net getBTerms]]} {
        set result 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set result [ungated [$input getNet]]
                    }
                }
            }
        }
    }
    set ungated_nets($name) $result
    return $result
}

# Give each macro a clock buffer of its own beside its clock pins. The
# buffer is driven from the net above the leaf buffer of the nearest
# register on the free-running tree, so that the macro is clocked at the
# registers' level. The macros' 25 fF clock pins on a leaf net would
# clock them and that leaf's registers 100 ps late.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[ungated [$iterm getNet]]} {
        lassign [$inst getLocation] x y
        lappend sinks [list $x $y [$iterm getNet]]
    }
}
set pins_of_macro [dict create]
foreach iterm $macro_clock_pins {
    dict lappend pins_of_macro [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set gap [ord::microns_to_dbu 1.5]
set hung {}
set index 0
dict for {name iterms} $pins_of_macro {
    set pin_x 0
    set pin_y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
    }
    set best ""
    set best_distance 0
    foreach sink $sinks {
        lassign $sink x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set parent [$input getNet]
                }
            }
        }
    }
    if {$parent eq ""} {
        error "no buffer drives [$best getName]"
    }

    # Place the buffer outside the macro on its pin edge
    set macro_box [[$block findInst $name] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend hung [format "%-44s %-28s %6.1f um" $name [$parent getName] [ord::dbu_to_microns $best_distance]]
    incr index
}

# Give registers whose leaf buffer stands far away a leaf buffer of their
# own beside them. At the top, the tree's branch points fall on the
# partitions and legalization moves them to the spine or the die's edge, so
# the port registers at the ends of the margins were clocked over 170 um of
# wire, with 276 ps of slew and 70 ps of port skew (run S5). Where no
# register nearby has a leaf of its own, two new buffers stand in for a
# leaf buffer and the one above it, driven from the net two levels above
# the leaf of the nearest such register. The first stands at the corner of
# the route from that net's driver that lies outside the partitions.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}
proc over_partition {x y} {
    global partition_boxes
    foreach box $partition_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
if {[info exists clock_stranded_distance]} {
    set stranded_distance [ord::microns_to_dbu $clock_stranded_distance]
    set cluster_distance [ord::microns_to_dbu 20.0]
    set cluster_size 16
    set leaf_reach [ord::microns_to_dbu 60.0]
    set stranded {}
    set parents {}
    set leaves {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        if {[[$inst getMaster] isBlock] || $net eq "NULL" || ![ungated $net]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $stranded_distance} {
            lappend stranded [list $x $y $iterm]
        } else {
            set parent [input_net $driver]
            if {$parent eq "" || [set parent_driver [net_driver $parent]] eq ""} {
                continue
            }
            set grandparent [input_net $parent_driver]
            if {$grandparent ne "" && [set grandparent_driver [net_driver $grandparent]] ne ""} {
                lassign [$grandparent_driver getLocation] parent_x parent_y
                lappend parents [list $parent_x $parent_y $grandparent]
            }
        }
    }

    # Note where each free-running leaf net's buffer stands beside a register
    # or clock gate that it drives, since most port registers sit behind a gate
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![ungated $net]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            if {[$iterm getInst] ne $driver && abs($x - $driver_x) + abs($y - $driver_y) <= $stranded_distance} {
                lappend leaves [list $x $y $net]
            }
        }
    }
    set partition_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend partition_boxes [$inst getBBox]
        }
    }

    # Group them by place
    set stranded [lsort -integer -index 0 $stranded]
    set taken [dict create]
    set stranded_buffers 0
    set stranded_groups {}
    foreach seed $stranded {
        lassign $seed seed_x seed_y seed_iterm
        if {[dict exists $taken $seed_iterm]} {
            continue
        }
        set group {}
        foreach sink $stranded {
            lassign $sink x y iterm
            if {![dict exists $taken $iterm] && [llength $group] < $cluster_size
                && abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_distance} {
                lappend group $sink
                dict set taken $iterm 1
            }
        }
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        set center_x [expr {$sum_x / [llength $group]}]
        set center_y [expr {$sum_y / [llength $group]}]

        # Near a register on a leaf of its own, hang one buffer on that
        # leaf, which clocks the group a buffer later than that register
        set near ""
        foreach candidate $leaves {
            lassign $candidate x y leaf
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$near eq "" || $distance < $near_distance} {
                set near $leaf
                set near_distance $distance
            }
        }
        if {$near ne "" && $near_distance <= $leaf_reach} {
            set driver $near
            set locations [list [list $center_x $center_y]]
            set route "beside a register [format %.1f [ord::dbu_to_microns $near_distance]] um away"
        } else {
            set best ""
            foreach candidate $parents {
                lassign $candidate x y net
                set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                    set best_x $x
                    set best_y $y
                }
            }
            set corners [list [list $best_x $center_y] [list $center_x $best_y] \
                [list [expr {($best_x + $center_x) / 2}] [expr {($best_y + $center_y) / 2}]]]
            foreach corner $corners {
                if {![over_partition {*}$corner]} {
                    break
                }
            }
            set driver $best
            set locations [list $corner [list $center_x $center_y]]
            set route [format "from (%.1f, %.1f) um through (%.1f, %.1f) um" \
                [ord::dbu_to_microns $best_x] [ord::dbu_to_microns $best_y] \
                [ord::dbu_to_microns [lindex $corner 0]] [ord::dbu_to_microns [lindex $corner 1]]]
        }
        set on [$driver getName]
        foreach location $locations {
            set buffer [odb::dbInst_create $block $buffer_master clkbuf_stranded_$stranded_buffers]
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block clknet_stranded_$stranded_buffers]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $driver
            [$buffer findITerm Y] connect $net
            set driver $net
            incr stranded_buffers
        }
        foreach sink $group {
            [lindex $sink 2] connect $net
        }
        lappend stranded_groups [list [$buffer getName] [lindex $group 0 2]]
        puts [format "stranded registers: %2d at (%.1f, %.1f) um on %s %s" [llength $group] \
            [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y] $on $route]
    }

    # Remove the clock buffers left without a load
    set removed 1
    set removed_buffers 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^BUF} $master]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
                continue
            }
            if {[$output getITermCount] == 1 && [$output getBTermCount] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                set removed 1
                incr removed_buffers
            }
        }
    }
    puts "stranded registers: [llength $stranded] on $stranded_buffers new buffers, $removed_buffers clock buffers removed"
}

# Hang the blocks' clock pins on branches of their own
if {[info exists clock_tree_blocks]} {
    source flow/clock_branches.tcl
}

# Time the built tree and count port budgets from its mean arrival, on the
# tree's estimated wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)

# Delay each group of stranded registers that the tree now clocks early,
# such as those behind a leaf that feeds clock gates, by buffers ahead of its
# own, until it is within half a buffer of the registers' mean
if {[info exists stranded_groups]} {
    proc register_mean_arrival {} {
        set sum 0.0
        set count 0
        foreach pin [sta::all_registers -clock_pins] {
            if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
                incr count
            }
        }
        return [expr {$sum / $count}]
    }
    set delay_buffers 0
    foreach entry $stranded_groups {
        lassign $entry name iterm
        set sink [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        for {set count 0} {$count < 6} {incr count} {
            set early [expr {[register_mean_arrival] - [get_property $sink arrival_max_rise]}]
            if {$early < 12.0} {
                break
            }
            lassign [[$block findInst $name] getLocation] x y
            insert_buffer -buffer_cell $clock_buffer -load_pins [list $name/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clkbuf_stranded_delay_ -net_name clknet_stranded_delay_
            estimate_parasitics -placement
            incr delay_buffers
        }
        puts [format "stranded registers on %s: %.1f ps before the mean" $name $early]
    }
    puts "stranded registers: $delay_buffers delay buffers"
}

# Registers that the tree left on a net which also drives clock buffers get
# a leaf buffer of their own beside them. On such a net, which spans the
# tree's branch points, a register of the first partition on this outline
# saw 82.9 ps of clock slew at TT against 60 (u_interpolator_high.valid_4,
# on a level-2 net spanning 90 um).
proc drives_clock_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                    return 1
                }
            }
        }
    }
    return 0
}
set trunk_buffers 0
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[[$inst getMaster] isBlock] || $net eq "NULL" || ![drives_clock_buffers $net]} {
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $clock_buffer -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_trunk_leaf_ -net_name clknet_trunk_leaf_
    incr trunk_buffers
}
puts "registers on trunk nets: $trunk_buffers given a leaf buffer"


# Port registers, balanced against their mean, which the partition's port
# skew limit counts each port register's distance from
if {[info exists port_leaf_limit]} {
    estimate_parasitics -placement
    # Registers whose data or scan input an input port reaches through
    # logic, and registers that reach an output port through logic, as the
    # sign-off's port skew counts them. The synchronous reset counts, so
    # every register that resets is a port register; the clock and the test
    # controls are left out; the scan chains' ports count, so the chains'
    # first and last registers are port registers too.
    set port_registers [dict create]
    proc port_sequential {inst} {
        return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
    }
    set visited [dict create]
    set frontier {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getNet] eq "NULL" || [string match {*clk*} $name]
            || $name eq "scan_en" || $name eq "test_mode"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend frontier [$bterm getNet]
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                if {[port_sequential $inst]} {
                    if {[[$iterm getMTerm] getName] in {D SI}} {
                        dict set port_registers [$inst getName] $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    set visited [dict create]
    set frontier {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend frontier [$bterm getNet]
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            set driver [net_driver $net]
            if {$driver eq "" || [[$driver getMaster] isBlock]} {
                continue
            }
            if {[port_sequential $driver]} {
                dict set port_registers [$driver getName] $driver
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set frontier $next
    }
    # Balance them. On the routed partition of run B3 the gated leaves of
    # the ingest and magnitude data registers stood 40 ps early and the free
    # tree's leaves up to 40 ps late. Re-hanging late registers on the free
    # tree's root instead loaded that net with 30 buffers, which slowed
    # every register below it, and moves judged by a predicted shift missed
    # that the gated leaves hang below the free tree too. So each move below
    # is measured, and undone unless it brings the port register farthest
    # from the mean closer: take out a delay buffer that the tree builder
    # put above a late register, drive a late register's leaf from the net
    # above its parent, hang a late register on its leaf's parent net, give
    # an early register a buffer of its own, or delay its leaf by a buffer.
    proc port_arrivals {} {
        global port_registers
        estimate_parasitics -placement
        set arrivals [dict create]
        foreach pin [sta::all_registers -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            set name [[$iterm getInst] getName]
            if {[dict exists $port_registers $name] && [$iterm getNet] ne "NULL"} {
                dict set arrivals $name [list [get_property $pin arrival_max_rise] $iterm]
            }
        }
        return $arrivals
    }
    proc port_spread {arrivals} {
        set sum 0.0
        dict for {name entry} $arrivals {
            set sum [expr {$sum + [lindex $entry 0]}]
        }
        set mean [expr {$sum / max(1, [dict size $arrivals])}]
        set worst 0.0
        set worst_name ""
        set excess 0.0
        dict for {name entry} $arrivals {
            set offset [expr {[lindex $entry 0] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name $name
            }
            set excess [expr {$excess + max(0.0, abs($offset) - $::port_leaf_limit)}]
        }
        return [list $mean $worst $worst_name $excess]
    }

    proc clock_path {net} {
        set path {}
        while {$net ne "" && [set driver [net_driver $net]] ne ""} {
            lappend path $driver
            set net [input_net $driver]
        }
        return $path
    }

    # Moves, each returning the connections that undo it
    proc move_connect {iterm net} {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        return [list $iterm $old]
    }
    proc bypass_buffer {buffer} {
        set output [[$buffer findITerm Y] getNet]
        set input [input_net $buffer]
        set undo {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                lappend undo {*}[move_connect $iterm $input]
            }
        }
        return $undo
    }
    proc delay_leaf {leaf_driver} {
        global block buffer_master port_delay_count
        set parent [input_net $leaf_driver]
        lassign [$leaf_driver getLocation] x y
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_delay_$port_delay_count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_port_delay_$port_delay_count]
        $net setSigType CLOCK
        incr port_delay_count
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        return [move_connect [$leaf_driver findITerm A] $net]
    }
    proc pad_register {register} {
        global block buffer_master port_delay_count
        set clock_iterm [$register findITerm CLK]
        lassign [$register getLocation] x y
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_delay_$port_delay_count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_port_delay_$port_delay_count]
        $net setSigType CLOCK
        incr port_delay_count
        [$buffer findITerm A] connect [$clock_iterm getNet]
        [$buffer findITerm Y] connect $net
        return [move_connect $clock_iterm $net]
    }
    proc undo_moves {undo} {
        foreach {iterm net} $undo {
            $iterm disconnect
            $iterm connect $net
        }
    }
    proc remove_unloaded {inst} {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    if {[info exists port_leaf_limit]} {
        set port_delay_count 0
        set arrivals [port_arrivals]
        lassign [port_spread $arrivals] port_mean worst worst_name excess
        puts [format "port registers: %d, mean %.1f ps, worst %s %.1f ps from it, %.0f ps beyond the limit in all" \
            [dict size $arrivals] $port_mean $worst_name $worst $excess]
        set tried [dict create]
        set bypassed {}
        set delays_kept 0
        set raises_kept 0
        set lifts_kept 0
        for {set step 0} {$step < 100 && abs($worst) > $port_leaf_limit} {incr step} {
            set leaf_net [[lindex [dict get $arrivals $worst_name] 1] getNet]
            set leaf_driver [net_driver $leaf_net]
            set candidates {}
            if {$worst > 0} {
                foreach inst [lrange [clock_path $leaf_net] 1 end] {
                    if {[string match delaybuf_* [$inst getName]]
                        && [[[$inst findITerm Y] getNet] getITermCount] == 2} {
                        lappend candidates [list bypass $inst]
                    }
                }
                if {$leaf_driver ne "" && [regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
                    set parent [input_net $leaf_driver]
                    set parent_driver [expr {$parent eq "" ? "" : [net_driver $parent]}]
                    if {$parent_driver ne "" && [regexp {^BUF} [[$parent_driver getMaster] getName]]
                        && [$parent getITermCount] > 2} {
                        set grandparent [input_net $parent_driver]
                        if {$grandparent ne "" && [$grandparent getITermCount] <= 16} {
                            lappend candidates [list raise $leaf_driver $grandparent]
                        }
                    }
                    if {$parent ne "" && [$parent getITermCount] <= 16} {
                        lappend candidates [list lift [$block findInst $worst_name] $parent]
                    }
                }
            } else {
                lappend candidates [list pad [$block findInst $worst_name]]
                if {$leaf_driver ne "" && [regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
                    lappend candidates [list delay $leaf_driver]
                }
            }
            set improved 0
            foreach candidate $candidates {
                set inst [lindex $candidate 1]
                set key "[lindex $candidate 0] [$inst getName]"
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        append key " [[$iterm getNet] getName]"
                    }
                }
                if {[dict exists $tried $key]} {
                    continue
                }
                dict set tried $key 1
                switch [lindex $candidate 0] {
                    bypass {set undo [bypass_buffer [lindex $candidate 1]]}
                    raise {set undo [move_connect [[lindex $candidate 1] findITerm A] [lindex $candidate 2]]}
                    lift {set undo [move_connect [[lindex $candidate 1] findITerm CLK] [lindex $candidate 2]]}
                    delay {
                        set undo [delay_leaf [lindex $candidate 1]]
                        set added [net_driver [[[lindex $candidate 1] findITerm A] getNet]]
                    }
                    pad {
                        set undo [pad_register [lindex $candidate 1]]
                        set added [net_driver [[[lindex $candidate 1] findITerm CLK] getNet]]
                    }
                }
                set trial [port_arrivals]
                lassign [port_spread $trial] trial_mean trial_worst trial_name trial_excess
                if {abs($trial_worst) < abs($worst) - 0.5
                    || (abs($trial_worst) <= abs($worst) + 1.0 && $trial_excess < $excess - 0.5)} {
                    puts [format "port balance: %s %s for %s, worst %s %.1f ps, %.0f ps beyond the limit" \
                        [lindex $candidate 0] [[lindex $candidate 1] getName] $worst_name $trial_name \
                        $trial_worst $trial_excess]
                    if {[lindex $candidate 0] eq "bypass"} {
                        lappend bypassed [lindex $candidate 1]
                    } elseif {[lindex $candidate 0] in {delay pad}} {
                        incr delays_kept
                    } elseif {[lindex $candidate 0] eq "raise"} {
                        incr raises_kept
                    } else {
                        incr lifts_kept
                    }
                    set arrivals $trial
                    lassign [list $trial_mean $trial_worst $trial_name $trial_excess] port_mean worst worst_name excess
                    set improved 1
                    break
                }
                puts [format "port balance: %s %s for %s undone, worst %s %.1f ps, %.0f ps beyond the limit" \
                    [lindex $candidate 0] [[lindex $candidate 1] getName] $worst_name $trial_name \
                    $trial_worst $trial_excess]
                undo_moves $undo
                if {[lindex $candidate 0] in {delay pad}} {
                    remove_unloaded $added
                }
            }
            if {!$improved} {
                break
            }
        }
        foreach inst $bypassed {
            remove_unloaded $inst
        }
        set arrivals [port_arrivals]
        lassign [port_spread $arrivals] port_mean worst worst_name excess
        puts [format "port registers balanced: mean %.1f ps, worst %s %.1f ps from it, %d delay buffers taken out, %d added, %d leaves and %d registers raised" \
            $port_mean $worst_name $worst [llength $bypassed] $delays_kept $raises_kept $lifts_kept]
    }
    estimate_parasitics -placement
}

# Balance the tree and the blocks' branches to the blocks' own insertion
# delay. The root delay moves every register alike, so the reference pin
# that the constraints chose stays at the mean.
if {[info exists clock_tree_blocks]} {
    source flow/clock_balance.tcl
}

# Repair setup first, then hold at both corners with the delay cells freed
set setup_margin 15
set hold_margin 12
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 40 -verbose

# Legalize. Global routing mirrors the result in a new session, since
# mirroring in this session flipped other cells in each run (R10: 15 leg
# repeaters apart between two runs from one database).
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/report_stage.tcl

# Report insertion delay and skew of the built tree
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
    }
}
set file [open $report_path a]
puts $file "\nclock tree"
puts $file "buffer            $clock_buffer, $clock_buffers inserted"
set bins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict incr bins [expr {int([get_property $pin arrival_max_rise] / 20) * 20}]
}
puts $file "late arrival at register and macro clock pins, SS, 20 ps bins"
foreach bin [lsort -integer [dict keys $bins]] {
    puts $file [format "  %4d ps %6d" $bin [dict get $bins $bin]]
}
close $file

# Insertion delay and skew by group: the partitions' clock pins, the clock
# gates, and the registers of each band and column of the floorplan
if {[info exists cell_bands]} {
    source flow/report_clock_groups.tcl
}
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $report_path
    report_clock_skew -setup -scenes $scene -digits 1 >> $report_path
    report_clock_skew -hold -scenes $scene -digits 1 >> $report_path
}
set file [open $report_path a]
puts $file "\nmacro clock buffers, driven from the net above the nearest register's leaf"
puts $file [join $hung "\n"]
if {[info exists balance_report]} {
    puts $file "\nbalance to the blocks' insertion delay, from their Liberty views"
    puts $file [join $balance_report "\n"]
}
puts $file "runtime_s         [expr {[clock seconds] - $start}]"
close $file

# Connect the supplies of cells added by this stage
global_connect

write_db $out/clock_tree.odb
source flow/image.tcl
puts "runtime_s [expr {[clock seconds] - $start}]"
