# Channel floorplan

source flow/platform.tcl
source flow/settings_channel.tcl
set_thread_count 8
set out $::env(OUT_DIR)
set start [clock seconds]

# Read the netlist
suppress_message ORD 2011
read_lef $tech_lef
foreach lef [cell_lefs $synth_vts] {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $out/synth.v
link_design $design

# Size die and core
lassign $core_margin margin_x margin_y
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master and name
set block [ord::get_db_block]
set macros [dict create]
set found 0
set matched 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr found
    dict for {role spec} $macro_roles {
        lassign $spec role_master pattern
        if {[$master getName] eq $role_master && [regexp $pattern [$inst getName] -> index]} {
            if {$index eq ""} {
                set index 0
            }
            dict set macros $role $index $inst
            incr matched
        }
    }
}
if {$matched != $found} {
    error "macro roles matched $matched of $found macros"
}

# Place one band of macros from west to east
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# The distance to move a macro east so that its pin edge stands clear of the
# vertical supply straps of macro_edge_strap_layer. A strap over the pin edge
# takes that layer's access to the pins, and the router then reached them
# with M4 shapes 38 nm from the ends of the macro's M4 supply pins, against
# the deck's 40 nm (M4.S.2 at u_sample_buffer.u_collar2 in runs S5 and M3, and
# in the full M4 check of this outline's first routed partition).
proc edge_shift {edge} {
    global pdn_straps macro_edge_strap_layer macro_edge_strap_clearance macro_grid
    set core_x [ord::dbu_to_microns [[ord::get_db_core] xMin]]
    foreach {layer width spacing pitch offset} $pdn_straps {
        if {$layer ne $macro_edge_strap_layer} {
            continue
        }
        set low [expr {$offset - $macro_edge_strap_clearance}]
        set high [expr {$offset + 2 * $width + $spacing + $macro_edge_strap_clearance}]
        set grid_x [lindex $macro_grid 0]
        for {set shift 0.0} {$shift < $pitch + $grid_x} {set shift [expr {$shift + $grid_x}]} {
            set position [expr {fmod($edge + $shift - $core_x, $pitch)}]
            if {($position < $low || $position > $high) && ($position - $pitch < $low || $position - $pitch > $high)} {
                return $shift
            }
        }
        error "no place clear of the $layer straps for a macro edge at $edge"
    }
    error "no $macro_edge_strap_layer straps in pdn_straps"
}
proc place_band {band y} {
    global macros macro_grid macro_channel channels
    lassign $macro_grid grid_x grid_y
    set x [ord::dbu_to_microns [[ord::get_db_core] xMin]]
    set items [concat $band]
    while {[llength $items]} {
        set kind [lindex $items 0]
        switch $kind {
            gap {
                set x [expr {$x + [lindex $items 1]}]
                set items [lrange $items 2 end]
            }
            single {
                lassign [lrange $items 1 2] role index
                set inst [dict get $macros $role $index]
                set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
                set x [expr {$x + [edge_shift [snap [expr {$x + $width}] $grid_x]]}]
                place_macro -macro_name [$inst getName] -orientation MY \
                    -location [list [snap $x $grid_x] [snap $y $grid_y]]
                set box [$inst getBBox]
                lappend channels [list [$box xMax] [expr {[$box xMax] + [ord::microns_to_dbu $macro_channel]}] \
                    [$box yMin] [$box yMax] [list $inst]]
                set x [expr {$x + $width}]
                set items [lrange $items 3 end]
            }
            pair {
                lassign [lrange $items 1 3] role west east
                set west_inst [dict get $macros $role $west]
                set width [ord::dbu_to_microns [[$west_inst getMaster] getWidth]]
                # Both pin edges of the pair clear of the straps
                set shift 0.0
                while 1 {
                    set west_edge [snap [expr {$x + $shift + $width}] $grid_x]
                    set east_edge [snap [expr {$west_edge + $macro_channel}] $grid_x]
                    set west_shift [edge_shift $west_edge]
                    set east_shift [edge_shift $east_edge]
                    if {$west_shift == 0.0 && $east_shift == 0.0} {
                        break
                    }
                    set shift [expr {$shift + max($west_shift, $east_shift)}]
                    if {$shift > 10.0} {
                        error "no place for the pair $role $west $east clear of the straps"
                    }
                }
                set x [expr {$x + $shift}]
                place_macro -macro_name [$west_inst getName] -orientation MY \
                    -location [list [snap $x $grid_x] [snap $y $grid_y]]
                set x [expr {$x + $width + $macro_channel}]
                set east_inst [dict get $macros $role $east]
                place_macro -macro_name [$east_inst getName] -orientation R0 \
                    -location [list [snap $x $grid_x] [snap $y $grid_y]]
                set x [expr {$x + $width}]
                set west_box [$west_inst getBBox]
                set east_box [$east_inst getBBox]
                lappend channels [list [$west_box xMax] [$east_box xMin] [$west_box yMin] [$west_box yMax] \
                    [list $west_inst $east_inst]]
                set items [lrange $items 4 end]
            }
            default {
                error "unknown band item $kind"
            }
        }
    }
}

