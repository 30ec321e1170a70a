# Timing setup at the slow corner

source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs SS $synth_vts] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl

# Estimate clock wires on M5, whose resistance is well below the platform's average
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set patterns {}
foreach pattern $synth_dont_use {
    lappend patterns {*}[get_lib_cells */$pattern]
}
set_dont_use $patterns
