# Top level power grid

source flow/platform.tcl
source flow/settings_top.tcl
set_thread_count 8
set out $::env(OUT_DIR)
set start [clock seconds]
read_db $out/floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps, with pins on the top strap layer
define_pdn_grid -name core -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
foreach {lower upper} {M6 M7 M7 M8 M8 M9} {
    set pitch [dict get $pdn_cut_pitch $lower]
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [list $pitch $pitch]
}

# Join the partitions' M6 supply pins to the M7 straps above them
lassign $macro_halo halo_x halo_y
define_pdn_grid -name partitions -macro -cells $partition -halo [list $halo_x $halo_y $halo_x $halo_y]
set pitch [dict get $pdn_cut_pitch M6]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [list $pitch $pitch]

# Keep the core straps off the partitions on the layers that the top reads
# without the partition's obstructions. Built across the copies, the M6
# straps shorted the partition's own M6 wires and pins (run S5: one short
# group between VDD, VSS and two partition inputs, and 61 spacing and bend
# markers). The partitions' grid still joins their M6 pins to the M7 straps.
set keep_outs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    set box [$inst getBBox]
    set halo_dbu_x [ord::microns_to_dbu $halo_x]
    set halo_dbu_y [ord::microns_to_dbu $halo_y]
    foreach layer_name $pdn_partition_keepout_layers {
        lappend keep_outs [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer_name] \
            [expr {[$box xMin] - $halo_dbu_x}] [expr {[$box yMin] - $halo_dbu_y}] \
            [expr {[$box xMax] + $halo_dbu_x}] [expr {[$box yMax] + $halo_dbu_y}]]
    }
}

pdngen
foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
set report [open $out/pdn.rpt w]
foreach net {VDD VSS} {
    set wires 0
    set vias 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                incr vias
            } else {
                incr wires
            }
        }
    }
    puts $report "$net: $wires strap and rail shapes, $vias vias"
}
puts $report "pins              $pdn_pin_layer"
puts $report "runtime_s         [expr {[clock seconds] - $start}]"
close $report
puts [read [open $out/pdn.rpt]]
