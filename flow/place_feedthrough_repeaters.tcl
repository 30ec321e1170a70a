# Feedthrough repeaters

# Insert a repeater ahead of each named register pin and place it in the
# rows of the gap between the stacked partitions (feedthrough_repeater_region
# gap), in columns above the registers, so that the wires on both sides run
# on M7 straight over the partitions; or in the middle of the nearer east or
# west margin (margins), where the wire runs along the north margin and down
# the die's edge. The repeaters' order follows their registers' x, so that
# the wires do not cross. Detailed placement legalizes them.
lassign $feedthrough_repeaters pattern pin_name
set db_block [ord::get_db_block]
set core [ord::get_db_core]
set die [$db_block getDieArea]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$db_block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$db_block getRows] 0] getSite] getWidth]
set row_orients [dict create]
foreach row [$db_block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set master [[ord::get_db] findMaster $feedthrough_repeater_cell]
set width [$master getWidth]

# Find each side's registers, ordered by x
set sides [dict create west {} east {}]
foreach inst [$db_block getInsts] {
    if {![string match $pattern [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend sides [expr {$x < $die_middle_x ? "west" : "east"}] [list $x $inst]
}

# Find the room: the margins between the core edge and each side's
# partitions, or the gap rows beside the spine
set halo [ord::microns_to_dbu [lindex $macro_halo 0]]
set halo_y [ord::microns_to_dbu [lindex $macro_halo 1]]
set partitions_west [$die xMax]
set partitions_east [$die xMin]
set spine_west [$die xMin]
set spine_east [$die xMax]
set gap_low [$die yMin]
set gap_high [$die yMax]
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set partitions_west [expr {min($partitions_west, [$box xMin])}]
        set partitions_east [expr {max($partitions_east, [$box xMax])}]
        if {[$box xMax] < $die_middle_x} {
            set spine_west [expr {max($spine_west, [$box xMax])}]
        } else {
            set spine_east [expr {min($spine_east, [$box xMin])}]
        }
        if {[$box yMax] < $die_middle_y} {
            set gap_low [expr {max($gap_low, [$box yMax])}]
        } else {
            set gap_high [expr {min($gap_high, [$box yMin])}]
        }
    }
}
set region margins
if {[info exists feedthrough_repeater_region]} {
    set region $feedthrough_repeater_region
}
if {$region eq "margins"} {
    set columns [dict create \
        west [list [$core xMin] [expr {$partitions_west - $halo}]] \
        east [list [expr {$partitions_east + $halo}] [$core xMax]]]
} elseif {$region eq "gap"} {
    # Whole rows inside the gap, clear of the partitions' halo
    set first_gap_row [expr {($gap_low + $halo_y - [$core yMin] + $row_height - 1) / $row_height}]
    set gap_rows [expr {($gap_high - $halo_y - [$core yMin]) / $row_height - $first_gap_row}]
    if {$gap_rows < 1} {
        error "no row in the gap between the stacked partitions"
    }
    # Keep the columns clear of the spine. Packed beside it (run T11), the
    # repeaters' wires crowded M7 there, and the router took the spine's M3
    # instead: 160 um of M3 gave 504 ps of slew at the registers.
    set spine_clearance [ord::microns_to_dbu 4.0]
    set columns [dict create]
    dict for {side entries} $sides {
        if {$side eq "west"} {
            dict set columns west [list [expr {$partitions_west + $halo}] \
                [expr {$spine_west - $spine_clearance - $width}]]
        } else {
            dict set columns east [list [expr {$spine_east + $spine_clearance}] \
                [expr {$partitions_east - $halo - $width}]]
        }
    }
} else {
    error "feedthrough_repeater_region must be margins or gap, not $region"
}

set repeater_count 0
set chain_cells 0
dict for {side entries} $sides {
    lassign [dict get $columns $side] low high
    set per_row [expr {($high - $low) / $width}]
    if {$per_row < 1} {
        error "no room for a repeater in the $side margin"
    }
    set entries [lsort -integer -index 0 $entries]
    if {$region eq "gap"} {
        set rows $gap_rows
        set first_row $first_gap_row
    } else {
        set rows [expr {([llength $entries] + $per_row - 1) / $per_row}]
        set first_row [expr {($die_middle_y - [$core yMin]) / $row_height - $rows / 2}]
    }

    # Put each gap column at the mean x of its registers
    set column_x {}
    if {$region eq "gap"} {
        for {set first 0} {$first < [llength $entries]} {incr first $rows} {
            set sum 0
            set members [lrange $entries $first [expr {$first + $rows - 1}]]
            foreach member $members {
                incr sum [lindex $member 0]
            }
            set x [expr {$sum / [llength $members]}]
            set x [expr {$x - ($x - [$core xMin]) % $site_width}]
            lappend column_x [expr {min(max($x, $low), $high)}]
        }
    }
    set index 0
    foreach entry $entries {
        lassign $entry x inst
        if {$region eq "gap"} {
            # Fill column by column, so that x follows the registers' order
            set row [expr {$first_row + $index % $rows}]
            set location_x [lindex $column_x [expr {$index / $rows}]]
        } else {
            set row [expr {$first_row + $index / $per_row}]
            set location_x [expr {$low + ($index % $per_row) * $width}]
        }
        set location_y [expr {[$core yMin] + $row * $row_height}]
        set name [$inst getName]/$pin_name
        set buffer [get_full_name [insert_buffer -buffer_cell $feedthrough_repeater_cell -load_pins [list $name] \
            -location [list [ord::dbu_to_microns $location_x] [ord::dbu_to_microns $location_y]] \
            -buffer_name feedthrough_repeater_ -net_name feedthrough_]]
        set repeater [$db_block findInst $buffer]
        $repeater setOrient [dict get $row_orients $location_y]
        $repeater setLocation $location_x $location_y
        $repeater setPlacementStatus PLACED
        incr index
        incr repeater_count

        # Move the buffers and inverters between the repeater and the
        # register before it to that register. Global placement put them
        # beside the register that the repeater now drives, so the wire ran
        # from there back to the gap and out again (run T10).
        set chain {}
        set cell $repeater
        while 1 {
            set inputs {}
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] findMTerm CLK] ne "NULL"} {
                break
            }
            set driver_outputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend driver_outputs [$iterm getNet]
                }
            }
            set output [lindex $driver_outputs 0]
            if {[llength $driver_outputs] != 1 || [$output getITermCount] != 2 || [$output getBTermCount] != 0} {
                break
            }
            lappend chain $driver
            set cell $driver
        }
        if {$driver ne "" && [llength $chain]} {
            lassign [$driver getLocation] source_x source_y
            foreach inst $chain {
                $inst setLocation $source_x $source_y
                $inst setPlacementStatus PLACED
                incr chain_cells
            }
        }
    }
    puts "feedthrough repeaters, $side side of the $region: [llength $entries] in $rows rows"
}
puts "feedthrough repeaters: $chain_cells cells before them moved to their registers"
