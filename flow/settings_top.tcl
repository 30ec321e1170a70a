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
    set partition_abstract build/$partition/$partition
} else {
    set partition_lib build/$partition/${partition}_slow.lib
    set partition_abstract build/$partition/${partition}_routed
}
# The top reads the abstract less its obstructions on M6, which global
# routing puts back as the top's own routing obstructions, so that M7 keeps
# its tracks over the partitions (flow/top_abstract.py)
set partition_lef ${partition_abstract}_top.lef
set partition_obstruction_file ${partition_abstract}_top_obstructions.tcl
set synth_macro_libs [list $partition_lib]
# The flow times the routed partition on its budget views, whose ports take
# their whole budgets (flow/budget_view.tcl), so that the top's placement
# and repair keep to the rest of each cycle; sign-off, flat
# timing and the hand-off read the real views. The flow's stages read
# macro_libs; the project's checks beside sign-off read signoff_macro_libs
if {$partition_lib eq "build/$partition/${partition}_slow.lib"} {
    set flow_partition_lib build/$partition/${partition}_slow_budget.lib
} else {
    set flow_partition_lib $partition_lib
}
set signoff_macro_libs [list $partition_lib]
set slvt_limit_pct 35
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Floorplan
set die_width 278.64
set die_height 327.456
set core_margin {0.864 1.08}
set site asap7sc7p5t
set macro_libs [list $flow_partition_lib]
set macro_lefs [list $partition_lef]
set macro_halo {1.08 1.08}

# Partition copies: instance, origin and orientation. Origins lie on the
# 0.432 um grid and on the 0.064 um M6 grid (a multiple of 1.728 um in y),
# so that the partitions' M6 pins stay on the top's M6 tracks: with the
# north pair half an M6 pitch off (at 175.392 um in the first outline), half an M6 pitch off, the detailed router found
# no path to some of their pins (DRT-0255, run T8). The spine is 11.664 um
# and the stacked copies stand 6.912 um apart.
# The east and west margins of 5.184 um, widened for the Doppler feedthrough
# in run T4 before M7 had tracks over the partitions, are kept.
set partition_width 128.304
set partition_height 146.88
set partition_copies {
    u_channel0 {5.184 13.824} R0
    u_channel1 {145.152 13.824} MY
    u_channel2 {5.184 167.616} R0
    u_channel3 {145.152 167.616} MY
}

# Pins by interface from west to east, as fractions of the die width. A
# pattern name[high:low] takes those bits of a bus. The Doppler bus is split
# around the spine so that each bit runs straight on M7 over a partition.
set pin_layers {M5 M7}
set pin_groups {
    south {0.01 0.20} {scan_in* scan_out* scan_en test_mode}
    south {0.23 0.30} {range2_*}
    south {0.30 0.373} {range0_*}
    south {0.375 0.474} {doppler_out_data[127:0]}
    south {0.478 0.522} {clk rst_n doppler_out_valid}
    south {0.526 0.625} {doppler_out_data[255:128]}
    south {0.627 0.70} {range1_*}
    south {0.70 0.77} {range3_*}
    south {0.80 0.99} {mbist_* status_error*}
    north {0.23 0.30} {cube2_*}
    north {0.30 0.373} {cube0_*}
    north {0.375 0.474} {doppler_in_data[127:0]}
    north {0.478 0.522} {doppler_in_valid}
    north {0.526 0.625} {doppler_in_data[255:128]}
    north {0.627 0.70} {cube1_*}
    north {0.70 0.77} {cube3_*}
}

# Keep cells out of the spine: none, since M7 carries the long vertical wires
# over the partitions and the spine's cells sit beside the partitions' pins
set spine_keepouts {}

# Bands across the die where the top's cells stand: the south margin, the
# stack gap and the north margin. Cells that global placement leaves over a
# partition, in the spine or beside the partitions are moved straight to the
# nearest band before legalization, which would otherwise move them to the
# nearest free row, often far from their nets.
set cell_bands {
    {1.08 12.744}
    {161.784 166.536}
    {315.576 326.376}
}
# Columns where cells stay where global placement put them: the spine
set cell_columns {
    {133.488 145.152}
}

