# Clock branches of the hardened blocks

set block_pins {}
foreach entry $block_clock_pins {
    lassign $entry iterm net
    lappend block_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Note the loads of the clock port's net, which are the roots of the tree
set port_net [lindex $block_clock_pins 0 1]
set root_pins {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set port_box [[lindex [[[ord::get_db_block] findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[ord::dbu_to_microns [[ord::get_db_core] yMin]] + 6.0}]

# Hang each block pin on a branch of its own from the port's net: tree
# buffers up the middle of the spine at most branch_step um apart, the last
# one beside the pin. They are made in the database, ahead of any timing.
set branch_buffers {}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach entry $block_clock_pins {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [ord::dbu_to_microns $pin_x]
    set pin_y [ord::dbu_to_microns $pin_y]
    set across [expr {$root_x - $pin_x}]
    set length [expr {abs($across) + abs($pin_y - $root_y)}]
    set count [expr {max(1, int(ceil($length / $branch_step)))}]
    set driver $net
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        set distance [expr {$length * $index / $count + 1.5}]
        if {$distance <= abs($across)} {
            set x [expr {$pin_x + ($across > 0 ? $distance : -$distance)}]
            set y $pin_y
        } else {
            set x $root_x
            set y [expr {$pin_y + ($root_y > $pin_y ? 1 : -1) * ($distance - abs($across))}]
        }
        set name clkbuf_branch_[llength $branch_buffers]
        set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master $name]
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create [ord::get_db_block] clknet_branch_[llength $branch_buffers]]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $driver
        [$buffer findITerm Y] connect $output
        set driver $output
        lappend branch_buffers $name
    }
    $iterm connect $driver
}

