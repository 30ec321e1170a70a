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

# write_timing_model leaves out the on-chip variation derate of the
# constraints: the view's setup figure for in_tvalid was 199.1 ps where the
# derated path inside needs 226.0 (flat timing F10), so the top read every
# path into a partition about 5% of the inside path too short. Output arcs
# need nothing, since the top derates the view's delay arcs itself; its
# check arcs it does not. So time each data input's worst setup and hold
# path with the derate and without it, and add the difference to that
# input's setup and hold constraints in the view. The inputs are timed
# from the clock's ideal edge here, not from the mean-arrival register that
# the port budgets count from, whose clock latency the derate would
# otherwise count too (about 11 ps at SS), so the difference is the derate
# of the inside alone, clock and data, as the view's arcs count from the
# partition's clock pin.
proc input_slacks {delay} {
    set slacks {}
    foreach port [all_inputs -no_clocks] {
        set paths [find_timing_paths -from $port -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] > 0} {
            dict set slacks [get_full_name $port] [get_property [lindex $paths 0] slack]
        }
    }
    return $slacks
}
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set derated [dict create setup_rising [input_slacks max] hold_rising [input_slacks min]]
unset_timing_derate
set nominal [dict create setup_rising [input_slacks max] hold_rising [input_slacks min]]
set derate_penalty {}
foreach check {setup_rising hold_rising} {
    dict for {port slack} [dict get $nominal $check] {
        if {![dict exists $derated $check $port]} {
            error "view $role: $port has a $check path only without the derate"
        }
        set penalty [expr {$slack - [dict get $derated $check $port]}]
        dict set derate_penalty $check $port [expr {max(0.0, $penalty)}]
    }
}
# Read the constraints again for the figures below, derate included
read_sdc $::env(SDC)

# Give each data input the slew budget of the view. Its arcs are taken with
# sharp edges at the pins, so a slow edge from the top costs time inside
# that the view does not show: 320 ps at an input cost 110 ps in flat
# timing (run F2). The top's repair and sign-off keep to the budget, in ps.
# The derate goes into the same rewrite of the view.
set input_slew_budget 80
set file [open $out/${design}_$role.lib]
set lines [split [read $file] \n]
close $file
set budgeted 0
set derated_arcs 0
set pin ""
set check ""
set text {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    }
    regexp {^\s*timing_type : (\S+);} $line -> check
    if {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head value tail]
        && [dict exists $derate_penalty $check $pin]} {
        set value [expr {$value + [dict get $derate_penalty $check $pin]}]
        set line [format {%s%.5f%s} $head $value $tail]
        incr derated_arcs
    }
    lappend text $line
    if {$input_slew_budget > 0 && [regexp {^(\s*)direction : input;} $line -> indent]
        && ![string match "*clock : true;*" [lindex $lines [expr {$index + 1}]]]} {
        lappend text "${indent}max_transition : $input_slew_budget;"
        incr budgeted
    }
}
# Each penalised input has a rise and a fall value in each of its checks
set expected 0
dict for {check ports} $derate_penalty {
    incr expected [expr {2 * [dict size $ports]}]
}
if {$derated_arcs != $expected} {
    error "view $role: derate added to $derated_arcs constraint values, expected $expected"
}
set worst_setup [tcl::mathfunc::max {*}[dict values [dict get $derate_penalty setup_rising]]]
set worst_hold [tcl::mathfunc::max {*}[dict values [dict get $derate_penalty hold_rising]]]
puts "view $role: derate added to $derated_arcs constraint values, at most\
    [format %.1f $worst_setup] ps setup and [format %.1f $worst_hold] ps hold"
set file [open $out/${design}_$role.lib w]
puts -nonewline $file [join $text \n]
close $file
puts "view $role: slew budget of $input_slew_budget ps on $budgeted inputs"

# Write the abstract once, from the slow session
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/${design}_routed.lef
}
set clock_arrival [format %.1f [mean_clock_arrival clk]]
puts "view $role: mean clock arrival $clock_arrival ps, worst setup\
    [format %.1f [sta::worst_slack -max]] ps, worst hold [format %.1f [sta::worst_slack -min]] ps"
puts "runtime_s [expr {[clock seconds] - $start}]"
