# Floorplan, threshold and scan targets of one level

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
source flow/scan_trace.tcl
set database $::env(DATABASE)
puts "report_targets: $database"
read_db $database
set block [ord::get_db_block]

set passed 0
set failed 0
proc judge {ok name figure limit} {
    global passed failed
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    incr [expr {$ok ? "passed" : "failed"}]
    puts [format "report_targets: %-4s %-22s %-28s %s" $verdict $name $figure $limit]
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc area {box} {
    return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# Sort the instances: partitions and macros, taps, filler, other cells
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        if {[$master getName] eq "rochelle_channel"} {
            lappend partitions $inst
        }
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + $size}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "report_targets: [$block getName], $cells cells, [expr {$routed ? "routed" : "not routed"}]"

# Utilization of the partition: cells, taps and macros over the core. Before
# routing the clock tree, hold buffers and repair still add 7 to 10 points,
# so a placed database is held to a lower band.
if {$::env(LEVEL) eq "channel"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / [area [$block getCoreArea]]}]
    lassign [expr {$routed ? {45 55} : {40 52}}] low high
    judge [expr {$utilization >= $low && $utilization <= $high}] utilization [format "%.1f%%" $utilization] \
        "50%, band $low to $high% [expr {$routed ? "routed" : "placed"}]"
}

# Aspect ratio of the die and the channels between partitions
if {$::env(LEVEL) eq "top"} {
    set die [$block getDieArea]
    set ratio [expr {double([$die dy]) / [$die dx]}]
    judge [expr {$ratio >= 1.15 && $ratio <= 1.25}] aspect_ratio [format "%.3f (height / width)" $ratio] \
        "about 1.2, band 1.15 to 1.25"

    # Measure each partition's gap to its nearest neighbour east or west, and north or south
    set widest 0.0
    set narrowest 1e9
    set gaps {}
    foreach inst $partitions {
        set box [$inst getBBox]
        foreach other $partitions {
            set other_box [$other getBBox]
            if {$other eq $inst} {
                continue
            }
            set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
            set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
            if {$overlap_y > 0} {
                set gap [um [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]]
            } elseif {$overlap_x > 0} {
                set gap [um [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]]
            } else {
                continue
            }
            dict set gaps [lsort [list [$inst getName] [$other getName]]] $gap
            set widest [expr {max($widest, $gap)}]
            set narrowest [expr {min($narrowest, $gap)}]
        }
    }
    dict for {pair gap} $gaps {
        puts [format "report_targets: gap %s %s %.3f um" {*}$pair $gap]
    }
    judge [expr {[llength $partitions] == 4 && [dict size $gaps] == 4 && $widest <= 12.0 && $narrowest >= 0}] \
        partition_gaps [format "%d gaps, %.3f to %.3f um" [dict size $gaps] $narrowest $widest] "at most 12 um"
}

# Share of SLVT cells, taps and filler left out
set share [expr {100.0 * $slvt / max($cells, 1)}]
judge [expr {$share <= 35.0}] slvt_share [format "%.1f%% (%d of %d)" $share $slvt $cells] "at most 35%"

# Lengths of the level's own chains, counted from each scan input to the
# first partition or the scan output
set lengths {}
foreach bterm [$block getBTerms] {
    if {![string match "$scan_in_port\\\[*" [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
            break
        }
        incr length
        set net [[lindex $loads 0 1] findITerm QN]
        set net [$net getNet]
    }
    if {[llength $loads] == 1 && [lindex $loads 0 0] eq "block" && $length == 0} {
        continue
    }
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port"} {
        puts "report_targets: [$bterm getName] is broken after $length flops"
        set length 0
    }
    lappend lengths $length
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
judge [expr {[llength $lengths] == $scan_chains && $shortest > 0 && $spread <= 10.0}] chain_lengths \
    [format "%d chains, %d to %d (%.1f%%)" [llength $lengths] $shortest $longest $spread] \
    "$scan_chains chains within 10%"

puts "report_targets: $passed passed, $failed failed"
if {$failed} {
    error "[$block getName] misses $failed targets"
}
