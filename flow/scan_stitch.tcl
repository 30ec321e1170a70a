# Scan chain stitching by location

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count 8
set out $::env(OUT_DIR)
set start [clock seconds]
read_db $out/global_place.odb
set block [ord::get_db_block]

# Remove the tie and buffer left behind a disconnected scan output
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net

    # Follow the inputs in the order of their names. Handles sort by memory
    # address, which changes from run to run, and the order of removal decides
    # the ids that later stages give to new objects.
    set names [lsort -unique [lmap input $inputs {$input getName}]]
    foreach name $names {
        set input [[ord::get_db_block] findNet $name]
        if {$input ne "NULL"} {
            remove_dangling $input
        }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

# Collect the scan flops with their centers
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]

# Cut the flops into bands across the pin edge, one band a chain. Each
# chain runs away from the pins in the outer half of its band and back in
# the inner half, so it starts and ends near its ports.
if {$scan_port_edge eq "east"} {
    set across 2
    set along 1
    set outward -decreasing
    set back -increasing
} else {
    set across 1
    set along 2
    set outward -increasing
    set back -decreasing
}
set flops [lsort -real -index $across $flops]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set band [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {$length / 2}]
    set outer [lsort -real $outward -index $along [lrange $band 0 [expr {$half - 1}]]]
    set inner [lsort -real $back -index $along [lrange $band $half end]]
    set order {}
    foreach item [concat $outer $inner] {
        lappend order [lindex $item 0]
    }

    # Keep a synchronizer's first stage off the chain's end
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        set held 0
        foreach pattern $scan_no_chain_end {
            if {[string match $pattern $name]} {
                set held 1
            }
        }
        if {!$held} {
            break
        }
    }
    if {$index < $last} {
        set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] \
            [list [lindex $order $index]]]
    }
    lappend chains $order
}

# Stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
set report [open $out/scan_stitch.rpt w]
puts $report "chain  flops  wire_um  first -> last"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set in_port [port_net "$scan_in_port\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $in_port connect $net
    }
    set wire 0
    lassign [list [[$in_port getBBox] xMin] [[$in_port getBBox] yMin]] px py
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        lassign [center $inst] x y
        set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
        lassign [list $x $y] px py
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
    }
    set out_port [port_net "$scan_out_port\[$chain\]"]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old ne "NULL" && $old ne $net} {
        remove_dangling $old
    }
    set wire [expr {$wire + abs([[$out_port getBBox] xMin] - $px) + abs([[$out_port getBBox] yMin] - $py)}]
    lappend lengths [llength $order]
    puts $report [format "%5d  %5d  %7.0f  %s -> %s" $chain [llength $order] [ord::dbu_to_microns $wire] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report "scan flops        $count"
puts $report "length spread     [format %.1f [expr {100.0 * ($longest - $shortest) / $shortest}]]%"
puts $report "runtime_s         [expr {[clock seconds] - $start}]"
close $report
puts [read [open $out/scan_stitch.rpt]]

if {$longest - $shortest > 0.1 * $shortest} {
    error "chain lengths $shortest to $longest differ by more than 10%"
}
# Connect the supplies of cells added by this stage
global_connect

write_db $out/scan_stitch.odb
