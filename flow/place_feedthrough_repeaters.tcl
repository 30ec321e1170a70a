# Feedthrough repeaters in the east and west margins

# Insert a repeater ahead of each named register pin and place it in the
# middle of the nearer east or west margin, packed in rows there. The wire
# from the register before it then runs along the north margin and down the
# die's edge instead of up the spine. Detailed placement legalizes them.
lassign $feedthrough_repeaters pattern pin_name
set db_block [ord::get_db_block]
set core [ord::get_db_core]
set die [$db_block getDieArea]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$db_block getRows] 0] getSite] getHeight]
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

# Find the room between the core edge and each side's partitions
set partitions_west [$die xMax]
set partitions_east [$die xMin]
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set partitions_west [expr {min($partitions_west, [[$inst getBBox] xMin])}]
        set partitions_east [expr {max($partitions_east, [[$inst getBBox] xMax])}]
    }
}
set halo [ord::microns_to_dbu [lindex $macro_halo 0]]
set columns [dict create \
    west [list [$core xMin] [expr {$partitions_west - $halo}]] \
    east [list [expr {$partitions_east + $halo}] [$core xMax]]]

set repeater_count 0
dict for {side entries} $sides {
    lassign [dict get $columns $side] low high
    set per_row [expr {($high - $low) / $width}]
    if {$per_row < 1} {
        error "no room for a repeater in the $side margin"
    }
    set rows [expr {([llength $entries] + $per_row - 1) / $per_row}]
    set first_row [expr {($die_middle_y - [$core yMin]) / $row_height - $rows / 2}]
    set index 0
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry x inst
        set row [expr {$first_row + $index / $per_row}]
        set column [expr {$index % $per_row}]
        set location_x [expr {$low + $column * $width}]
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
    }
    puts "feedthrough repeaters in the $side margin: [llength $entries] in $rows rows"
}
