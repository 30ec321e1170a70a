# Top level settings

set design rochelle_im

# Synthesis
set synth_parameters {}
set synth_vts {LVT RVT SLVT}
set synth_period_ps 889
set partition rochelle_channel

# The partition's views: those of the routed partition, or with PARTITION_VIEWS=early the
# abstract of the placed one, which lets the top start before the partition is routed
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) eq "early"} {
    set partition_lib build/$partition/$partition.lib
    set partition_lef build/$partition/$partition.lef
} else {
    set partition_lib build/$partition/${partition}_slow.lib
    set partition_lef build/$partition/${partition}_routed.lef
}
set synth_macro_libs [list $partition_lib]
set slvt_limit_pct 35
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Floorplan
set die_width 289.008
set die_height 344.736
set core_margin {0.864 1.08}
set site asap7sc7p5t
set macro_libs $synth_macro_libs
set macro_lefs [list $partition_lef]
set macro_halo {1.08 1.08}

# Partition copies: instance, origin and orientation. Origins lie on the
# 0.432 um grid, with an 11.664 um spine and 6.048 um between stacked copies.
set partition_width 136.08
set partition_height 155.52
set partition_copies {
    u_channel0 {2.592 13.824} R0
    u_channel1 {150.336 13.824} MY
    u_channel2 {2.592 175.392} R0
    u_channel3 {150.336 175.392} MY
}

# Pins by interface from west to east, as fractions of the die width
set pin_layers {M5 M7}
set pin_groups {
    south {0.01 0.18} {scan_in* scan_out* scan_en test_mode}
    south {0.18 0.27} {range2_*}
    south {0.27 0.36} {range0_*}
    south {0.36 0.39} {clk rst_n}
    south {0.39 0.61} {doppler_out_*}
    south {0.61 0.70} {range1_*}
    south {0.70 0.79} {range3_*}
    south {0.79 0.99} {mbist_* status_error*}
    north {0.18 0.27} {cube2_*}
    north {0.27 0.36} {cube0_*}
    north {0.39 0.61} {doppler_in_*}
    north {0.61 0.70} {cube1_*}
    north {0.70 0.79} {cube3_*}
}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: rails, straps as {layer width spacing pitch offset}, and the
# cut pitch of the vias above M6, whose default arrays break the via spacing
set rail_width 0.018
set rail_pitch 0.54
set pdn_straps {
    M5 0.12 0.072 5.4 0.3
    M6 0.288 0.096 5.4 0.513
    M7 0.544 0.352 10.8 2.0
    M8 1.6 1.6 21.6 4.0
    M9 1.6 1.6 21.6 4.0
}
set pdn_cut_pitch {M6 0.078 M7 0.078 M8 0.114}
set pdn_pin_layer M9

# Scan: flops left out, flops that must not end a chain, chain count
set scan_exclude {*reset_synchronizer.stage1 *reset_synchronizer.stage2}
set scan_no_chain_end {*synchronizer.stage1}
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_port_edge south

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55

# Let a repeater that global placement left over a partition reach a row
# in the spine or a margin: 2,000 sites (108 um) across, 700 rows (189 um) up
set detail_max_displacement {2000 700}

# Clock tree and repair: the partition's timing view of each corner, and the
# hardened blocks whose Liberty insertion delay the top's tree is balanced to
set corner_macro_libs [dict create \
    slow [list build/$partition/${partition}_slow.lib] \
    fast [list build/$partition/${partition}_fast.lib]]
set clock_tree_blocks [list $partition]

# Global routing: the spine's vertical wires need nearly every track of M3,
# M5 and M7, and its cells are sparse, so little is held back for pin access
set global_route_adjustments {M2 0.30 M3 0.05 M4 0.10 M5 0.05 M6 0.10 M7 0.0}

# Finish: layout of the hardened partition, merged into the stream
set macro_gds [list build/$partition/final.gds]
