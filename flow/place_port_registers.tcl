# Port register placement

# Place the register behind each port in the margin rows beside its pin, so
# that port paths stay short and the wire between the two Doppler stages
# runs straight up over a partition on M7. A register is the flip-flop that
# the port reaches through at most two cells. The registers stay FIRM while
# global placement places the rest, and are legalized with it afterwards.
set db_block [ord::get_db_block]
set partition_boxes {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partition_boxes [$inst getBBox]
    }
}
set partitions_bottom [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
set partitions_top [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]

# Return the flip-flops that a net reaches through at most depth cells,
# forward from an input port or backward from an output port
proc port_registers {net forward depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
            continue
        }
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
                    continue
                }
                if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
                    lappend found {*}[port_registers $next $forward [expr {$depth - 1}]]
                }
            }
        }
    }
    # Order them by name. Handles sort by memory address, which changes from
    # run to run.
    set unique [dict create]
    foreach inst $found {
        dict set unique [$inst getName] $inst
    }
    return [lmap name [lsort [dict keys $unique]] {dict get $unique $name}]
}

# Return the cells between a port's net and each register that
# port_registers finds, as a dictionary from the register's name
proc port_path_cells {net forward depth {path {}}} {
    set found [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
            continue
        }
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            dict lappend found [$inst getName] {*}$path
        } elseif {$depth > 0} {
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
                    continue
                }
                if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
                    dict for {name cells} [port_path_cells $next $forward [expr {$depth - 1}] [list {*}$path $inst]] {
                        dict lappend found $name {*}$cells
                    }
                }
            }
        }
    }
    return $found
}

# Return the gate that drives a register's data input, if it is a plain cell
proc data_gate {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [[$data getNet] getITerms] {
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$iterm isOutputSignal] && ![$master isBlock] && [$master findMTerm CLK] eq "NULL"} {
            return $driver
        }
    }
    return ""
}

# Collect each edge's registers with the x of their pin
set targets [dict create north {} south {}]
set path_cells [dict create]
set taken [dict create]
foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
        continue
    }
    set excluded 0
    foreach pattern $port_register_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [expr {[$box yMin] > ($partitions_bottom + $partitions_top) / 2 ? "north" : "south"}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    dict for {name cells} [port_path_cells $net $forward 2] {
        dict lappend path_cells $name {*}$cells
    }
    foreach inst [port_registers $net $forward 2] {
        set shared 0
        foreach pattern $port_register_shared {
            if {[string match $pattern [$inst getName]]} {
                set shared 1
            }
        }
        if {!$shared && ![dict exists $taken [$inst getName]]} {
            dict set taken [$inst getName] 1
            dict lappend targets $edge [list $x $inst]
        }
    }
}

# Fill the margin rows from the edge inward. Each register goes to the row
# where it lands nearest its pin, after the registers already placed there.
set held_cells {}
set companion_count 0
foreach edge {north south} {
    set rows {}
    foreach row [$db_block getRows] {
        set box [$row getBBox]
        if {$edge eq "north" && [$box yMin] >= $partitions_top} {
            lappend rows [list [expr {-[$box yMin]}] $row]
        } elseif {$edge eq "south" && [$box yMax] <= $partitions_bottom} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
    set rows [lrange $rows 0 [expr {$port_register_rows - 1}]]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set next_free [lmap row $rows {[$row getBBox] xMin}]
    foreach entry [lsort -integer -index 0 [dict get $targets $edge]] {
        lassign $entry x inst
        set width [[$inst getMaster] getWidth]
        set left [expr {$x - $width / 2}]
        set best -1
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set row_box [[lindex $rows $index] getBBox]
            set position [expr {max($left, [lindex $next_free $index]) - [$row_box xMin]}]
            set position [expr {[$row_box xMin] + ($position + $site_width - 1) / $site_width * $site_width}]
            if {$position + $width > [$row_box xMax]} {
                continue
            }
            if {$best < 0 || $position - $left < $best_shift} {
                set best $index
                set best_shift [expr {$position - $left}]
                set best_position $position
            }
        }
        if {$best < 0} {
            error "no margin row has room for [$inst getName]"
        }
        set row [lindex $rows $best]
        $inst setOrient [$row getOrient]
        $inst setLocation $best_position [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lset next_free $best [expr {$best_position + $width}]
        lappend held_cells $inst

        # Hold the cells between the register and its pin beside it, and
        # the data input's gate of the registers that name it, so that the
        # placer cannot draw them away along their other nets
        set companions [expr {[dict exists $path_cells [$inst getName]] ? [dict get $path_cells [$inst getName]] : {}}]
        foreach pattern $port_register_gates {
            if {[string match $pattern [$inst getName]] && [set gate [data_gate $inst]] ne ""} {
                lappend companions $gate
            }
        }
        foreach cell $companions {
            if {[$cell getPlacementStatus] ne "FIRM"} {
                $cell setLocation $best_position [[$row getBBox] yMin]
                $cell setPlacementStatus FIRM
                lappend held_cells $cell
                incr companion_count
            }
        }
    }
    puts "port registers along the $edge edge: [llength [dict get $targets $edge]] in [llength $rows] rows"
}
puts "cells held beside the port registers: $companion_count"
