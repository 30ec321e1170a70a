# Partition port budgets

# Read the partition's constraints for this mode in an interpreter of their
# own, where the timer's commands only note the period, the uncertainty and
# the budget of each port group
set reader [interp create]
$reader eval [list set ::SIGNOFF_MODE $mode]
$reader eval {
    set period ""
    set uncertainty {}
    set clock_ports {}
    set held {}
    set groups {}
    rename source source_file

    # Leave out the sign-off's helper, which needs the timer. The
    # at_mean_arrival below stands in for it.
    proc source {file} {}

    foreach command {get_clocks get_lib_cells all_inputs all_outputs set_propagated_clock
        set_timing_derate set_driving_cell set_load set_max_delay set_false_path} {
        proc $command {args} {}
    }
    proc get_ports {patterns} {
        return [list ports $patterns]
    }
    proc at_mean_arrival {clock} {
        return [list -clock $clock]
    }
    proc create_clock {args} {
        set ::period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
        lappend ::clock_ports {*}[lindex $args end 1]
    }
    proc set_clock_uncertainty {check value clock} {
        dict set ::uncertainty [string trimleft $check -] $value
    }
    proc set_case_analysis {value ports} {
        lappend ::held {*}[lindex $ports 1]
    }
    proc port_delay {direction arguments} {
        set ports [lindex $arguments end]
        set side [lsearch -inline -regexp $arguments {^-(max|min)$}]
        if {[lindex $ports 0] ne "ports" || $side eq ""} {
            error "port delay not understood: $arguments"
        }
        set value [lindex $arguments [expr {[lsearch -exact $arguments $side] + 1}]]
        dict set ::groups [list $direction [lindex $ports 1]] [string trimleft $side -] $value
    }
    proc set_input_delay {args} {
        port_delay in $args
    }
    proc set_output_delay {args} {
        port_delay out $args
    }
}
$reader eval [list source_file $partition_sdc]
foreach name {period uncertainty clock_ports held groups} {
    set partition_$name [$reader eval [list set $name]]
}
interp delete $reader
if {$partition_period eq "" || ![dict exists $partition_uncertainty setup]
    || ![dict exists $partition_uncertainty hold] || [dict size $partition_groups] == 0} {
    error "no clock, uncertainty or port budget in $partition_sdc"
}

# Match every group to the copies' pins. Every port needs a budget, unless
# it is the clock or held by case analysis.
set first [lindex $copies 0]
set budgeted {}
dict for {key sides} $partition_groups {
    lassign $key direction patterns
    if {![dict exists $sides max] || ![dict exists $sides min]} {
        error "port group $patterns has no -max or no -min delay in $partition_sdc"
    }
    foreach pattern $patterns {
        set pins [get_pins -quiet $first/$pattern]
        if {[llength $pins] == 0} {
            error "port group pattern $pattern matches no pin of $first"
        }
        foreach pin $pins {
            lappend budgeted [get_full_name $pin]
        }
    }
}
set unbudgeted {}
foreach pin [get_pins $first/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $first/] end]
    if {$name ni $budgeted && $port ni $partition_clock_ports && $port ni $partition_held} {
        lappend unbudgeted $port
    }
}
if {[llength $unbudgeted]} {
    error "partition ports without a budget in $partition_sdc: $unbudgeted"
}
