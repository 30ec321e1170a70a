# Placed design check

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count 4
set database $::env(DATABASE)
set problems 0

proc fail {message} {
    global problems
    puts "FAIL $message"
    incr problems
}

read_db $database
puts "checking $database"

# Read the constraints and keep every warning
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs SS $synth_vts] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log

# Fail on a constraint that matches nothing
set unmatched 0
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|matched no|no objects|No objects|no valid objects} $line]} {
        fail "constraint matches nothing: $line"
        incr unmatched
    }
}
puts "constraints: $unmatched lines match nothing"

# Fail on an unconstrained endpoint or an unclocked register
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
    foreach line [lrange [split $setup_log "\n"] 0 19] {
        puts "  $line"
    }
    fail "check_setup reports unconstrained or unclocked logic"
} else {
    puts "check_setup: clean"
}

# Fail on a macro that is unplaced, off the grid, outside the core or overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set origin [$inst getLocation]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro $name is turned [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "macros: [llength $macros] checked"

# Fail on a supply pin that is not connected
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
            if {$open_supply <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_supply > 10} {
    fail "[expr {$open_supply - 10}] more supply pins are not connected"
}
puts "supply pins: $open_supply unconnected"

# Fail on a supply net whose grid is in pieces or cannot be fed. Before legalization
# the cells are not on their rails yet, so only the grid itself is traced then.
set grid_args {}
if {[info exists ::env(LEGALIZED)] && !$::env(LEGALIZED)} {
    set grid_args -floorplanning
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}$grid_args} message]} {
        fail "power grid of $net_name: $message"
    } else {
        puts "power grid of $net_name: connected"
    }
}

if {$problems > 0} {
    puts "CHECK FAIL: $problems problems in $database"
    exit 1
}
puts "CHECK PASS: $database"
