# Timing report of a stage at the slow corner

set timing_report $out/${stage}_timing.rpt
set file [open $timing_report w]
puts $file "stage             $stage"
puts $file "corner            SS (0.63 V, 100 C), SDC [file tail $::env(SDC)]"
puts $file "worst slack       [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
puts $file "total negative    [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"
puts $file "failing endpoints [sta::endpoint_violation_count max]"
puts $file "worst hold slack  [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"

# Cells and utilization of cells and macros over the core
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
}
set core [ord::get_db_core]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $file "cells             $cells (taps left out)"
puts $file "SLVT cells        $slvt ([format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%)"
puts $file "cell area         [format %.1f $cell_area] um2 (taps included)"
puts $file "utilization       [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
puts $file "cell density      [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]% of the core outside macros"
close $file

# Paths into and out of the macros, which need their own setup margin
set macros [get_cells -quiet -filter "ref_name =~ fakeregfile*" *]
if {[llength $macros]} {
    set file [open $timing_report a]
    puts $file "worst setup slack into the macros"
    close $file
    report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] \
        -format slack_only >> $timing_report
    set file [open $timing_report a]
    puts $file "worst setup slack out of the macros"
    close $file
    report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] \
        -format slack_only >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout >> $timing_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 >> $timing_report
puts [exec head -12 $timing_report]
