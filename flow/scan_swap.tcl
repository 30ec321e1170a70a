# Scan flop swap

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count 8
set out $::env(OUT_DIR)
set start [clock seconds]
read_db $out/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap each plain flop for the scan flop of the same drive and flavour.
# SDFH has the same QN polarity as DFFHQN, so the function is kept; SI
# stays open until the chains are stitched.
set swapped [dict create]
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive tag]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    dict incr swapped [$scan_master getName]
}
global_connect

# Check that no plain flop is left but the excluded ones
set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && [lsearch -exact $kept [$inst getName]] < 0} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}

write_db $out/scan_swap.odb
set report [open $out/scan_swap.rpt w]
set total 0
dict for {master count} $swapped {
    puts $report [format "%-24s %d" $master $count]
    incr total $count
}
puts $report [format "%-24s %d" "scan flops" $total]
puts $report [format "%-24s %d" "flops left plain" [llength $kept]]
foreach name $kept {
    puts $report "  $name"
}
puts $report "runtime_s         [expr {[clock seconds] - $start}]"
close $report
puts [read [open $out/scan_swap.rpt]]
