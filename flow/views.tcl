# Abstract and timing views of the routed partition, one corner a session

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set out $::env(OUT_DIR)
set start [clock seconds]
set role $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $role]
read_db $out/final.odb

# Write an abstract that keeps every shape unbloated, once, before extraction
# drops the router's patches. It gives the top the partition's own M6 wiring
# as its obstructions on that layer (flow/top_abstract.py).
if {$role eq "slow"} {
    write_abstract_lef -bloat_factor 0 $out/${design}_routed_shapes.lef
}

# Read the constraints without port drivers, which write_timing_model would
# count into every arc, the clock's above all
rename set_driving_cell ""
proc set_driving_cell {args} {}

# Load this corner alone, since a second one would give every arc the slow
# clock-to-output
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs $tag $synth_vts] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Time on extracted parasitics, which the timer sees only once read back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/views_$role.spef
read_spef $out/views_$role.spef
write_timing_model -library_name ${design}_$role -cell_name $design $out/${design}_$role.lib

# Add the derate of the inside to each data input's checks
source flow/view_derate.tcl
view_derate $out/${design}_$role.lib $role

# Give each data input the slew budget of the view. Its arcs are taken with
# sharp edges at the pins, so a slow edge from the top costs time inside
# that the view does not show: 320 ps at an input cost 110 ps in flat
# timing (run F2). The top's repair and sign-off keep to the budget, in ps.
set input_slew_budget 80
if {$input_slew_budget > 0} {
    set file [open $out/${design}_$role.lib]
    set lines [split [read $file] \n]
    close $file
    set budgeted 0
    set text {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        lappend text $line
        if {[regexp {^(\s*)direction : input;} $line -> indent]
            && ![string match "*clock : true;*" [lindex $lines [expr {$index + 1}]]]} {
            lappend text "${indent}max_transition : $input_slew_budget;"
            incr budgeted
        }
    }
    set file [open $out/${design}_$role.lib w]
    puts -nonewline $file [join $text \n]
    close $file
    puts "view $role: slew budget of $input_slew_budget ps on $budgeted inputs"
}

# Write the abstract once, from the slow session
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/${design}_routed.lef
}
set clock_arrival [format %.1f [mean_clock_arrival clk]]
puts "view $role: mean clock arrival $clock_arrival ps, worst setup\
    [format %.1f [sta::worst_slack -max]] ps, worst hold [format %.1f [sta::worst_slack -min]] ps"
puts "runtime_s [expr {[clock seconds] - $start}]"
