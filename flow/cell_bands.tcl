# Cells into the top's bands
#
# Move each placed cell that lies outside the bands across the die
# (cell_bands) and outside the columns where cells may stay (cell_columns)
# straight up or down into the nearest band. Sourced by global_place.tcl
# after global placement, since legalization alone would move a cell that
# the placer left over a partition to the nearest free row, often far from
# its nets.

set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set in_column 0
    if {[info exists cell_columns]} {
        set width [[$inst getMaster] getWidth]
        foreach column $cell_columns {
            lassign [lmap value $column {ord::microns_to_dbu $value}] low high
            if {$x >= $low && $x + $width <= $high} {
                set in_column 1
            }
        }
    }
    if {$in_column} {
        continue
    }
    set best ""
    foreach band $cell_bands {
        lassign [lmap value $band {ord::microns_to_dbu $value}] low high
        set target [expr {min(max($y, $low), $high - $height)}]
        if {$best eq "" || abs($target - $y) < abs($best - $y)} {
            set best $target
        }
    }
    if {$best != $y} {
        $inst setLocation $x $best
        incr moved
    }
}
puts "cells moved into the bands: $moved"
