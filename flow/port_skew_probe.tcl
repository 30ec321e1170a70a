# Port register offsets from the mean clock arrival at SS

# Read a routed partition with SS alone loaded, as the sign-off times each
# corner, and write the mean arrival and each port register's offset from
# it, a register's arrival being the middle of its early and late arrival
source flow/platform.tcl
source flow/settings_channel.tcl
read_db $::env(PORT_SKEW_DB)
foreach lib [cell_libs SS $synth_vts] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
read_spef $::env(PORT_SKEW_SPEF)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Find the port registers as the tree stage does: those whose data or scan
# input an input port reaches through logic, and those that reach an output
# port through logic, leaving out the clock and the test controls
proc port_skew_registers {block} {
    set registers [dict create]
    set visited [dict create]
    set frontier {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && ![string match {*clk*} $name]
            && $name ni {scan_en test_mode}} {
            lappend frontier [$bterm getNet]
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
                    if {[[$iterm getMTerm] getName] in {D SI}} {
                        dict set registers [$inst getName] $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    set visited [dict create]
    set frontier {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend frontier [$bterm getNet]
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            set driver [skew_net_driver $net]
            if {$driver eq "" || [[$driver getMaster] isBlock]} {
                continue
            }
            if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
                dict set registers [$driver getName] $driver
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set frontier $next
    }
    return $registers
}

proc skew_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Write the mean and the offsets in ps
set mean [mean_clock_arrival clk]
set lines [list [format "mean %.3f" $mean]]
set registers [port_skew_registers $block]
set found 0
foreach pin [sta::all_registers -clock_pins] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $registers $name]} {
        continue
    }
    incr found
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "port register $name has no clock arrival"
    }
    lappend lines [format "%s %.3f" $name [expr {($late + $early) / 2.0 - $mean}]]
}
if {$found != [dict size $registers]} {
    error "[dict size $registers] port registers, but $found of them clocked"
}
set file [open $::env(PORT_SKEW_OUT) w]
puts $file [join $lines \n]
close $file
puts "port skew probe: [expr {[llength $lines] - 1}] port registers, mean [format %.1f $mean] ps"
