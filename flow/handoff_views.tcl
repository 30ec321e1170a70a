# Abstract and timing views of the routed top, one corner a session

source flow/platform.tcl
source flow/settings_top.tcl
set_thread_count 2
set start [clock seconds]
set out $::env(OUT_DIR)
set role $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $role]
read_db build/$design/final.odb

# Read the constraints without port drivers, which write_timing_model would
# count into every arc, the clock's above all
rename set_driving_cell ""
proc set_driving_cell {args} {}

# Load this corner alone, with each partition as its view of the same corner,
# since a second corner would give every arc the slow clock-to-output
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs $tag $synth_vts] {
    read_liberty $lib
}
read_liberty build/$partition/${partition}_$role.lib
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Time on the parasitics that finish extracted from this database, which
# the kit's one rule set gives for every corner
read_spef build/$design/final.spef
write_timing_model -library_name ${design}_$role -cell_name $design $out/${design}_$role.lib

# Add the derate of the inside to each data input's checks, as in the
# partition's views
source flow/view_derate.tcl
view_derate $out/${design}_$role.lib $role

# Write the abstract once, from the slow session
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
set clock_arrival [format %.1f [mean_clock_arrival clk]]
puts "view $role: mean clock arrival $clock_arrival ps, worst setup\
    [format %.1f [sta::worst_slack -max]] ps, worst hold [format %.1f [sta::worst_slack -min]] ps"
puts "runtime_s [expr {[clock seconds] - $start}]"
