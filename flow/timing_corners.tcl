# Timing setup at the slow and fast corners

# Load both corners, since hold is repaired at both and setup at the slow
# one. The partition's macros have only a typical view, which serves both.
# A level whose macros have a view per corner names them in corner_macro_libs.
source $platform_dir/liberty_suppressions.tcl
# Skip the note on arcs that only one corner's files describe
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach lib [cell_libs $tag $synth_vts] {
        read_liberty -corner $corner $lib
    }
    set libs $macro_libs
    if {[info exists corner_macro_libs]} {
        set libs [dict get $corner_macro_libs $corner]
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
# A stage that times on routed parasitics may read the constraints itself
# once those are in (read_sdc_later): the port budgets count from the
# register nearest the mean clock arrival (the sign-off's at_mean_arrival),
# which the constraints pick when they are read
if {![info exists read_sdc_later]} {
    read_sdc $::env(SDC)
}

source $platform_dir/setRC.tcl

# Estimate clock wires on M5, whose resistance is well below the platform's average
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set patterns {}
foreach pattern $synth_dont_use {
    lappend patterns {*}[get_lib_cells */$pattern]
}
set_dont_use $patterns
