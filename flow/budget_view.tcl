# Budget views of the routed partition, for the top's flow
#
# The partition is signed off against its port budgets, so a later build,
# repair or ECO of it may use every picosecond of them. Its timing views
# show what this layout takes instead, which leaves the top's flow the
# slack of each port as its own and lets its repair stop with slow cells
# on the top's side of a path that only the partition's present layout
# makes pass. A budget view is a timing view with every port's arcs moved
# by that port's slack in the partition's own sign-off timing, so that each
# port of the view takes its budget to the picosecond:
#
# - slow (SS), for setup: each input's setup constraint and each output's
#   clock-to-output delay tables grow by the port's worst setup slack
# - fast (FF), for hold: each input's hold constraint grows by the port's
#   worst hold slack, and each output's clock-to-output delay tables shrink
#   by it
#
# The top's flow times on them; its sign-off, the hand-off and flat timing
# read the real views. A delay table serves both checks of its corner, so
# the slow view's moved outputs read hold at SS too late and the fast
# view's read setup at FF too early, by the move; the slow view's hold
# constraints and the fast view's setup constraints are left as they are.

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set out $::env(OUT_DIR)
set start [clock seconds]
set role $::env(VIEW_CORNER)
if {$role ni {slow fast}} {
    error "budget view: VIEW_CORNER must be slow or fast, not $role"
}
set tag [dict get {slow SS fast FF} $role]
set delay [dict get {slow max fast min} $role]
read_db $out/final.odb

# Time the budgets in func, as the partition's sign-off does, and note the
# ports that its constraints hold by case analysis: they have no budget
set ::SIGNOFF_MODE func
set held_ports {}
rename set_case_analysis sta_set_case_analysis
proc set_case_analysis {value objects} {
    foreach object $objects {
        lappend ::held_ports [get_full_name $object]
    }
    sta_set_case_analysis $value $objects
}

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
read_spef $out/views_$role.spef

# Worst setup (max) or hold (min) slack of the paths through each port, for
# a rising and a falling edge at the port
proc port_slack {port edge delay} {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -${edge}_from $port -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -${edge}_to $port -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set shifts {}
set clock_ports [lmap source [get_property [get_clocks clk] sources] {get_full_name $source}]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $held_ports} {
        continue
    }
    foreach edge {rise fall} {
        set slack [port_slack $port $edge $delay]
        if {$slack eq ""} {
            error "budget view: $name has no constrained path on a $edge edge"
        }
        dict set shifts $name $edge $slack
    }
}

# Move the arcs, each edge by its own slack: at SS an input's setup_rising
# constraint up and an output's rising_edge delay tables up, at FF an
# input's hold_rising constraint up and an output's delay tables down
set check [dict get {slow setup_rising fast hold_rising} $role]
set sign [dict get {slow 1 fast -1} $role]
set lib_file $out/${design}_$role.lib
set file [open $lib_file]
set lines [split [read $file] \n]
close $file
set pin ""
set arc ""
set table ""
set moved {}
set text {}
foreach line $lines {
    if {[regexp {^\s*library \(([^)]+)\)} $line -> name]} {
        set line [string map [list "($name)" "(${name}_budget)"] $line]
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set arc ""
        set table ""
    }
    regexp {^\s*timing_type : (\S+);} $line -> arc
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} \
            $line -> table]} {
    }
    set edge [dict get {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall
        rise_transition - fall_transition - {} -} $table]
    set shift [expr {[dict exists $shifts $pin] && $edge ne "-"
        && (($arc eq $check && [string match *constraint $table])
            || ($arc eq "rising_edge" && [string match cell_* $table]))}]
    if {$shift && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set slack [dict get $shifts $pin $edge]
        if {$arc eq "rising_edge"} {
            set slack [expr {$sign * $slack}]
        }
        set new {}
        foreach value [split $values ,] {
            lappend new [format %.5f [expr {[string trim $value] + $slack}]]
        }
        set line "$head[join $new {,}]$tail"
        dict lappend moved $pin $arc/$edge
    }
    lappend text $line
}

# Every port with a budget has both edges of one arc moved, and nothing else
set missing {}
dict for {name edges} $shifts {
    if {![dict exists $moved $name] || [llength [dict get $moved $name]] != 2} {
        lappend missing $name
    }
}
if {[llength $missing] || [dict size $moved] != [dict size $shifts]} {
    error "budget view: [llength $missing] of [dict size $shifts] ports without both arcs moved, such as\
        [lrange $missing 0 4]; [dict size $moved] pins moved"
}
set file [open $out/${design}_${role}_budget.lib w]
puts -nonewline $file [join $text \n]
close $file

# Report the moves by port, bus bits together
set groups {}
dict for {name edges} $shifts {
    regsub {\[[0-9]+\]$} $name {} group
    dict lappend groups $group {*}[dict values $edges]
}
set report [open $out/budget_view_$role.rpt w]
puts $report "Budget view $role: [dict get {max setup min hold} $delay] slack of each port at $tag in func, by which its arcs move, in ps"
puts $report [format "%-16s %5s %9s %9s" port bits least most]
dict for {group values} $groups {
    puts $report [format "%-16s %5d %+9.1f %+9.1f" $group [expr {[llength $values] / 2}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $report
puts [read [open $out/budget_view_$role.rpt]]
puts "budget view $role: [dict size $shifts] ports moved, held by case analysis: $held_ports"
puts "runtime_s [expr {[clock seconds] - $start}]"
