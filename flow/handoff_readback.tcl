# Read-back of a hand-off SDC

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set start [clock seconds]
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)

# Read the slow corner from the hand-off folder and the kit alone
foreach lib [cell_libs SS $synth_vts] {
    read_liberty $lib
}
if {$design eq "rochelle_im"} {
    read_liberty $folder/$partition/${partition}_slow.lib
} else {
    foreach lib $macro_libs {
        read_liberty $lib
    }
}
read_verilog $folder/$design/$design.v
link_design $design

# Read the constraints before the parasitics, as an integrator would
read_sdc $folder/$design/${design}_$mode.sdc
read_spef $folder/$design/${design}_slow.spef

# Report the slack that the writing session reported
proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no $delay path"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
puts "handoff_readback: $design $mode setup [worst max] hold [worst min]"
puts "handoff_readback: runtime_s [expr {[clock seconds] - $start}]"
