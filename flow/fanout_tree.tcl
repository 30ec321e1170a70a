# Buffer trees on quasi-static nets

# Return the load pins split into groups of at most size pins, by halving
# each group across its longer side
proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap entry $loads {lindex $entry 1}]
    set ys [lmap entry $loads {lindex $entry 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_loads [lrange $sorted $half end] $size]]
}

# Move every load behind buffers on the net back onto it, and remove the
# buffers, which placement's repair strung along the net
proc collapse_buffers {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        incr removed [collapse_buffers $output]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                $load connect $net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}

# Give the net of each port a tree of buffers, one level at a time, each
# buffer at the centre of its group of loads. Repair would otherwise string
# repeaters along the net's Steiner tree around both margins, several
# nanoseconds from end to end.
foreach port $fanout_tree_ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]

    # Start behind the port buffer
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 1} {
        set port_buffer [[lindex $sinks 0] getInst]
        if {[string match BUF* [[$port_buffer getMaster] getName]]} {
            set net [[$port_buffer findITerm Y] getNet]
        }
    }
    set removed [collapse_buffers $net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
        }
    }
    set levels 0
    set buffers 0
    while {[llength $loads] > $fanout_tree_size} {
        set next {}
        foreach group [split_loads $loads $fanout_tree_size] {
            set count [llength $group]
            set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / $count}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / $count}]
            # Name the nets apart from the buffers, since a Verilog netlist
            # cannot hold a wire and a cell of one name (run S5's netlist
            # stopped Yosys at scan_en_tree_7144)
            set buffer [get_full_name [insert_buffer -buffer_cell $fanout_tree_buffer \
                -load_pins [lmap entry $group {lindex $entry 0}] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${port}_tree_ -net_name ${port}_tree_net_]]
            lappend next [list $buffer/A $x $y]
            incr buffers
        }
        set loads $next
        incr levels
    }
    puts "fanout tree on $port: $removed buffers removed, $buffers buffers in $levels levels"
}
