# Flat timing across both levels

source flow/platform.tcl
source flow/settings_channel.tcl
set partition_macro_libs $macro_libs
source flow/settings_top.tcl
set start [clock seconds]

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} {
    error "CORNER must be slow or fast, not $corner"
}
set out [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/dft/flat_timing"}]
set out $out/$mode/$corner
file mkdir $out

# Find the inputs, by default the final views of both levels
proc input {name default} {
    set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
    if {![file exists $path]} {
        error "missing $name: $path"
    }
    puts "flat_timing: $name $path"
    return $path
}
set top_netlist [input TOP_NETLIST build/$design/final.v]
set top_spef [input TOP_SPEF build/$design/final.spef]
set partition_netlist [input PARTITION_NETLIST build/$partition/final.v]
set partition_spef [input PARTITION_SPEF build/$partition/final.spef]
set sdc [input SDC constraints/$design.sdc]

# Read the cells of one corner and the macros' typical view, never the partition's abstract
foreach lib [cell_libs [dict get $tags $corner] $synth_vts] {
    read_liberty $lib
}
foreach lib $partition_macro_libs {
    read_liberty $lib
}

# Link the top with one partition netlist under every copy
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $design
set copies [lmap {copy origin orientation} $partition_copies {set copy}]
foreach copy $copies {
    set children [get_cells -quiet $copy/*]
    if {[llength $children] == 0} {
        error "$copy is not linked to the partition's netlist"
    }
}
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]
set unlinked {}
foreach cell $leaves {
    if {[get_property -quiet $cell liberty_cell] eq ""} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    error "[llength $unlinked] instances without a Liberty cell, such as [lrange $unlinked 0 4]"
}
puts "flat_timing: linked $design with [llength $copies] copies of $partition, [llength $leaves] cells\
    ([expr {[clock seconds] - $start}] s)"

# Read the partition's port budgets for this mode
set partition_sdc [input PARTITION_SDC constraints/$partition.sdc]
source flow/partition_budgets.tcl
puts "flat_timing: [dict size $partition_groups] port groups with budgets in $partition_sdc"

# Annotate the top's nets and each copy's nets
read_spef $top_spef
foreach copy $copies {
    read_spef -path $copy $partition_spef
}
report_parasitic_annotation > $out/annotation.rpt
puts "flat_timing: parasitics read ([expr {[clock seconds] - $start}] s)"

# Read the mode's constraints with the clocks propagated, unless the
# inputs come from before the clock tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS))}]

# Leave the clock gates' test pins free in shift. Held at 1 through scan_en,
# they make sta take each gated clock for a constant, which left 19,448 of
# the 20,699 registers without a clock in shift (run F4).
if {$mode eq "shift"} {
    set test_pins [lmap gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        get_pins [get_full_name $gate]/SE
    }]
    set_logic_dc $test_pins
    puts "flat_timing: test pins of [llength $test_pins] clock gates left free"
}

# Stop the clock at each copy's clock pin while the constraints are read, so
# that the top's port delays count from the mean of the top's own registers,
# as in the top's sign-off, where each partition is one block. Counted over
# both levels' registers, the mean was 37 ps earlier at SS and 44 ps at FF,
# and every port delay of the top moved with it (run F4).
set partition_clock_pins [get_pins -of_objects [lmap copy $copies {get_nets $copy/clk}]]
if {[llength $partition_clock_pins] < [llength $copies]} {
    error "no clock pins inside the partition copies"
}
set_disable_timing $partition_clock_pins
read_sdc $sdc
if {$::clock_tree_built} {
    puts [format "flat_timing: top port delays count from the top registers' mean clock arrival, %.1f ps" \
        [mean_clock_arrival clk]]
} else {
    puts "flat_timing: ideal clocks, since the inputs have no clock tree"
}
unset_disable_timing $partition_clock_pins

# Return a pin's timing figure in ps, or nothing where it has none
proc figure {pin property} {
    set value [get_property $pin $property]
    return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}]
}

# Fail on registers that no clock reaches
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[figure $pin arrival_max_rise] eq ""} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    error "[llength $unclocked] registers without a clock in $mode, such as [lrange $unclocked 0 2]"
}

# Summarize setup and hold, overall and across the partition boundary
set inputs [get_pins -quiet -filter "direction == input" [lmap copy $copies {string cat $copy/*}]]
set outputs [get_pins -quiet -filter "direction == output" [lmap copy $copies {string cat $copy/*}]]
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return ""
    }
    # Path slack is in the Liberty's unit, ps for this kit
    return [get_property [lindex $ends 0] slack]
}
proc show {value} {
    return [expr {$value eq "" ? "no path" : [format "%.1f ps" $value]}]
}
set summary [open $out/summary.rpt w]
set failures {}
foreach {check delay} {setup max hold min} {
    set wns [expr {1e12 * [sta::worst_slack_cmd $delay]}]
    set tns [expr {1e12 * [sta::total_negative_slack_cmd $delay]}]
    set into [worst $delay -through $inputs]
    set out_of [worst $delay -through $outputs]
    set lines [list \
        [format "%-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $check $wns $tns \
            [sta::endpoint_violation_count $delay]] \
        "$check worst into the partitions [show $into], out of them [show $out_of]"]
    foreach line $lines {
        puts $summary $line
        puts "flat_timing: $mode $corner $line"
    }
    if {$wns < 0} {
        lappend failures "$check WNS [format %.1f $wns] ps"
    }
}
close $summary

# Report the worst paths, those across the boundary first
set report $out/paths.rpt
file delete $report
foreach delay {max min} {
    report_checks -path_delay $delay -through $inputs -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay $delay -through $outputs -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $report
}
puts "flat_timing: reports in $out ([expr {[clock seconds] - $start}] s)"

# Hold each copy's ports to the partition's budgets
source flow/flat_budgets.tcl

if {[llength $failures]} {
    error "flat timing of $mode at $corner fails: [join $failures {, }]"
}
puts "flat_timing: $mode $corner PASS"
