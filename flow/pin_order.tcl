# Pin order of the top level

set database $::env(DATABASE)
set output $::env(OUTPUT)
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : ""}]
if {$run eq ""} {
    error "pin_order: name the run that made $database in RUN (make pin_order PIN_ORDER_RUN=T19)"
}
if {![file exists $database]} {
    error "pin_order: no database $database"
}

puts "pin_order: reading $database (run $run)"
read_db $database
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "pin_order: the die of $design does not start at the origin"
}

# Find the edge and position of every signal pin
set edge_pins [dict create south {} north {} west {} east {}]
set signal_count 0
set supply_boxes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            error "pin_order: pin $name is not placed"
        }
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        error "pin_order: port $name has no pin shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            lappend supply_boxes [list $name $box]
        }
        continue
    }
    if {[llength $boxes] != 1} {
        error "pin_order: port $name has [llength $boxes] pin shapes"
    }
    incr signal_count
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]
    set depth [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
    dict set shapes $layer [list $width $depth]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set position $x
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set position $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position $y
    } else {
        error "pin_order: pin $name is on no edge of the die"
    }
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    dict lappend edge_pins $edge [list $position $name $layer $direction]
}
if {$signal_count == 0} {
    error "pin_order: $design has no signal pins"
}

# Group each edge into rows: one for each run of bus bits that are in order,
# on one layer and evenly spaced, and one for each other pin
set rows [dict create]
set written 0
foreach edge {south north west east} {
    set edge_rows {}
    set current {}
    foreach pin [lsort -integer -index 0 [dict get $edge_pins $edge]] {
        lassign $pin position name layer direction
        set bus $name
        set bit ""
        regexp {^(.*)\[(\d+)\]$} $name -> bus bit
        if {[llength $current]} {
            lassign $current run_bus run_layer run_direction first_bit last_bit step first_position last_position pitch count
            set joins [expr {$bit ne "" && $last_bit ne "" && $bus eq $run_bus && $layer eq $run_layer && $direction eq $run_direction}]
            if {$joins && $count == 1 && abs($bit - $last_bit) == 1} {
                set current [list $bus $layer $direction $first_bit $bit [expr {$bit - $last_bit}] \
                    $first_position $position [expr {$position - $last_position}] 2]
                continue
            }
            if {$joins && $count > 1 && $bit - $last_bit == $step && $position - $last_position == $pitch} {
                set current [list $bus $layer $direction $first_bit $bit $step $first_position $position $pitch [incr count]]
                continue
            }
            lappend edge_rows $current
        }
        set current [list $bus $layer $direction $bit $bit 0 $position $position 0 1]
    }
    if {[llength $current]} {
        lappend edge_rows $current
    }
    dict set rows $edge $edge_rows
    foreach row $edge_rows {
        incr written [lindex $row end]
    }
    puts "pin_order: $edge edge, [llength [dict get $edge_pins $edge]] pins in [llength $edge_rows] rows"
}
if {$written != $signal_count} {
    error "pin_order: $written of $signal_count signal pins written"
}

# Group the supply pins by net, layer and span
set supply_rows [dict create]
foreach item $supply_boxes {
    lassign $item net box
    set layer [[$box getTechLayer] getName]
    set vertical [expr {[$box getDY] > [$box getDX]}]
    if {$vertical} {
        set key [list $net $layer $vertical [$box getDX] [$box yMin] [$box yMax]]
        dict lappend supply_rows $key [$box xMin]
    } else {
        set key [list $net $layer $vertical [$box getDY] [$box xMin] [$box xMax]]
        dict lappend supply_rows $key [$box yMin]
    }
}

# Write the document
proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}
proc table_row {file cells} {
    set marker "   * -"
    foreach cell $cells {
        puts $file [string trimright "$marker $cell"]
        set marker "     -"
    }
}

