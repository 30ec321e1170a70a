# Top level floorplan

source flow/platform.tcl
source flow/settings_top.tcl
source flow/pins.tcl
set_thread_count 8
set out $::env(OUT_DIR)
set start [clock seconds]

# Read the netlist with the partition's abstract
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

# Place the partition copies, after checking that the abstract has the planned size
set block [ord::get_db_block]
set copies {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition} {
        lappend copies [$inst getName]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        if {abs($width - $partition_width) > 0.001 || abs($height - $partition_height) > 0.001} {
            error "$partition abstract is $width x $height um, planned $partition_width x $partition_height um"
        }
    }
}
set planned {}
foreach {name origin orient} $partition_copies {
    lappend planned $name
}
if {[lsort $copies] ne [lsort $planned]} {
    error "partition copies [lsort $copies] differ from the plan"
}
foreach {name origin orient} $partition_copies {
    place_macro -macro_name $name -location $origin -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Cut rows around the partitions and add taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Place pins by interface on the south and north edges
set placed {}
foreach {edge span patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        set matches {}
        foreach bterm [$block getBTerms] {
            if {[pin_pattern_match $pattern [$bterm getName]]} {
                lappend matches [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $matches]
    }
    lappend placed {*}$names

    # Split a wide bus into ordered groups that fit a placer section
    lassign $span low high
    set side [dict get {south bottom north top} $edge]
    set pieces [expr {([llength $names] + 127) / 128}]
    set size [expr {([llength $names] + $pieces - 1) / $pieces}]
    set step [expr {($high - $low) * $die_width / $pieces}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set chunk [lrange $names [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
        set from [expr {$low * $die_width + $piece * $step}]
        set_io_pin_constraint -pin_names $chunk -region $side:$from-[expr {$from + $step}]
        set_io_pin_constraint -pin_names $chunk -group -order
    }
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
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 0.128

# Keep the placer out of the spine
foreach box $spine_keepouts {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

# Write the floorplan and its report
write_db $out/floorplan.odb
set core [ord::get_db_core]
set report [open $out/floorplan.rpt w]
puts $report "die               $die_width x $die_height um"
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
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
puts $report "partition area    [format %.1f $macro_area] um2"
puts $report "cell area         [format %.1f $cell_area] um2 (taps included)"
puts $report "free area         [format %.1f [expr {$core_width * $core_height - $macro_area}]] um2"
puts $report ""
puts $report "copy         x        y        orient"
foreach {name origin orient} $partition_copies {
    set box [[$block findInst $name] getBBox]
    puts $report [format "%-10s %8.3f %8.3f %s" $name [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [[$block findInst $name] getOrient]]
}
set west [[$block findInst u_channel0] getBBox]
set east [[$block findInst u_channel1] getBBox]
set north [[$block findInst u_channel2] getBBox]
puts $report "spine             [format %.3f [ord::dbu_to_microns [expr {[$east xMin] - [$west xMax]}]]] um"
puts $report "stack gap         [format %.3f [ord::dbu_to_microns [expr {[$north yMin] - [$west yMax]}]]] um"
puts $report "runtime_s         [expr {[clock seconds] - $start}]"
close $report
puts [read [open $out/floorplan.rpt]]
