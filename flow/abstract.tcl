# Early abstract of the placed partition

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count 8
set out $::env(OUT_DIR)
set start [clock seconds]
read_db $out/detail_place.odb

# Read the constraints without port drivers, which write_timing_model would
# count into every arc, the clock's above all
rename set_driving_cell ""
proc set_driving_cell {args} {}

# Load the slow corner alone, since a second corner would give every arc its
# clock-to-output
source flow/timing_setup.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_ss -cell_name $design $out/$design.lib
write_abstract_lef -bloat_occupied_layers $out/$design.lef
puts "runtime_s [expr {[clock seconds] - $start}]"
