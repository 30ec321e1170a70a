# Netlist and estimated parasitics of a placed level

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set out $::env(OUT_DIR)
file mkdir $out
puts "flat_estimate: reading $::env(DATABASE)"
read_db $::env(DATABASE)

# Load the slow corner for the pin capacitances of the estimate
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs SS $synth_vts] {
    read_liberty $lib
}
# The partition's real view at the top, never the flow's budget view
foreach lib [expr {[info exists signoff_macro_libs] ? $signoff_macro_libs : $macro_libs}] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Write the parasitics of placement, without a clock tree
estimate_parasitics -placement -spef_file $out/$design.spef
puts "flat_estimate: wrote $out/$design.spef"

# Write the netlist without the cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
puts "flat_estimate: wrote $out/$design.v"