# Port registers beside their pins: the margin rows that they may fill from
# each edge, the ports whose registers the placer is left to place, and the
# registers that serve many ports
set port_register_rows 12
set port_register_exclude {clk rst_n scan_* test_mode mbist_en}
set port_register_shared {u_reset_synchronizer*}
# Port registers whose data input gate is held with them: the fail and error
# registers take the reset there
set port_register_gates {fail_register* error_register*}

# Doppler feedthrough: the registers whose data input gets a repeater in the
# rows of the stack gap beside the spine, so that each wire runs on M7 over
# the partitions from stage 1 at the north end to stage 2 at the south end
set feedthrough_repeaters {u_doppler_stage2.data* D}
set feedthrough_repeater_cell BUFx4f_ASAP7_75t_R
set feedthrough_repeater_region gap

# Long legs between the partitions' stream pins and the top's registers: a
# repeater beside the pin in the spine and one every step along the wire
# (flow/place_leg_repeaters.tcl). Each mbist_ready runs to one gate of the
# MBIST controller's state decoder: left to repair, u_channel2's reached it
# over 133 um of bare wire, whose 36 fF on the partition's port buffer
# (sized for the 5 fF of its budget) cost about 80 ps in the view, and the
# flow's worst path on the budget view stayed there at -37.3 ps (run T43)
set leg_repeater_pins {in_* out_* mbist_ready}
# Scan legs run about 340 um from the north pair to the south edge's west
# end, and get their repeaters once the ports are buffered
set leg_repeater_port_pins {scan_in* scan_out*}
# SLVT, since the legs into the north pair still took 356 ps from the top's
# register to the partition pin and flat timing missed by 9.1 ps (run T27)
set leg_repeater_cell BUFx12f_ASAP7_75t_SL
set leg_repeater_step 70.0
# The inverter that drives an input leg from its source register
set leg_driver_cell INVx4

# Setup margin of the repair on the routed database. Sign-off S12 read the
# worst input path 7.0 ps worse than this repair's own timing had left it
# (0.0 ps, run T26), with the same parasitic rules on the finished layout.
set route_repair_setup_margin 15

# Cells placed by hand before global placement. The reset synchronizer in
# the middle of the spine, whose output must reach both edges within a cycle.
# The MBIST controller in the south margin at the foot of the spine: held at
# the middle of the spine, where the stack gap's rows cannot hold it, its
# cells spread along the gap and its own counters missed setup by 95 ps
# after the clock tree on the 50% outline. The first fail register stage of
# each partition in the spine beside its status pins.
# Each stream's ingress and egress stand in the margin at the middle of their
# pins, so that the long leg of each stream is the wire between the module
# and the partition pin, which gets the leg repeaters. Left to the placer,
# the egress's skid registers and output multiplexers of the south pair stood
# in the stack gap, and a placement buffer there drove 160 um up to the
# output register in the north margin (global placement of this outline).
set placed_cells {
    u_reset_synchronizer.stage* {139.32 163.728}
    u_mbist_controller.* {139.32 6.912}
    fail_near0* {135.072 87.264}
    fail_near1* {142.128 87.264}
    fail_near2* {135.072 241.056}
    fail_near3* {142.128 241.056}
    u_stream_ingress2.* {73.84 6.912}
    u_stream_ingress0.* {93.76 6.912}
    u_stream_ingress1.* {184.88 6.912}
    u_stream_ingress3.* {204.8 6.912}
    u_stream_egress2.* {73.84 320.976}
    u_stream_egress0.* {93.76 320.976}
    u_stream_egress1.* {184.88 320.976}
    u_stream_egress3.* {204.8 320.976}
}

# Registers whose gates behind them, to the given depth, are held with them.
# The second gate drives the reset tree, and the clock gates' enables beside
# it are left out.
set placed_cones {u_reset_synchronizer.stage2 2}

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
    M8 1.6 1.0 5.4 4.0
    M9 1.6 1.0 5.4 4.0
}
set pdn_cut_pitch {M6 0.078 M7 0.078 M8 0.114}
set pdn_pin_layer M9
# Layers on which the core straps stop at the partitions' halo
set pdn_partition_keepout_layers {M6}