set file [open $output.new w]
set title "Pin order of $design"
puts $file ".. Generated by flow/pin_order.tcl (make pin_order). Do not edit.\n"
puts $file $title
puts $file [string repeat = [string length $title]]
puts $file ""
puts $file "This file is generated by ``flow/pin_order.tcl`` from ``$database`` of run $run.\
    It lists the signal pins of ``$design`` along each edge of the\
    [format %.3f $die_width] x [format %.3f $die_height] um die, whose origin is its south-west corner.\
    Positions are pin centres in um, x from the west edge on the south and north edges\
    and y from the south edge on the west and east edges.\
    A row holds the bits of one bus that are in order and evenly spaced on one layer,\
    from the first bit named to the last."
puts $file ""
puts $file ".. list-table:: Pin shapes, run $run"
puts $file "   :header-rows: 1"
puts $file ""
table_row $file {Layer "Width (um)" "Depth from the die edge (um)"}
foreach layer [lsort [dict keys $shapes]] {
    lassign [dict get $shapes $layer] width depth
    table_row $file [list $layer [format %.3f $width] [format %.3f $depth]]
}
puts $file ""

foreach edge {south north west east} {
    set heading "[string totitle $edge] edge"
    puts $file $heading
    puts $file [string repeat - [string length $heading]]
    puts $file ""
    set edge_rows [dict get $rows $edge]
    if {[llength $edge_rows] == 0} {
        puts $file "No pin stands on the $edge edge.\n"
        continue
    }
    set axis [expr {$edge in {south north} ? "x" : "y"}]
    puts $file ".. list-table:: [string totitle $edge] edge of run $run, from [expr {$axis eq "x" ? "west to east" : "south to north"}]"
    puts $file "   :header-rows: 1"
    puts $file "   :widths: 34 8 8 12 12 10 8"
    puts $file ""
    table_row $file [list Pins Dir Layer "$axis first (um)" "$axis last (um)" "Pitch (um)" Count]
    foreach row $edge_rows {
        lassign $row bus layer direction first_bit last_bit step first_position last_position pitch count
        if {$first_bit eq ""} {
            set pins "``$bus``"
        } elseif {$count == 1} {
            set pins "``$bus\[$first_bit\]``"
        } else {
            set pins "``$bus\[$first_bit:$last_bit\]``"
        }
        set last ""
        set spacing ""
        if {$count > 1} {
            set last [um $last_position]
            set spacing [um $pitch]
        }
        table_row $file [list $pins $direction $layer [um $first_position] $last $spacing $count]
    }
    puts $file ""
}

set heading "Supply pins"
puts $file $heading
puts $file [string repeat - [string length $heading]]
puts $file ""
if {[dict size $supply_rows] == 0} {
    error "pin_order: $design has no supply pins"
}
puts $file ".. list-table:: Supply pins of run $run"
puts $file "   :header-rows: 1"
puts $file ""
table_row $file {Net Layer Straps "Width (um)" "First (um)" "Last (um)" "Pitch (um)" "Span (um)"}
foreach key [lsort [dict keys $supply_rows]] {
    lassign $key net layer vertical width span_low span_high
    set starts [lsort -integer [dict get $supply_rows $key]]
    set pitches {}
    for {set index 1} {$index < [llength $starts]} {incr index} {
        lappend pitches [expr {[lindex $starts $index] - [lindex $starts [expr {$index - 1}]]}]
    }
    set pitches [lsort -unique -integer $pitches]
    set pitch_text ""
    if {[llength $pitches] > 1} {
        set pitch_text "[um [lindex $pitches 0]] to [um [lindex $pitches end]]"
    } elseif {[llength $pitches] == 1} {
        set pitch_text [um $pitches]
    }
    set axis x
    set span_axis y
    if {!$vertical} {
        set axis y
        set span_axis x
    }
    table_row $file [list $net $layer [llength $starts] [um $width] "$axis [um [lindex $starts 0]]" \
        "$axis [um [lindex $starts end]]" $pitch_text "$span_axis [um $span_low] to [um $span_high]"]
}
puts $file ""
puts $file "First and last give the west or south edge of the first and the last strap."
close $file
file rename -force $output.new $output
puts "pin_order: wrote $output, $signal_count signal pins and [llength $supply_boxes] supply straps"
