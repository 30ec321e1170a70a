# Floorplan and scan check

source flow/platform.tcl
source flow/pins.tcl
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings_$::env(LEVEL).tcl"}]
source $settings
set database $::env(DATABASE)
puts "check_floorplan: $database against $settings"

set passed 0
set failed 0
proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc on_grid {value grid} {
    set steps [expr {$value / $grid}]
    return [expr {abs($steps - round($steps)) < 1e-3}]
}
proc layer_number {name} {
    return [string range $name 1 end]
}

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
set top_level [expr {[$block getName] eq "rochelle_im"}]

# Sort instances into macros, partitions and standard cells
set macros {}
set partitions {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master getName] eq "rochelle_channel"} {
        lappend partitions $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
verdict [expr {$unplaced == 0}] placed "$unplaced of [llength [$block getInsts]] instances unplaced"

# Check utilization. A placed database is below the target because the clock tree,
# hold buffers and repair add 7 to 10 points, so its band sits lower.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set core_area [expr {([um [$core xMax]] - [um [$core xMin]]) * ([um [$core yMax]] - [um [$core yMin]])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$routed} {
    set band {45.0 55.0}
} else {
    set band {40.0 52.0}
}
lassign $band low high
if {$top_level} {
    puts [format "note utilization: %.1f%% of the core with the partitions, not judged at the top" $utilization]
} else {
    verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
        [format "%.1f%% of the core, band %.0f to %.0f%% (%s)" $utilization $low $high [expr {$routed ? "routed" : "placed"}]]
}

# Check the die against the settings and the site grid
set site_grid 0.432
verdict [expr {abs($die_width - $::die_width) < 0.001 && abs($die_height - $::die_height) < 0.001}] die_size \
    [format "%.3f x %.3f um, settings %.3f x %.3f um" $die_width $die_height $::die_width $::die_height]
verdict [on_grid $die_width $site_grid] die_width_grid [format "%.3f um is %.3f x %.3f um" $die_width [expr {$die_width / $site_grid}] $site_grid]
if {$top_level} {
    set ratio [expr {$die_height / $die_width}]
    verdict [expr {$ratio >= 1.1 && $ratio <= 1.3}] aspect_ratio [format "height/width %.3f, band 1.1 to 1.3" $ratio]
}

# Check keep-outs: no row and, once legalized, no standard cell inside a macro's halo
lassign $macro_halo halo_x halo_y
set halos {}
foreach macro [concat $macros $partitions] {
    set box [$macro getBBox]
    lappend halos [list [$macro getName] [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
        [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
}
proc in_halo {box} {
    global halos
    foreach halo $halos {
        lassign $halo name x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 + 0.001 && [um [$box xMin]] < $x1 - 0.001 &&
            [um [$box yMax]] > $y0 + 0.001 && [um [$box yMin]] < $y1 - 0.001} {
            return $name
        }
    }
    return ""
}
set row_intruders {}
set row_heights {}
foreach row [$block getRows] {
    set name [in_halo [$row getBBox]]
    if {$name ne ""} {
        lappend row_intruders "[$row getName] near $name"
    }
    dict set row_heights [um [[$row getBBox] yMin]] 1
}
verdict [expr {[llength $row_intruders] == 0}] halo_rows \
    "[llength $row_intruders] rows inside a halo of $halo_x x $halo_y um [lrange $row_intruders 0 2]"

# Judge cells in halos only once every cell stands on a row
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_heights [um [[$inst getBBox] yMin]]]} {
        set legal 0
        break
    }
}
if {$legal} {
    set intruders {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set name [in_halo [$inst getBBox]]
            if {$name ne ""} {
                lappend intruders "[$inst getName] near $name"
            }
        }
    }
    verdict [expr {[llength $intruders] == 0}] halo_cells \
        "[llength $intruders] cells inside a halo [lrange $intruders 0 2]"
} else {
    puts "note halo_cells: not judged, the cells are not legalized yet"
}

# Check macro orientation and the channel in front of each pin edge
if {!$top_level} {
    set wrong {}
    set blocked {}
    foreach macro $macros {
        set orient [$macro getOrient]
        if {$orient ni {R0 MY}} {
            lappend wrong "[$macro getName] $orient"
            continue
        }
        set box [$macro getBBox]
        set y0 [um [$box yMin]]
        set y1 [um [$box yMax]]
        if {$orient eq "R0"} {
            set edge [um [$box xMin]]
            set direction -1
        } else {
            set edge [um [$box xMax]]
            set direction 1
        }
        foreach other $macros {
            if {$other eq $macro} {
                continue
            }
            set obox [$other getBBox]
            if {[um [$obox yMax]] <= $y0 || [um [$obox yMin]] >= $y1} {
                continue
            }
            if {$direction > 0} {
                set gap [expr {[um [$obox xMin]] - $edge}]
            } else {
                set gap [expr {$edge - [um [$obox xMax]]}]
            }
            if {$gap >= 0 && $gap < $macro_channel - 0.5} {
                lappend blocked [format "%s faces %s at %.2f um" [$macro getName] [$other getName] $gap]
            }
        }
        if {$direction < 0 && $edge - [um [$core xMin]] < $macro_channel - 0.5} {
            lappend blocked "[$macro getName] faces the core's west edge"
        }
    }
    verdict [expr {[llength $macros] > 0 && [llength $wrong] == 0}] macro_orientation \
        "[llength $macros] macros, upright means R0 or MY; wrong: [lrange $wrong 0 3]"
    verdict [expr {[llength $blocked] == 0}] macro_channels \
        "every pin edge has at least [expr {$macro_channel - 0.5}] um in front of it [lrange $blocked 0 2]"
}

