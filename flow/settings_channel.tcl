# Channel partition settings

set design rochelle_channel

# Synthesis
set synth_parameters {W 16}
set synth_vts {LVT RVT SLVT}
set synth_period_ps 889
set synth_macro_libs [list \
    $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
    $platform_dir/lib/NLDM/fakeregfile_64x64.lib]
set slvt_limit_pct 35
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Floorplan
set die_width 128.304
set die_height 146.88
set core_margin {0.864 1.08}
set site asap7sc7p5t
set macro_libs $synth_macro_libs
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_128x64.lef \
    $platform_dir/lef/fakeregfile_64x64.lef]
set macro_grid {0.054 0.048}
set macro_halo {1.08 1.08}
set macro_channel 10.0
# Macro pin edges stand this far clear of the vertical supply straps
set macro_edge_strap_layer M5
set macro_edge_strap_clearance 0.3
set collar_pattern {^(.*\.u_collar\d*)\.}
set collar_reach 10.0

# Macros by role: master and a pattern whose first group is the index
set macro_roles {
    sample_buffer {fakeregfile_128x64 {u_sample_buffer\.\D*(\d+)}}
    history       {fakeregfile_128x64 {u_history\.\D*(\d+)}}
    marks         {fakeregfile_64x64  {u_marks\.()}}
}

# Macro bands from west to east: a pair shares one pin channel, a single
# macro faces east, and gaps are between macro backs
set north_band {
    pair sample_buffer 0 1
    gap 14.04
    pair sample_buffer 2 3
    gap 14.04
    pair sample_buffer 4 5
}
set south_band {
    pair sample_buffer 6 7
    gap 8.1
    single marks 0
    gap 10.0
    pair history 0 1
    gap 2.16
    pair history 2 3
}

# Pins on the east edge by interface, from south to north (fractions of the die height)
set pin_layers {M4 M6}
set pin_groups {
    in     {0.25 0.45} {in_tdata* in_tuser in_tlast in_tvalid in_tready}
    middle {0.45 0.55} {clk rst_n mbist_* test_mode scan_en scan_in* scan_out* status_error}
    out    {0.55 0.75} {out_tdata* out_tuser* out_tlast out_tvalid out_tready}
}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: rails, straps as {layer width spacing pitch offset}
set rail_width 0.018
set rail_pitch 0.54
set pdn_straps {
    M5 0.12 0.072 2.7 0.3
    M6 0.288 0.096 5.4 0.513
}
set pdn_pin_layer M6

# Scan: flops left out, flops that must not end a chain, chain count
set scan_exclude {}
set scan_no_chain_end {}
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_port_edge east

# Clock tree: gated leaves whose port registers come more than this before
# the port registers' mean get a delay buffer, in ps
set port_leaf_limit 15.0

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.55
set detail_max_displacement {500 100}
