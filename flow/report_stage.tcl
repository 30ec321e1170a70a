# Stage report at the slow and fast corners

set report_path $out/$stage.rpt
set file [open $report_path w]
puts $file "stage             $stage"
puts $file "constraints       [file tail $::env(SDC)], mode $::env(SIGNOFF_MODE)"
puts $file "setup WNS         [format %.1f [sta::worst_slack -max -scene slow]] ps at SS"
puts $file "setup TNS         [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"
puts $file "setup failing     [sta::endpoint_violation_count max] endpoints"
puts $file "hold WNS          [format %.1f [sta::worst_slack -min -scene slow]] ps at SS,\
    [format %.1f [sta::worst_slack -min -scene fast]] ps at FF"
puts $file "hold failing      [sta::endpoint_violation_count min] endpoints"

# Count cells without taps and filler, and their utilization with the macros
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE_WELLTAP"} {
            incr cells
            if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
                incr buffers
            }
        }
    }
}
set core [ord::get_db_core]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $file "cells             $cells ($buffers buffers; taps and filler left out)"
puts $file "cell area         [format %.1f $cell_area] um2 (taps included)"
puts $file "utilization       [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
close $file

# Append the macro paths, electrical checks and worst paths to the timing report
set timing_report $out/${stage}_timing.rpt
exec cp $report_path $timing_report
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile*" *]
if {[llength $macros]} {
    set file [open $timing_report a]
    puts $file "\nworst setup slack into the macros"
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
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 >> $timing_report
puts [exec cat $report_path]
