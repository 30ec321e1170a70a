# Partition port budgets in flat timing

# Find each copy's mean clock arrival at its own registers, late and early,
# as the partition's constraints count its port budgets from it. With ideal
# clocks every register is clocked at the edge, and the pins' arrivals would
# count the unbuffered clock nets instead (14 to 29 ns on the placed levels).
set clock_sums {}
foreach pin [expr {$::clock_tree_built ? [all_registers -clock_pins] : {}}] {
    set name [get_full_name $pin]
    set copy [lindex [split $name /] 0]
    if {$copy ni $copies} {
        continue
    }
    set cell [get_property [$pin instance] liberty_cell]
    if {[get_property $cell is_memory]} {
        continue
    }
    set late [figure $pin arrival_max_rise]
    set early [figure $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        continue
    }
    dict update clock_sums $copy sums {
        lassign [expr {[info exists sums] ? $sums : {0 0.0 0.0}}] count late_sum early_sum
        set sums [list [incr count] [expr {$late_sum + $late}] [expr {$early_sum + $early}]]
    }
}
set budget_lines {}
foreach copy $copies {
    if {!$::clock_tree_built} {
        dict set clock_means $copy late 0.0
        dict set clock_means $copy early 0.0
        lappend budget_lines "$copy: ideal clocks, so 0 registers, mean clock arrival 0.0 ps late, 0.0 ps early"
        continue
    }
    if {![dict exists $clock_sums $copy]} {
        error "no clocked register in $copy"
    }
    lassign [dict get $clock_sums $copy] count late_sum early_sum
    dict set clock_means $copy late [expr {$late_sum / $count}]
    dict set clock_means $copy early [expr {$early_sum / $count}]
    lappend budget_lines [format "%s: %d registers, mean clock arrival %.1f ps late, %.1f ps early" \
        $copy $count [dict get $clock_means $copy late] [dict get $clock_means $copy early]]
}

# Measure each group of each copy at the partition's side of its pins: the
# arrival at the first cells inside for an input, and the required time at
# the port buffer for an output. The partition's constraints count each
# budget from a register at the mean clock arrival (at_mean_arrival), whose
# late arrival the timer takes for setup and its early one for hold, at an
# input and at an output alike, so the copy's mean counts late for setup
# and early for hold here too. The budget slack is the part of the budget
# that the top leaves unused, and the flat slack that of the whole path.
set setup_uncertainty [dict get $partition_uncertainty setup]
set hold_uncertainty [dict get $partition_uncertainty hold]
set columns "%-11s %-4s %6s %4s %9s %9s %9s %9s  %-30s %-30s %s"
lappend budget_lines "" [format $columns copy dir max min setup hold "flat setup" "flat hold" \
    "setup at" "hold at" group]
foreach copy $copies {
    set late [dict get $clock_means $copy late]
    set early [dict get $clock_means $copy early]
    dict for {key sides} $partition_groups {
        lassign $key direction patterns
        set budget_max [dict get $sides max]
        set budget_min [dict get $sides min]
        set worst {setup "" hold "" flat_setup "" flat_hold "" setup_pin - hold_pin -}
        foreach pattern $patterns {
            foreach port_pin [get_pins $copy/$pattern] {
                set port_name [get_full_name $port_pin]
                set net [get_nets -quiet $port_name]
                set inside [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
                set wanted [expr {$direction eq "in" ? "input" : "output"}]
                foreach pin $inside {
                    if {[get_property $pin direction] ne $wanted} {
                        continue
                    }
                    set setup ""
                    set hold ""
                    foreach edge {rise fall} {
                        set arrival_max [figure $pin arrival_max_$edge]
                        set arrival_min [figure $pin arrival_min_$edge]
                        set slack_max [figure $pin slack_max_$edge]
                        set slack_min [figure $pin slack_min_$edge]
                        if {$direction eq "in"} {
                            if {$arrival_max ne "" && $slack_max ne ""} {
                                lappend setup [expr {$late + $budget_max - $arrival_max}]
                            }
                            if {$arrival_min ne "" && $slack_min ne ""} {
                                lappend hold [expr {$arrival_min - $early - $budget_min}]
                            }
                        } else {
                            if {$arrival_max ne "" && $slack_max ne ""} {
                                set required [expr {$arrival_max + $slack_max}]
                                lappend setup [expr {$required - ($late + $partition_period - $setup_uncertainty - $budget_max)}]
                            }
                            if {$arrival_min ne "" && $slack_min ne ""} {
                                set required [expr {$arrival_min - $slack_min}]
                                lappend hold [expr {$early + $hold_uncertainty - $budget_min - $required}]
                            }
                        }
                        foreach {check value} [list flat_setup $slack_max flat_hold $slack_min] {
                            if {$value ne "" && ([dict get $worst $check] eq "" || $value < [dict get $worst $check])} {
                                dict set worst $check $value
                            }
                        }
                    }
                    foreach check {setup hold} {
                        if {[llength [set $check]] == 0} {
                            continue
                        }
                        set value [tcl::mathfunc::min {*}[set $check]]
                        if {[dict get $worst $check] eq "" || $value < [dict get $worst $check]} {
                            dict set worst $check $value
                            dict set worst ${check}_pin $port_name
                        }
                    }
                }
            }
        }
        set shown {}
        foreach check {setup hold flat_setup flat_hold} {
            set value [dict get $worst $check]
            lappend shown [expr {$value eq "" ? "no path" : [format %+.1f $value]}]
            # A group without a path fails, and so does one whose budget
            # slack is below zero: the top then takes more than the budget
            # that the partition is signed off against
            if {$check in {setup hold}} {
                if {$value eq ""} {
                    lappend failures "budget of $copy [lindex $patterns 0] $check without a path"
                } elseif {$value < 0} {
                    lappend failures "$check budget of $copy [lindex $patterns 0] broken by [format %.1f [expr {-$value}]] ps"
                }
            }
        }
        lappend budget_lines [format $columns $copy $direction $budget_max $budget_min {*}$shown \
            [dict get $worst setup_pin] [dict get $worst hold_pin] [string map {{[*]} {}} [join $patterns]]]
    }
}
set file [open $out/budgets.rpt w]
puts $file [join $budget_lines \n]
close $file
foreach line $budget_lines {
    puts "flat_timing: $line"
}
