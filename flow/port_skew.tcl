# Port register skew on the routed partition

# The sign-off counts each port register's clock arrival at SS from the mean
# arrival at all registers, and allows 5% of the period, 44.45 ps. This aims
# 10 ps inside it. The tree stage balances the port registers against their
# own mean on estimated wires, which left B9's ingest and MBIST port registers, on short branches near
# the clock pin, 49.4 ps early on the routed wires (sign-off S33). Here
# each leaf whose port registers come earlier than the target gets delay
# buffers above it, or a register alone gets its own, before route repair
# legalizes and routes the changes with its own. A register's arrival is the
# middle of its early and late arrival at SS, measured in a session of its
# own with SS alone loaded (port_skew_probe.tcl), since a session with both
# corners gives the fast corner's early arrival.
set port_skew_target [expr {0.05 * [get_property [get_clocks clk] period] - 10.0}]

# Measure the port registers' offsets from the mean on a database and its
# parasitics, and return the mean and a dictionary of offsets
proc port_skew_measure {database spef} {
    global out
    set result $out/port_skew_offsets.txt
    exec env PORT_SKEW_DB=$database PORT_SKEW_SPEF=$spef PORT_SKEW_OUT=$result \
        openroad -no_init -exit flow/port_skew_probe.tcl >@ stdout 2>@ stderr
    set file [open $result]
    set lines [split [string trim [read $file]] \n]
    close $file
    set mean [lindex [split [lindex $lines 0] " "] 1]
    set offsets [dict create]
    foreach line [lrange $lines 1 end] {
        lassign [split $line " "] name offset
        dict set offsets $name $offset
    }
    return [list $mean $offsets]
}
set port_skew_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc skew_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Put a chain of delay buffers between a clock net and the given pins
proc port_skew_delay {block net iterms count} {
    global port_skew_buffer port_skew_count
    set first [[lindex $iterms 0] getInst]
    lassign [$first getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $port_skew_buffer clkbuf_port_skew_$port_skew_count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block clknet_port_skew_$port_skew_count]
        $delayed setSigType CLOCK
        incr port_skew_count
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        set net $delayed
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

set block [ord::get_db_block]
set port_skew_count 0
lassign [port_skew_measure $out/$input.odb $out/$input.spef] mean offsets
set early [dict filter $offsets script {name offset} {expr {$offset < -$port_skew_target}}]
set worst [tcl::mathfunc::min 0.0 {*}[dict values $offsets]]
puts [format "port skew: %d port registers, mean arrival %.1f ps, earliest %.1f ps from it, %d earlier than %.1f ps" \
    [dict size $offsets] $mean $worst [dict size $early] $port_skew_target]

# Delay each leaf whose every port register is early, or else the early
# registers on it one by one, by as many buffers as the earliest register
# needs at about 12 ps a buffer
set buffer_delay 12.0
set leaves [dict create]
dict for {name offset} $early {
    set iterm [[$block findInst $name] findITerm CLK]
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
dict for {net_name iterms} $leaves {
    set net [[ord::get_db_block] findNet $net_name]
    set port_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $offsets [[$iterm getInst] getName]]} {
            incr port_sinks
        }
    }
    set driver [skew_net_driver $net]
    set earliest [tcl::mathfunc::min {*}[lmap iterm $iterms {dict get $offsets [[$iterm getInst] getName]}]]
    set count [expr {int(ceil((-$earliest - $port_skew_target) / $buffer_delay))}]
    if {$port_sinks == [llength $iterms] && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        port_skew_delay $block [[$driver findITerm A] getNet] [list [$driver findITerm A]] $count
        puts [format "port skew: leaf %s delayed by %d buffers for %d registers, earliest %.1f ps" \
            $net_name $count [llength $iterms] $earliest]
    } else {
        foreach iterm $iterms {
            set offset [dict get $offsets [[$iterm getInst] getName]]
            port_skew_delay $block $net [list $iterm] [expr {int(ceil((-$offset - $port_skew_target) / $buffer_delay))}]
        }
        puts [format "port skew: %d registers on %s delayed alone, earliest %.1f ps" [llength $iterms] $net_name $earliest]
    }
}
puts "port skew: $port_skew_count delay buffers inserted"
