# Clock insertion delay and skew by group of the floorplan

# Appends to $report_path, for the latest arrival (SS) and the earliest (FF): the blocks'
# clock pins, the clock gates' clock pins, and the registers in each of the
# top's cell bands (south margin, stack gap, north margin) and columns (the
# spine), with those elsewhere as one more group. Needs the tree's timing
# loaded, with the clock propagated.
proc clock_group_of {inst} {
    global cell_bands cell_columns
    if {[[$inst getMaster] isBlock]} {
        return "partition clk pins"
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return "clock gates"
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {[info exists cell_columns]} {
        foreach column $cell_columns {
            lassign $column low high
            if {$x >= $low && $x <= $high} {
                return "spine"
            }
        }
    }
    set names {south gap north}
    set index 0
    foreach band $cell_bands {
        lassign $band low high
        if {$y >= $low - 0.5 && $y <= $high + 0.5} {
            return "[lindex $names $index] band"
        }
        incr index
    }
    return "elsewhere"
}

set clock_group_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict lappend clock_group_pins [clock_group_of $inst] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend clock_group_pins "clock gates" [get_pins [$inst getName]/CLK]
    }
}

set file [open $report_path a]
puts $file "\nclock insertion by group: latest arrival (SS) and earliest (FF), ps"
puts $file [format "  %-20s %6s %8s %8s %8s %8s %8s %8s" group pins "SS min" "SS mean" "SS max" "SS skew" "FF min" "FF max"]
foreach group [lsort [dict keys $clock_group_pins]] {
    set pins [dict get $clock_group_pins $group]
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set sum 0.0
    foreach value $late {
        set sum [expr {$sum + $value}]
    }
    set min [tcl::mathfunc::min {*}$late]
    set max [tcl::mathfunc::max {*}$late]
    puts $file [format "  %-20s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $pins] \
        $min [expr {$sum / [llength $late]}] $max [expr {$max - $min}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
close $file
