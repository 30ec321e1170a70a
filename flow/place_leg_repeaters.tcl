# Repeaters on the long legs between the partitions and the top's registers

# The range stream into the north pair and the cube stream out of the south
# pair run about 200 um between a partition pin on the spine and a register
# in the far margin. Left to repair, such a wire reached a partition pin
# with up to 320 ps of slew (flat timing F2) and six pins stayed over the
# partition's 80 ps input budget after route repair (run M3). Each net that
# joins one partition pin of leg_pins to top cells farther away than
# leg_repeater_step gets a chain of repeaters: the first in the spine beside
# the pin, the next every leg_repeater_step along the wire's way, up or down
# the spine and then along the margin to the top's end of the net. They are
# held in place while the collars are placed again, and detailed placement
# legalizes them.
set db_block [ord::get_db_block]
set core [ord::get_db_core]
set row_height [[[lindex [$db_block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$db_block getRows] 0] getSite] getWidth]
set row_orients [dict create]
foreach row [$db_block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set leg_master [[ord::get_db] findMaster $leg_repeater_cell]
if {$leg_master eq "NULL"} {
    error "leg repeaters: no cell $leg_repeater_cell"
}
set leg_width [$leg_master getWidth]
set leg_step [ord::microns_to_dbu $leg_repeater_step]
set leg_halo [ord::microns_to_dbu [lindex $macro_halo 0]]
set leg_clearance [ord::microns_to_dbu 0.5]

# Snap a point to a row and a site inside the core
proc leg_snap {x y} {
    global core row_height site_width leg_width
    set x [expr {max([$core xMin], min($x, [$core xMax] - $leg_width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    return [list $x $y]
}

# Points every step along a path from its first point, leaving out the last
# stretch shorter than half a step before the path's end
proc leg_points {path step} {
    set points {}
    set total 0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] x0 y0
        lassign [lindex $path $i] x1 y1
        incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set at 0
    set next 0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] x0 y0
        lassign [lindex $path $i] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next <= $at + $length && $total - $next > $step / 2} {
            set f [expr {$length == 0 ? 0.0 : double($next - $at) / $length}]
            lappend points [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
            incr next $step
        }
        incr at $length
    }
    return $points
}

# Take a buffer out of its net: its loads move to its input net
proc leg_remove_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach other [$output getITerms] {
        if {[$other getInst] ne $buffer} {
            $other disconnect
            $other connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set leg_nets 0
set leg_removed 0
set leg_sized 0
set leg_count 0
set leg_skipped {}
set leg_held {}
foreach partition_inst [$db_block getInsts] {
    if {![[$partition_inst getMaster] isBlock]} {
        continue
    }
    set box [$partition_inst getBBox]
    foreach iterm [$partition_inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set matched 0
        foreach pattern $leg_pins {
            if {[string match $pattern $pin_name]} {
                set matched 1
            }
        }
        set net [$iterm getNet]
        if {!$matched || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] != 0} {
            continue
        }

        # Take out the buffers that synthesis and global placement put on
        # the leg, and move its inverters to the register or gate that
        # drives it, where the leg starts. Left in place, they hid the leg
        # from this script, and the bands moved placement buffers that had
        # landed over a partition to the nearest band, so that one leg of
        # the south pair ran 660 um for a 260 um distance (run T19).
        if {[$iterm isInputSignal]} {
            set chain {}
            set source ""
            while 1 {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "" || [[$driver getMaster] isBlock]} {
                    break
                }
                set source $driver
                set inputs {}
                foreach other [$driver getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                        lappend inputs $other
                    }
                }
                if {[llength $inputs] != 1 || [[$driver getMaster] findMTerm CLK] ne "NULL"
                    || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
                    break
                }
                set upstream [[lindex $inputs 0] getNet]
                if {[regexp {^BUF} [[$driver getMaster] getName]] && [$upstream getBTermCount] == 0} {
                    leg_remove_buffer $driver
                    set net $upstream
                    incr leg_removed
                    continue
                }
                lappend chain $driver
                set net $upstream
            }
            set net [$iterm getNet]
            if {$source ne "" && [llength $chain] && [lindex $chain end] ne $source} {
                lassign [$source getLocation] source_x source_y
                foreach inst $chain {
                    $inst setLocation $source_x $source_y
                    $inst setPlacementStatus PLACED
                }
            }

            # The inverter nearest the pin drives the leg's first stretch,
            # up to a step of wire. Left at the size that synthesis gave it
            # for a short net, an INVx1 drove 9 to 14 fF at 140 to 159 ps of
            # slew and 86 to 110 ps of delay, and flat timing missed setup
            # into the partitions by 25.2 ps (run F6). The top's own timing,
            # on the partitions' views, met there, so its repair left the
            # inverter alone.
            if {[info exists leg_driver_cell] && [llength $chain]} {
                set driver [lindex $chain 0]
                set name [[$driver getMaster] getName]
                if {[regsub {^INVx(p33|p67|1|2|3)_} $name "${leg_driver_cell}_" sized]} {
                    set sized_master [[ord::get_db] findMaster $sized]
                    if {$sized_master eq "NULL"} {
                        error "leg repeaters: no cell $sized"
                    }
                    $driver swapMaster $sized_master
                    incr leg_sized
                }
            }
        } else {
            while 1 {
                set loads {}
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        lappend loads [$other getInst]
                    }
                }
                if {[llength $loads] != 1 || [$net getBTermCount] != 0} {
                    break
                }
                set load [lindex $loads 0]
                if {![regexp {^BUF} [[$load getMaster] getName]]} {
                    break
                }
                set downstream [[$load findITerm Y] getNet]
                if {$downstream eq "NULL" || [$downstream getBTermCount] != 0} {
                    break
                }
                leg_remove_buffer $load
                incr leg_removed
            }
        }

        # The top's end of the net: its driver for an input pin, or the
        # centre of its loads for an output pin
        set others {}
        set blocks 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                incr blocks
            } else {
                lappend others $other
            }
        }
        if {$blocks != 1 || [llength $others] == 0} {
            lappend leg_skipped "[$partition_inst getName]/$pin_name"
            continue
        }
        set far_x 0
        set far_y 0
        foreach other $others {
            lassign [[$other getInst] getLocation] x y
            incr far_x $x
            incr far_y $y
        }
        set far_x [expr {$far_x / [llength $others]}]
        set far_y [expr {$far_y / [llength $others]}]
        set spread 0
        foreach other $others {
            lassign [[$other getInst] getLocation] x y
            set spread [expr {max($spread, abs($x - $far_x) + abs($y - $far_y))}]
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            error "leg repeaters: no shape for [$partition_inst getName]/$pin_name"
        }
        if {abs($far_x - $pin_x) + abs($far_y - $pin_y) <= $leg_step || $spread > $leg_step / 2} {
            continue
        }

        # The spine column beside the pin's edge of the partition
        if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
            set column_x [expr {[$box xMax] + $leg_halo + $leg_clearance}]
        } else {
            set column_x [expr {[$box xMin] - $leg_halo - $leg_clearance - $leg_width}]
        }
        set path [list [list $column_x $pin_y] [list $column_x $far_y] [list $far_x $far_y]]
        set points [leg_points $path $leg_step]

        # Each repeater is inserted ahead of the loads of the one before it:
        # ahead of an input pin from the pin outwards, behind an output pin
        # from the top's loads inwards
        set load_pins {}
        if {[$iterm isInputSignal]} {
            set load_pins [list "[$partition_inst getName]/$pin_name"]
        } else {
            foreach other $others {
                lappend load_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
            set points [lreverse $points]
        }
        set leg_chain {}
        foreach point $points {
            lassign [leg_snap {*}$point] x y
            set buffer [get_full_name [insert_buffer -buffer_cell $leg_repeater_cell -load_pins $load_pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name leg_repeater_ -net_name leg_]]
            set repeater [$db_block findInst $buffer]
            $repeater setOrient [dict get $row_orients $y]
            $repeater setLocation $x $y
            $repeater setPlacementStatus $leg_status
            lappend leg_held $repeater
            set load_pins [list "$buffer/A"]
            lappend leg_chain $repeater
            incr leg_count
        }
        incr leg_nets

        # Keep repair off the chain's wires, which the repeaters are spaced
        # for: repair had put placement buffers back and ended a leg of the
        # north pair in a BUFx2 with 99 ps of slew at the pin (run T19). The
        # wire from the leg's source register to the farthest repeater of an
        # input leg stays free, so that repair can size its driver, and the
        # repeaters stay free to be sized.
        foreach repeater $leg_chain {
            [[$repeater findITerm Y] getNet] setDoNotTouch 1
            if {![$iterm isInputSignal] || $repeater ne [lindex $leg_chain end]} {
                [[$repeater findITerm A] getNet] setDoNotTouch 1
            }
        }
    }
}
puts "leg repeaters: $leg_count on $leg_nets nets, $leg_removed buffers taken out, $leg_sized inverters sized, [llength $leg_skipped] pins on nets with other partitions or ports left out"
