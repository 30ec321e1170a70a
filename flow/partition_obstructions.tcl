# Routing obstructions of the top over its partitions
#
# The top reads an abstract of the partition without its obstructions on
# the partition's highest routing layer (flow/top_abstract.py), since the
# global router closes the layer above a block's highest obstruction over
# the whole block. This puts the removed rectangles back as obstructions of
# the top's own block, through each copy's placement, before global
# routing. The router then keeps that layer closed over the partitions and
# leaves the layer above it its tracks.

source $partition_obstruction_file
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $partition_obstruction_layer]
if {$layer eq "NULL"} {
    error "no layer $partition_obstruction_layer"
}
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    # Orientations with a mirror about the y axis or the x axis, or both
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        error "partition obstructions: [$inst getName] has orientation $orient"
    }
    set bbox [$inst getBBox]
    set width [expr {[$bbox xMax] - [$bbox xMin]}]
    set height [expr {[$bbox yMax] - [$bbox yMin]}]
    foreach rect $partition_obstructions {
        lassign [lmap v $rect {expr {round($v * $dbu)}}] x0 y0 x1 y1
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        odb::dbObstruction_create $block $layer [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
            [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
        incr count
    }
}
if {$count != [llength $partition_obstructions] * [llength $partition_copies] / 3} {
    error "partition obstructions: $count placed for [expr {[llength $partition_copies] / 3}] copies"
}
puts "partition obstructions: $count on $partition_obstruction_layer"
