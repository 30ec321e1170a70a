# Clock tree and timing repair

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count 8
set out $::env(OUT_DIR)
set stage clock_tree
set start [clock seconds]
read_db $out/detail_place.odb
source flow/timing_corners.tcl
set block [ord::get_db_block]

# Take the macros' clock pins off the clock net. The tree builder would
# give them a tree of their own that is clocked well before the registers,
# so they are hung on the register tree once it is built.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *]
set macro_clock_pins {}
foreach pin [get_pins -of_objects $macros -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_clock_pins $iterm
    $iterm disconnect
}
puts "macro clock pins off the tree: [llength $macro_clock_pins]"

# Take the hardened blocks' clock pins off as well. Their own trees lie
# inside them, so the tree is built for the registers alone and each block
# pin gets a branch of its own once the tree stands (clock_balance.tcl).
set block_clock_pins {}
if {[info exists clock_tree_blocks]} {
    set blocks [get_cells -filter "ref_name =~ [join $clock_tree_blocks |]" *]
    foreach pin [get_pins -of_objects $blocks -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        lappend block_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    puts "block clock pins off the tree: [llength $block_clock_pins]"
}

# Build the tree
set clock_buffer BUFx12_ASAP7_75t_L
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Return 1 when a clock net is reached from the clock port through buffers
# and inverters alone
proc ungated {net} {
    global ungated_nets
    set name [$net getName]
    if {[info exists ungated_nets($name)]} {
        return $ungated_nets($name)
    }
    set result 0
    if {[llength [$net getBTerms]]} {
        set result 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set result [ungated [$input getNet]]
                    }
                }
            }
        }
    }
    set ungated_nets($name) $result
    return $result
}

# Give each macro a clock buffer of its own beside its clock pins. The
# buffer is driven from the net above the leaf buffer of the nearest
# register on the free-running tree, so that the macro is clocked at the
# registers' level. The macros' 25 fF clock pins on a leaf net would
# clock them and that leaf's registers 100 ps late.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[ungated [$iterm getNet]]} {
        lassign [$inst getLocation] x y
        lappend sinks [list $x $y [$iterm getNet]]
    }
}
set pins_of_macro [dict create]
foreach iterm $macro_clock_pins {
    dict lappend pins_of_macro [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set gap [ord::microns_to_dbu 1.5]
set hung {}
set index 0
dict for {name iterms} $pins_of_macro {
    set pin_x 0
    set pin_y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
    }
    set best ""
    set best_distance 0
    foreach sink $sinks {
        lassign $sink x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set parent [$input getNet]
                }
            }
        }
    }
    if {$parent eq ""} {
        error "no buffer drives [$best getName]"
    }

    # Place the buffer outside the macro on its pin edge
    set macro_box [[$block findInst $name] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend hung [format "%-44s %-28s %6.1f um" $name [$parent getName] [ord::dbu_to_microns $best_distance]]
    incr index
}

# Hang the blocks' clock pins on branches of their own
if {[info exists clock_tree_blocks]} {
    source flow/clock_branches.tcl
}

# Time the built tree and count port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Balance the tree and the blocks' branches to the blocks' own insertion
# delay. The root delay moves every register alike, so the reference pin
# that the constraints chose stays at the mean.
if {[info exists clock_tree_blocks]} {
    source flow/clock_balance.tcl
}

# Repair setup first, then hold at both corners with the delay cells freed
set setup_margin 15
set hold_margin 12
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 40 -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source flow/report_stage.tcl

# Report insertion delay and skew of the built tree
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
    }
}
set file [open $report_path a]
puts $file "\nclock tree"
puts $file "buffer            $clock_buffer, $clock_buffers inserted"
set bins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict incr bins [expr {int([get_property $pin arrival_max_rise] / 20) * 20}]
}
puts $file "late arrival at register and macro clock pins, SS, 20 ps bins"
foreach bin [lsort -integer [dict keys $bins]] {
    puts $file [format "  %4d ps %6d" $bin [dict get $bins $bin]]
}
close $file
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $report_path
    report_clock_skew -setup -scenes $scene -digits 1 >> $report_path
    report_clock_skew -hold -scenes $scene -digits 1 >> $report_path
}
set file [open $report_path a]
puts $file "\nmacro clock buffers, driven from the net above the nearest register's leaf"
puts $file [join $hung "\n"]
if {[info exists balance_report]} {
    puts $file "\nbalance to the blocks' insertion delay, from their Liberty views"
    puts $file [join $balance_report "\n"]
}
puts $file "runtime_s         [expr {[clock seconds] - $start}]"
close $file

# Connect the supplies of cells added by this stage
global_connect

write_db $out/clock_tree.odb
source flow/image.tcl
puts "runtime_s [expr {[clock seconds] - $start}]"
