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

pdngen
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
