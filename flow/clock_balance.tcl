# Clock branches of the hardened blocks

# Read a block's insertion delay at one corner from its Liberty view: the
# midpoint of the rising min and max clock_tree_path of its clock pin, in ps
proc liberty_insertion {lib_file} {
    set text [read [open $lib_file]]
    set values {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
            $text -> value]} {
            error "no ${kind}_clock_tree_path in $lib_file"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Return, for each corner, the mean latency of the top's own registers and
# each block clock pin's latency plus the block's insertion delay, in ps
proc clock_balance_measure {block_pins insertion} {
    set latencies [dict get [::clock_arrival::latencies {}] clk]
    set result {}
    foreach corner {slow fast} {
        set sum 0.0
        set count 0
        dict for {pin corners} $latencies {
            if {[lsearch -exact $block_pins [get_full_name $pin]] < 0} {
                set sum [expr {$sum + [dict get $corners $corner]}]
                incr count
            }
        }
        dict set result $corner registers [expr {1e12 * $sum / $count}]
        foreach name $block_pins {
            set pin [get_pins $name]
            dict set result $corner $name \
                [expr {1e12 * [dict get $latencies $pin $corner] + [dict get $insertion $corner]}]
        }
    }
    return $result
}

# Return the worst mismatch of one block pin over both corners against its
# target, the registers' mean plus the settings' block_clock_offset, in ps
proc clock_balance_error {measure name} {
    set offset [expr {[info exists ::block_clock_offset] ? $::block_clock_offset : 0.0}]
    set worst 0.0
    foreach corner {slow fast} {
        set error [expr {[dict get $measure $corner registers] + $offset - [dict get $measure $corner $name]}]
        if {abs($error) > abs($worst)} {
            set worst $error
        }
    }
    return $worst
}

# Read the blocks' insertion delay at both corners
set insertion [dict create \
    slow [liberty_insertion [lindex [dict get $corner_macro_libs slow] 0]] \
    fast [liberty_insertion [lindex [dict get $corner_macro_libs fast] 0]]]

estimate_parasitics -placement
set before [clock_balance_measure $block_pins $insertion]

# Delay the registers' tree behind a chain at its root in the south margin
# until no block is clocked later than the registers
set root_buffers {}
for {set count 0} {$count < $root_delay_limit} {incr count} {
    set measure [clock_balance_measure $block_pins $insertion]
    set worst 0.0
    foreach name $block_pins {
        foreach corner {slow fast} {
            set worst [expr {min($worst, [dict get $measure $corner registers] - [dict get $measure $corner $name])}]
        }
    }
    if {$worst >= 0} {
        break
    }
    set x [expr {$root_x + ($count % 2 ? -1.0 : 1.0) * (2.0 + 1.5 * ($count / 2))}]
    set buffer [get_full_name [insert_buffer -buffer_cell $clock_buffer -load_pins $root_pins \
        -location [list $x $root_y] -buffer_name clkbuf_root_delay_ -net_name clknet_root_delay_]]
    lappend root_buffers $buffer
    set root_pins [list $buffer/A]
    estimate_parasitics -placement
}
set balance_buffers [concat $branch_buffers $root_buffers]

# Delay each block clock pin that is clocked ahead of the top's registers
# with a chain of tree buffers beside the pin. The tree builder balances to
# the Liberty's latest insertion, which sits at the macros, while the
# registers at the block's ports lie near the midpoint of min and max.
foreach name $block_pins {
    set measure [clock_balance_measure $block_pins $insertion]
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set inst_box [[$iterm getInst] getBBox]
    set step [expr {$pin_x < ([$inst_box xMin] + [$inst_box xMax]) / 2 ? -3.0 : 3.0}]
    for {set count 0} {$count < 6} {incr count} {
        set error [clock_balance_error $measure $name]
        if {$error <= 0} {
            break
        }
        set x [expr {[ord::dbu_to_microns $pin_x] + $step * ($count + 1)}]
        set y [ord::dbu_to_microns $pin_y]
        set buffer [get_full_name [insert_buffer -buffer_cell $clock_buffer -load_pins [list $pin] \
            -location [list $x $y] -buffer_name clkbuf_balance_ -net_name clknet_balance_]]
        estimate_parasitics -placement
        set trial [clock_balance_measure $block_pins $insertion]

        # Take the buffer out again when it overshoots by more than it corrected
        if {abs([clock_balance_error $trial $name]) > abs($error)} {
            set inst [[ord::get_db_block] findInst $buffer]
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm Y] getNet]
            $iterm connect $input_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            estimate_parasitics -placement
            break
        }
        lappend balance_buffers $buffer
        set measure $trial
    }
}
set after [clock_balance_measure $block_pins $insertion]
foreach inst $balance_buffers {
    [[ord::get_db_block] findInst $inst] setPlacementStatus PLACED
}

# Note the balance before and after
set balance_report {}
foreach corner {slow fast} {
    lappend balance_report [format "%s: block insertion delay %.1f ps, top registers' mean latency %.1f ps" \
        $corner [dict get $insertion $corner] [dict get $after $corner registers]]
    foreach name $block_pins {
        lappend balance_report [format "  %-16s pin plus insertion %6.1f ps before, %6.1f ps after" $name \
            [dict get $before $corner $name] [dict get $after $corner $name]]
    }
}
lappend balance_report [format "target            registers' mean plus %.1f ps" \
    [expr {[info exists block_clock_offset] ? $block_clock_offset : 0.0}]]
lappend balance_report "branch buffers    [llength $branch_buffers]"
lappend balance_report "root delay        [llength $root_buffers] buffers"
lappend balance_report "trim buffers      [expr {[llength $balance_buffers] - [llength $branch_buffers] - [llength $root_buffers]}]"
puts [join $balance_report "\n"]
