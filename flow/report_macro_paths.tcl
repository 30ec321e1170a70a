# Macro path slack report

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set database $::env(DATABASE)
set sdc $::env(SDC)
set mode $::env(SIGNOFF_MODE)
set target 45.0
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
puts "report_macro_paths: $database, [file tail $sdc] in $mode at SS, target $target ps"
if {$mode ni {func mbist}} {
    error "report_macro_paths: SIGNOFF_MODE must be func or mbist, not $mode"
}
if {![file exists $database]} {
    error "report_macro_paths: no database $database"
}

# Read the database and the slow corner
read_db $database
foreach lib [cell_libs SS $synth_vts] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}

# Treat the clock as propagated once a buffer drives it
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 0
foreach iterm [$clock_net getITerms] {
    if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
set ::SIGNOFF_MODE $mode
read_sdc $sdc
# Read extracted parasitics of a routed database, else estimate them from placement
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        error "report_macro_paths: no parasitics $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "read from [file tail $::env(SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $parasitics"

# Collect the worst setup slack through every signal pin of every macro
set rows {}
set macro_count 0
set untimed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set worst_in 1e9
    set worst_out 1e9
    set worst_pin ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $pin_name]
        if {[sta::is_clock $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "INF"} {
            incr untimed
            continue
        }
        if {![string is double -strict $slack]} {
            error "report_macro_paths: no slack figure at $pin_name ($slack)"
        }
        if {$slack > 1e6} {
            incr untimed
            continue
        }
        lappend rows [list $slack $pin_name]
        if {[$iterm isInputSignal]} {
            set worst_in [expr {min($worst_in, $slack)}]
        } else {
            set worst_out [expr {min($worst_out, $slack)}]
        }
    }
    set shown {}
    foreach worst [list $worst_in $worst_out] {
        lappend shown [expr {$worst > 1e8 ? "untimed" : [format "%.1f ps" $worst]}]
    }
    puts [format "%-50s to %10s  from %10s" [$inst getName] {*}$shown]
}

# Report the pins below the target
set rows [lsort -real -index 0 $rows]
set below {}
foreach row $rows {
    if {[lindex $row 0] < $target} {
        lappend below $row
    }
}
set lines {}
lappend lines "macro pin setup slack at SS, $mode, target $target ps"
foreach row $rows {
    lappend lines [format "%8.1f  %s" {*}$row]
}
if {$report_file ne ""} {
    set file [open $report_file w]
    puts $file [join $lines "\n"]
    close $file
}
foreach row [lrange $below 0 19] {
    puts [format "below target %8.1f ps  %s" {*}$row]
}
if {[llength $rows]} {
    report_checks -path_delay max -through [get_pins [lindex $rows 0 1]] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}
if {$macro_count == 0 || [llength $rows] == 0} {
    puts "FAIL no timed macro pin in the database in $mode"
    exit 1
}
puts [format "%s: %d macros, %d pins timed, %d untimed (constant or unloaded), worst %.1f ps at %s, %d below %.0f ps" \
    $mode $macro_count [llength $rows] $untimed {*}[lindex $rows 0] [llength $below] $target]
if {[llength $below]} {
    puts "FAIL macro paths below the target in $mode"
    exit 1
}
puts "PASS every macro path meets $target ps in $mode"