# Place the bands flush with the core's north and south edges
lassign $macro_grid grid_x grid_y
set core [ord::get_db_core]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set tall [ord::dbu_to_microns [[[dict get $macros sample_buffer 0] getMaster] getHeight]]
set channels {}
place_band $north_band [expr {floor(($core_top - $tall) / $grid_y) * $grid_y}]
set north_channels $channels
set channels {}
place_band $south_band [expr {ceil($core_bottom / $grid_y) * $grid_y}]
set south_channels $channels
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep each collar in its macro's pin channel and the channel's mouth, so
# that the read registers stay beside the macro pins
set reach [ord::microns_to_dbu $collar_reach]
set count 0
foreach {band channels} [list north $north_channels south $south_channels] {
    foreach channel $channels {
        lassign $channel x_low x_high y_low y_high insts
        if {$band eq "north"} {
            set y_low [expr {$y_low - $reach}]
        } else {
            set y_high [expr {$y_high + $reach}]
        }
        set prefixes {}
        foreach inst $insts {
            if {![regexp $collar_pattern [$inst getName] -> prefix]} {
                error "no collar in the name [$inst getName]"
            }
            lappend prefixes "$prefix."
        }
        set region [odb::dbRegion_create $block "collar_channel_$count"]
        odb::dbBox_create $region $x_low $y_low $x_high $y_high
        set group [odb::dbGroup_create $region "collar_channel_$count"]
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock]} {
                continue
            }
            foreach prefix $prefixes {
                if {[string first $prefix [$cell getName]] == 0} {
                    $group addInst $cell
                }
            }
        }
        incr count
    }
}

# Cut rows around the macros and add taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Place pins by interface on the east edge
set placed {}
foreach {group span patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        set matches {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matches [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $matches]
    }
    lassign $span low high
    set range "[expr {$low * $die_height}]-[expr {$high * $die_height}]"
    set_io_pin_constraint -pin_names $names -region right:$range
    set_io_pin_constraint -pin_names $names -group -order
    lappend placed {*}$names
}
set missing {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports in no pin group: $missing"
}
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 0.192

# Write the floorplan and its report
write_db $out/floorplan.odb
set report [open $out/floorplan.rpt w]
puts $report "die               $die_width x $die_height um"
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - [ord::dbu_to_microns [$core xMin]]}]
set core_height [expr {$core_top - $core_bottom}]
puts $report "core              [format %.3f $core_width] x [format %.3f $core_height] um"
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts $report "macro area        [format %.1f $macro_area] um2"
puts $report "cell area         [format %.1f $cell_area] um2 (taps included)"
puts $report "utilization       [format %.1f [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]%"
puts $report "rows              [llength [$block getRows]]"
puts $report ""
puts $report [format "%-18s %6s %6s %6s %6s  %5s  %7s" "collar region" x_low y_low x_high y_high cells um2]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set cells 0
    foreach group [$region getGroups] {
        incr cells [llength [$group getInsts]]
    }
    puts $report [format "%-18s %6.1f %6.1f %6.1f %6.1f  %5d  %7.1f" [$region getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $cells \
        [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]]
}
puts $report ""
puts $report [format "%-48s %-20s %8s %8s %s" macro master x y orient]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%-48s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
    }
}
puts $report "runtime_s         [expr {[clock seconds] - $start}]"
close $report
puts [read [open $out/floorplan.rpt]]
