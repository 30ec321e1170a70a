# Global placement

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count [expr {[info exists flow_thread_count] ? $flow_thread_count : 8}]
set out $::env(OUT_DIR)
set stage global_place
set start [clock seconds]
read_db $out/scan_swap.odb
source flow/timing_setup.tcl
set block [ord::get_db_block]

# Take the collar channels from the floorplan's regions. The placer diverges
# on regions (GPL-0304), so they are removed here and the collars are moved
# into their channels by this script instead.
set channels {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set members {}
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            lappend members $inst
        }
        odb::dbGroup_destroy $group
    }
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
    odb::dbRegion_destroy $region
}

# Hold the port registers beside their pins
if {[info exists port_register_rows]} {
    source flow/place_port_registers.tcl
}

# Hold the cells that the settings place by hand, unless held beside a pin
if {[info exists placed_cells]} {
    foreach {pattern location} $placed_cells {
        lassign $location x y
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
                $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
                $inst setPlacementStatus FIRM
                lappend held_cells $inst
            }
        }
    }
}

# Hold the gates right behind a held register beside it, up to the given
# depth, except a gate that drives a clock gate's enable. The reset
# synchronizer's bypass gate, pulled toward test_mode at the west end of the
# south edge, stood 100 um west of it, and the reset's paths to the ready and
# valid ports failed by 183 ps after the clock tree (run T21). The gate
# after it, which drives the reset tree, stood 91 um east of it in the stack
# gap, and the reset's paths to the fail and error registers and to
# doppler_out_valid failed by up to 241.7 ps at global routing (run T40).
proc drives_clock_gate {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}
if {[info exists placed_cones]} {
    foreach {register depth} $placed_cones {
        set source [$block findInst $register]
        if {$source eq "NULL"} {
            error "placed cones: no register $register"
        }
        lassign [$source getLocation] x y
        set frontier {}
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
        for {set level 0} {$level < $depth} {incr level} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
                        || [[$inst getMaster] findMTerm CLK] ne "NULL" || [$inst getPlacementStatus] eq "FIRM"
                        || [drives_clock_gate $inst]} {
                        continue
                    }
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    lappend held_cells $inst
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
}

# A level whose placement must repeat names the placer's own thread count.
# The top's placement at 8 threads differed between two runs of the same
# netlist from the first timing-driven iteration on, and one of them
# diverged (GPL-0305, run R6): the placer's parallel sums are taken in a
# different order in each run.
if {[info exists place_thread_count]} {
    set_thread_count $place_thread_count
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density
if {[info exists held_cells]} {
    foreach inst $held_cells {
        $inst setPlacementStatus PLACED
    }
}

# Move the cells outside the top's bands and columns into the nearest band
if {[info exists cell_bands]} {
    source flow/cell_bands.tcl
}

# Give each feedthrough wire a repeater beside the spine or in a margin,
# once the rest is placed, since the placer diverges with them held there
if {[info exists feedthrough_repeaters]} {
    source flow/place_feedthrough_repeaters.tcl
}

# Give each long leg between a partition pin and the top's registers its
# repeaters along the spine and the margins
if {[info exists leg_repeater_pins]} {
    set leg_pins $leg_repeater_pins
    set leg_status FIRM
    source flow/place_leg_repeaters.tcl
}

# Move each collar cell beside the macro pin that it connects to, or else to
# the middle of its channel, and hold it there while the rest is placed again
set halo [ord::microns_to_dbu [lindex $macro_halo 0]]
set held {}
foreach channel $channels {
    lassign $channel x_low y_low x_high y_high members
    set x_low [expr {$x_low + $halo}]
    set x_high [expr {$x_high - $halo}]
    foreach inst $members {
        set x [expr {($x_low + $x_high) / 2}]
        set y [expr {($y_low + $y_high) / 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] isBlock]} {
                    lassign [$other getAvgXY] found px py
                    set x $px
                    set y $py
                }
            }
        }
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($x, $x_low), $x_high - $width)}]
        set y [expr {min(max($y, $y_low), $y_high)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
if {[llength $held]} {
    global_placement -timing_driven -routability_driven -density $place_density -incremental
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
if {[info exists leg_held]} {
    foreach inst $leg_held {
        $inst setPlacementStatus PLACED
    }
}
estimate_parasitics -placement

source flow/report_timing.tcl
write_db $out/global_place.odb
puts "collar cells held in channels: [llength $held]"
puts "runtime_s [expr {[clock seconds] - $start}]"
