# Filler, final database, netlist and stream

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set out $::env(OUT_DIR)
set stage finish
set start [clock seconds]
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "route_repair"}]
read_db $out/$input.odb
set block [ord::get_db_block]

# Fill every row. The placer fills beside each cell with filler of the
# cell's own flavour, so every flavour is given. Decap cells are left out
# because their M1 shapes, added after routing, can break spacing to wires.
set filler_masters {}
foreach vt $synth_vts {
    set suffix [vt_suffix $vt]
    foreach name {FILLER FILLERxp5} {
        lappend filler_masters ${name}_ASAP7_75t_$suffix
    }
}
filler_placement $filler_masters
check_placement -verbose

# Connect the supplies of the filler
global_connect

# Write the database, DEF and netlist without the physical-only cells
write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/final.v

# Extract the final parasitics for flat timing and the hand-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef

# Stream the GDS with KLayout, merging the layout of any hardened block. The
# technology file names its LEFs relative to the DEF's folder, and the
# fakeregfile macros have no layout, so they stay empty.
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
exec python3 $flow_home/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $out/final.lyt \
    --lef-files $tech_lef {*}[cell_lefs $synth_vts] {*}$macro_lefs --reference-dir $out

# Read only the listed LEFs. KLayout also reads every LEF in the DEF's folder
# by default, where the partition's own abstracts lie, and stops on the
# second definition of its macro.
exec sed -i {s|<lefdef>|<lefdef>\n   <read-lef-with-def>false</read-lef-with-def>|} $out/final.lyt
set cell_gds {}
foreach vt $synth_vts {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[vt_suffix $vt]_220121a.gds
}
if {[info exists macro_gds]} {
    lappend cell_gds {*}$macro_gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=$design -rd in_def=$out/final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/final.lyt -rd layer_map= \
    -r $flow_home/util/def2stream.py >& $out/${stage}_stream.log
if {![file exists $out/final.gds]} {
    error "no GDS written, see $out/${stage}_stream.log"
}

# Save a small picture of the routed partition without the power grid,
# reduced to 32 colours to keep it near 200 KB
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$design.png
exec convert $out/$design.png -colors 32 -define png:compression-level=9 $out/$design.png

# Report the filler and the written files
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
set report [open $out/$stage.rpt w]
puts $report "stage             $stage"
puts $report "filler cells      $fillers ([join $filler_masters {, }])"
foreach file {final.odb final.def final.v final.spef final.gds} {
    puts $report [format "%-17s %.1f MB" $file [expr {[file size $out/$file] / 1e6}]]
}
puts $report "stream            [exec sh -c "grep -c WARNING $out/${stage}_stream.log || true"] warnings:\
    [exec sh -c "grep WARNING $out/${stage}_stream.log | head -3 || true"]"
puts $report "runtime_s         [expr {[clock seconds] - $start}]"
close $report
puts [exec cat $out/$stage.rpt]
