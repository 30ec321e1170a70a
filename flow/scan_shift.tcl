# Scan chain trace and shift harness

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set out $::env(OUT_DIR)
file mkdir $out
puts "scan_shift: reading $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
set top_name [$block getName]

# Chains of the partition, traced in its own run, as {length inversions} by chain
set partition_chains [dict create]
if {[info exists ::env(PARTITION_CHAINS)]} {
    set file [open $::env(PARTITION_CHAINS)]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line chain length inversions
        dict set partition_chains $chain [list $length $inversions]
    }
    close $file
}

# Write the netlist without the cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/netlist.v
puts "scan_shift: wrote $out/netlist.v"

source flow/scan_trace.tcl

# Collect the scan flops, which must each sit on exactly one chain
set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}
set used_blocks [dict create]

# Trace each chain from its input port
set faults {}
set chains {}
set order [open $out/chain_order.txt w]
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match "$scan_in_port\\\[*" [$bterm getName]]} continue
    $bterm getName
}]]
puts "scan_shift: tracing [llength $ports] chains of $top_name"
foreach port $ports {
    regexp {\[(\d+)\]$} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set length 0
    set inversions 0
    set position 0
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {lindex $load 0}]
            lappend faults "chain $chain: [llength $loads] scan loads on net [$net getName] after $length flops ($names)"
            break
        }
        lassign [lindex $loads 0] kind object steps
        incr inversions $steps
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$kind eq "block"} {
            lassign $object inst inner
            set key "[$inst getName] $inner"
            if {[dict exists $used_blocks $key] || ![dict exists $partition_chains $inner]} {
                lappend faults "chain $chain: enters [$inst getName] chain $inner twice or unknown"
                break
            }
            dict set used_blocks $key $chain
            lassign [dict get $partition_chains $inner] inner_length inner_inversions
            incr length $inner_length
            incr inversions $inner_inversions
            puts $order "$chain $position [$inst getName]/chain$inner $inner_length"
            incr position
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            continue
        }
        set name [$object getName]
        if {[dict get $flops $name]} {
            lappend faults "chain $chain: reaches $name a second time"
            break
        }
        dict set flops $name 1
        incr length
        incr inversions
        puts $order "$chain $position $name 1"
        incr position
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "$scan_out_port\[$chain\]"} {
        lappend faults "chain $chain: ends at '$end' after $length flops"
    }
    lappend chains [list $chain $length $inversions $end]
    puts [format "scan_shift: chain %2d  %5d flops  %5d inversions  %s -> %s" $chain $length $inversions $port $end]
}
close $order

# Check that every scan flop and every partition chain was reached
set missed [lmap name [dict keys $flops] {
    if {[dict get $flops $name]} continue
    set name
}]
if {[llength $missed]} {
    lappend faults "[llength $missed] scan flops on no chain, such as [lrange $missed 0 3]"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    dict for {inner value} $partition_chains {
        if {![dict exists $used_blocks "[$inst getName] $inner"]} {
            lappend faults "chain $inner of [$inst getName] is on no chain"
        }
    }
}

# Write the chains for the testbench: index, length and inversions
set file [open $out/chains.txt w]
foreach item $chains {
    puts $file [lrange $item 0 2]
}
close $file

# Write the harness: scan ports to the testbench, other inputs at 0 and rst_n high
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set width 1
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
        set width [expr {$index + 1}]
    }
    if {![dict exists $buses $name] || [lindex [dict get $buses $name] 1] < $width} {
        dict set buses $name [list [$bterm getIoType] $width]
    }
}
set connections {}
dict for {name item} [lsort -stride 2 -dictionary $buses] {
    lassign $item direction width
    switch -- $name {
        clk - test_mode - scan_en {
            set value $name
        }
        rst_n {
            set value "1'b1"
        }
        default {
            if {$name eq $scan_in_port || $name eq $scan_out_port} {
                set value $name
            } elseif {$direction eq "INPUT"} {
                set value "{$width{1'b0}}"
            } else {
                set value ""
            }
        }
    }
    lappend connections "        .$name\($value\)"
}
set width [llength $ports]
set file [open $out/harness.v w]
puts $file "// Generated by flow/scan_shift.tcl from $::env(DATABASE)"
puts $file "module scan_shift_harness (
    input  wire clk,
    input  wire test_mode,
    input  wire scan_en,
    input  wire \[[expr {$width - 1}]:0\] scan_in,
    output wire \[[expr {$width - 1}]:0\] scan_out
);

    $top_name u_design (
[join $connections ",\n"]
    );

endmodule"
close $file
puts "scan_shift: wrote $out/chains.txt, $out/chain_order.txt and $out/harness.v"

foreach fault $faults {
    puts "scan_shift: FAULT $fault"
}
if {[llength $faults]} {
    error "scan chain trace of $top_name found [llength $faults] faults"
}
