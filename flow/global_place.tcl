# Global placement

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count 8
set out $::env(OUT_DIR)
set stage global_place
set start [clock seconds]
read_db $out/scan_swap.odb
source flow/timing_setup.tcl

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

source flow/report_timing.tcl
# Connect the supplies of cells added by this stage
global_connect

write_db $out/global_place.odb
puts "runtime_s [expr {[clock seconds] - $start}]"