# Scan: flops left out, flops that must not end a chain, chain count
set scan_exclude {*reset_synchronizer.stage1 *reset_synchronizer.stage2}
set scan_no_chain_end {*synchronizer.stage1}
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_port_edge south

# Threads of the heavy stages (global placement, clock tree, routing and
# repair), eight unless a level names its own. The top's stages run once the
# partition is built, so they take 12 of the 15 cores, and repeat at that count.
set flow_thread_count 12
# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
# The placer's thread count: one, so that the placement repeats. At 8
# threads two runs of the same scan netlist differed from the first
# timing-driven iteration on, and one diverged (GPL-0305, run R6).
set place_thread_count 1

# Let a repeater that global placement left over a partition reach a row
# in the spine or a margin: 2,000 sites (108 um) across, 700 rows (189 um) up
set detail_max_displacement {2000 700}

# Ports that case analysis holds in the flow but that switch in test, whose
# nets are repaired with the ports free
set case_free_ports {test_mode}

# Quasi-static ports that reach registers all over the die, and their trees
set fanout_tree_ports {scan_en}
set fanout_tree_size 24
set fanout_tree_buffer BUFx6f_ASAP7_75t_R

# Clock tree and repair: the partition's budget views of each corner, and the
# hardened blocks whose Liberty insertion delay the top's tree is balanced to
set corner_macro_libs [dict create \
    slow [list build/$partition/${partition}_slow_budget.lib] \
    fast [list build/$partition/${partition}_fast_budget.lib]]
set clock_tree_blocks [list $partition]

# Registers farther than this from their leaf clock buffer get one of their
# own beside them, in um
set clock_stranded_distance 30.0
# Port registers farther than this from the port registers' mean are moved
# in the tree, in ps: the Doppler stage's valid register and the fail
# stages of u_channel2 stood 62 ps early on upper nets of the tree (run T24)
set port_leaf_limit 20.0

# Clock branches of the partitions: the longest wire between two of their
# buffers, and the most buffers that may delay the registers' tree
set branch_step 60.0
set root_delay_limit 30
# Clock the partitions this much after the top registers' mean, in ps. On
# the budget views the top's paths out of a partition bind: at the end of
# T43, clocked 15 ps after the mean, every failing path of the flow came out
# of a partition (mbist_ready -37.3 ps, scan_out -4.2 ps), while flat timing
# F17 left at least 42.7 ps of every budget into the partitions unused and
# found the copies 18 to 29 ps after the top's mean
set block_clock_offset 0.0

# Global routing: the spine's vertical wires need nearly every track of M3,
# M5 and M7, and its cells are sparse, so little is held back for pin access
# The router's gcells that straddle the partitions' pin edges hold few
# vertical tracks in its model, and every partition pin starts its net in
# one of them, so rip-up and reroute converges slowly there (runs T6, T7:
# minutes an iteration, no end after 45 minutes). Global routing stops
# after this many iterations and keeps its overflow for the detailed
# router, which sees the spine's real tracks (run T8).
set global_route_overflow_iterations 2
set global_route_adjustments {M2 0.30 M3 0.05 M4 0.10 M5 0.05 M6 0.10 M7 0.0}
# Signal layer capacitances for global routing's estimate and repair, in
# fF/um, fitted to the extraction of the routed T28: with the platform's
# figures the estimate read 14% less signal wire capacitance than the
# extraction, 27% less in the spine, and the stage read +2.7 ps where the
# fitted figures read -1.8 ps and repaired the MBIST controller's paths (T30,
# T31). Resistance agreed within 2% and stays the platform's.
set global_route_layer_capacitance {M2 0.133 M3 0.191 M4 0.184 M5 0.218 M6 0.191 M7 0.177}

# Finish: layout of the hardened partition, merged into the stream
set macro_gds [list build/$partition/final.gds]