# Check the partitions of the top: orientation, grid and gaps
if {$top_level} {
    set expected {u_channel0 R0 u_channel1 MY u_channel2 R0 u_channel3 MY}
    set wrong {}
    set off_grid {}
    foreach inst $partitions {
        set name [$inst getName]
        if {![dict exists $expected $name] || [dict get $expected $name] ne [$inst getOrient]} {
            lappend wrong "$name [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {![on_grid [um [$box xMin]] $site_grid] || ![on_grid [um [$box yMin]] $site_grid]} {
            lappend off_grid [format "%s at %.3f %.3f" $name [um [$box xMin]] [um [$box yMin]]]
        }
    }
    verdict [expr {[llength $partitions] == 4 && [llength $wrong] == 0}] partition_orientation \
        "[llength $partitions] partitions; wrong: $wrong"
    verdict [expr {[llength $partitions] == 4 && [llength $off_grid] == 0}] partition_grid \
        "origins on multiples of $site_grid um; off: $off_grid"
    set gaps {}
    set worst 0.0
    foreach a $partitions {
        foreach b $partitions {
            if {[string compare [$a getName] [$b getName]] >= 0} {
                continue
            }
            set abox [$a getBBox]
            set bbox [$b getBBox]
            set dx [expr {max([um [$bbox xMin]] - [um [$abox xMax]], [um [$abox xMin]] - [um [$bbox xMax]])}]
            set dy [expr {max([um [$bbox yMin]] - [um [$abox yMax]], [um [$abox yMin]] - [um [$bbox yMax]])}]
            if {$dx > 0 && $dy < 0} {
                lappend gaps [format "%s-%s %.3f" [$a getName] [$b getName] $dx]
                set worst [expr {max($worst, $dx)}]
            } elseif {$dy > 0 && $dx < 0} {
                lappend gaps [format "%s-%s %.3f" [$a getName] [$b getName] $dy]
                set worst [expr {max($worst, $dy)}]
            } elseif {$dx <= 0 && $dy <= 0} {
                lappend gaps "[$a getName]-[$b getName] overlap"
                set worst 1e9
            }
        }
    }
    verdict [expr {[llength $gaps] == 4 && $worst <= 12.0}] partition_gaps "at most 12 um: $gaps"
}

# Check pin sides by interface
set misplaced {}
set pin_count 0
set top_pin_layer [expr {$top_level ? 7 : 6}]
set centre [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
set range_span {1e9 -1e9}
set test_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    set box [$bterm getBBox]
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {[layer_number $layer] > $top_pin_layer || [layer_number $layer] < 2} {
                lappend misplaced "$name on $layer"
            }
        }
    }
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]

    # Find the side that the architecture gives the pin
    if {!$top_level} {
        set side east
        set side_ok [expr {abs($x1 - [um [$die xMax]]) < 0.001}]
    } elseif {[regexp {^(cube|doppler_in_)} $name]} {
        set side north
        set side_ok [expr {abs($y1 - [um [$die yMax]]) < 0.001}]
    } else {
        set side south
        set side_ok [expr {abs($y0 - [um [$die yMin]]) < 0.001}]
    }
    if {$top_level && [regexp {^range} $name]} {
        set range_span [list [expr {min([lindex $range_span 0], $x0)}] [expr {max([lindex $range_span 1], $x1)}]]
        set side_ok [expr {$side_ok && abs($x0 - $centre) <= 80.0}]
    }
    if {$top_level && [regexp {^(scan_|test_|mbist_|status_)} $name]} {
        lappend test_pins [list $name $x0 $x1]
    }

    # Hold the pin's centre to its group's band in the settings
    set band_ok 0
    foreach {group span patterns} $pin_groups {
        foreach pattern $patterns {
            if {[pin_pattern_match $pattern $name]} {
                lassign $span low high
                if {$top_level} {
                    set band_ok [expr {$group eq $side && ($x0 + $x1) / 2 >= $low * $die_width && ($x0 + $x1) / 2 <= $high * $die_width}]
                } else {
                    set band_ok [expr {($y0 + $y1) / 2 >= $low * $die_height && ($y0 + $y1) / 2 <= $high * $die_height}]
                }
            }
        }
    }
    if {!$side_ok || !$band_ok} {
        lappend misplaced [format "%s at %.2f %.2f" $name $x0 $y0]
    }
}

