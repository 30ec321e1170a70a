# On-chip variation derate of a timing view's input checks
#
# write_timing_model leaves out the derate of the constraints (a model
# written with the derate and one written after unset_timing_derate were the
# same, byte for byte). The view's setup figure for the partition's in_tvalid
# was 199.1 ps where the derated path inside needs 226.0 (flat timing F10),
# so the top read every path into a partition about 5% of the inside path
# too short. The delay arcs need nothing, since the level that reads the
# view derates them itself; its check arcs it does not. So time each data
# input's worst setup and hold path with the derate and without it, and add
# the difference to that input's setup and hold constraints in the view.
# The inputs are timed from the clock's ideal edge here, not from the
# mean-arrival register that the port budgets count from, whose clock
# latency the derate would otherwise count too (about 11 ps at SS), so the
# difference is the derate of the inside alone, clock and data, as the
# view's arcs count from the clock pin.

# Worst slack of the paths from each data input, by port name
proc view_input_slacks {delay} {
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

# Add the derate to the setup and hold constraints of the view in lib_file,
# written in this session; the constraints are read again at the end
proc view_derate {lib_file role} {
    set_input_delay 0 -clock clk [all_inputs -no_clocks]
    set derated [dict create setup_rising [view_input_slacks max] hold_rising [view_input_slacks min]]
    unset_timing_derate
    set nominal [dict create setup_rising [view_input_slacks max] hold_rising [view_input_slacks min]]
    read_sdc $::env(SDC)
    set penalties {}
    foreach check {setup_rising hold_rising} {
        dict set penalties $check {}
        dict for {port slack} [dict get $nominal $check] {
            if {![dict exists $derated $check $port]} {
                error "view $role: $port has a $check path only without the derate"
            }
            set penalty [expr {$slack - [dict get $derated $check $port]}]
            dict set penalties $check $port [expr {max(0.0, $penalty)}]
        }
    }

    # Rewrite the view: a scalar constraint value of a penalised input's
    # check gets its penalty
    set file [open $lib_file]
    set lines [split [read $file] \n]
    close $file
    set derated_values 0
    set pin ""
    set check ""
    set text {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set check ""
        }
        regexp {^\s*timing_type : (\S+);} $line -> check
        if {[dict exists $penalties $check $pin]
            && [regexp {^\s*(rise|fall)_constraint\(} $line]
            && ![regexp {constraint\(scalar\)} $line]} {
            error "view $role: $pin has a $check table that is not scalar"
        }
        if {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head value tail]
            && [dict exists $penalties $check $pin]} {
            set value [expr {$value + [dict get $penalties $check $pin]}]
            set line [format {%s%.5f%s} $head $value $tail]
            incr derated_values
        }
        lappend text $line
    }

    # Each penalised input has a rise and a fall value in each of its checks
    set expected 0
    dict for {check ports} $penalties {
        incr expected [expr {2 * [dict size $ports]}]
    }
    if {$derated_values != $expected} {
        error "view $role: derate added to $derated_values constraint values, expected $expected"
    }
    set file [open $lib_file w]
    puts -nonewline $file [join $text \n]
    close $file
    set worst {}
    foreach check {setup_rising hold_rising} {
        set values [dict values [dict get $penalties $check]]
        lappend worst [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}]
    }
    puts [format "view %s: derate added to %d constraint values, at most %.1f ps setup and %.1f ps hold" \
        $role $derated_values {*}$worst]
}
