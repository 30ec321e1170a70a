# Scan load tracing

# Return the scan loads reached from a net through buffers and inverters,
# each as {kind object inversions}
proc scan_loads {net} {
    global scan_out_port
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                    lappend found [list block [list $inst $chain] $inversions]
                }
            } elseif {[string match SDF* [$master getName]]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
            } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} [$master getName] -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set step [expr {[string match *INV $kind] ? 1 : 0}]
                        lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $found
}