# Keep the test and status pins at the outer ends, beyond the range streams
foreach entry $test_pins {
    lassign $entry name x0 x1
    if {$x1 > [lindex $range_span 0] && $x0 < [lindex $range_span 1]} {
        lappend misplaced [format "%s at %.2f between the range pins" $name $x0]
    }
}
verdict [expr {$pin_count > 0 && [llength $misplaced] == 0}] pin_sides \
    "$pin_count pins; misplaced: [llength $misplaced] [lrange $misplaced 0 3]"

# Check routing layers in the settings and on the supply nets
set expected_layers [expr {$top_level ? "M2-M7" : "M2-M6"}]
lassign [split $clock_layers -] clock_low clock_high
verdict [expr {$signal_layers eq $expected_layers && [layer_number $clock_low] >= 2 &&
    [layer_number $clock_high] <= [layer_number [lindex [split $expected_layers -] 1]]}] routing_layers \
    "signal $signal_layers, clock $clock_layers, expected $expected_layers"
set supply_top [expr {$top_level ? 9 : 6}]
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set high [expr {max($high, [layer_number [[$wire getTechLayer] getName]])}]
            }
        }
    }
}
verdict [expr {$high > 0 && $high <= $supply_top}] supply_layers "highest supply wire M$high, limit M$supply_top"

# Trace the scan chains from scan_in through buffers to each SI pin
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "${::scan_out_port}*" [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

set lengths {}
set broken {}
set passed_on {}
set chained 0
set chain_ports 0
foreach bterm [$block getBTerms] {
    if {![string match "${scan_in_port}\\\[*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    incr chain_ports
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$ended eq ""} {
        set next {}
        foreach load [loads_through_buffers $net] {
            if {[string match *BTerm* $load]} {
                set ended [$load getName]
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            } elseif {[[[$load getInst] getMaster] getName] eq "rochelle_channel" &&
                      [string match "scan_in*" [[$load getMTerm] getName]]} {
                set ended "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {$ended ne ""} {
            break
        }
        if {[llength $next] != 1} {
            set ended "broken after $length flops ([llength $next] next)"
            break
        }
        incr length
        set qn [[lindex $next 0] findITerm QN]
        if {$qn eq "NULL" || [$qn getNet] eq "NULL" || $length > 100000} {
            set ended "broken at [[lindex $next 0] getName]"
            break
        }
        set net [$qn getNet]
    }
    if {[string match "broken*" $ended]} {
        lappend broken "[$bterm getName] $ended"
    } elseif {[string match "${scan_out_port}*" $ended]} {
        lappend lengths $length
        incr chained $length
    } else {
        lappend passed_on [string map {{[} ( {]} )} "[$bterm getName] $ended"]
    }
}
# Check the numbering of the partitions' chains at the top
if {$top_level} {
    set expected_ports {}
    for {set channel 0} {$channel < 4} {incr channel} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend expected_ports "${scan_in_port}\[[expr {4 + 8 * $channel + $bit}]\] u_channel$channel/scan_in($bit)"
        }
    }
    set misrouted {}
    foreach entry $expected_ports {
        if {[lsearch -exact $passed_on [string map {{[} ( {]} )} $entry]] < 0} {
            lappend misrouted $entry
        }
    }
    foreach inst $partitions {
        regexp {(\d+)$} [$inst getName] -> channel
        for {set bit 0} {$bit < 8} {incr bit} {
            set iterm [$inst findITerm "scan_out\[$bit\]"]
            set wanted "${scan_out_port}\[[expr {4 + 8 * $channel + $bit}]\]"
            set reached {}
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                foreach load [loads_through_buffers [$iterm getNet]] {
                    if {[string match *BTerm* $load]} {
                        lappend reached [$load getName]
                    }
                }
            }
            if {$reached ne [list $wanted]} {
                lappend misrouted "[$inst getName]/scan_out\[$bit\] reaches $reached"
            }
        }
    }
    verdict [expr {[llength $misrouted] == 0}] partition_chains \
        "scan_in and scan_out bits 4+8c to 11+8c reach channel c; wrong: [lrange $misrouted 0 3]"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
} else {
    set shortest 0
    set longest 0
}
verdict [expr {[llength $lengths] == $scan_chains && [llength $broken] == 0}] scan_chain_count \
    "[llength $lengths] chains from $chain_ports scan inputs, settings $scan_chains; broken: [lrange $broken 0 2]"
verdict [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] scan_chain_lengths \
    "lengths $lengths, longest at most 110% of shortest"
verdict [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops on a chain"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
