N6: partition views with the derate, and make signoff R9
========================================================

Runs T36, T37 (with S25 and F12) and R9 (with B7, S26, T38, S27 and F13), on the machine of N5 (AMD EPYC, 15 cores, 47 GB). The partition's stages ran at 8 threads, the top's heavy stages at 12 and its global placement at one. T36 and T37 ran beside R9's partition build, so their run times and R9's partition times are longer than alone.

Cause of the flat-timing misses
-------------------------------

Flat timing F10 and F11 (N5) missed by -8.8 ps at SS on paths from the top's registers into a partition, which the top's sign-off read at least 6.7 ps better. The path from ``u_stream_ingress3.output_valid`` to ``u_channel3/in_tvalid`` was read in OpenSTA on T35 with the views: the view's setup figure for ``in_tvalid`` is 199.1 ps, where the path inside derated by 5% needs 226.0 ps and 197.4 ps without the derate.

A timing model of the routed partition was written twice in one session at SS, once with the constraints' derate and once after ``unset_timing_derate``: the two files were the same byte for byte. OpenROAD's ``write_timing_model`` leaves the derate out. The top derates the view's delay arcs itself, since its constraints set a cell derate on every cell, the views included: the clock-to-output arc of ``u_channel3/out_tvalid`` read 387.3 ps late and 351.1 ps early with the derate, 368.9 and 369.6 ps without it. Its check arcs carry no derate.

Fix (commits 274688b and 84cc305, ``flow/view_derate.tcl``): in each view's session, each data input's worst setup and hold path inside is timed with the derate and without it, from the clock's ideal edge, and the difference is added to that input's setup and hold constraint in the view. Timed from the mean-arrival register instead, from which the port budgets count, the derate of that register's clock latency came in too (+40.6 ps on ``in_tvalid`` in place of +28.8 ps). On the routed partition of B6:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Setup added, at most
     - Hold added, at most
   * - SS
     - 29.2 ps on data inputs (``in_tdata[17]``), 64.7 ps on ``scan_en``
     - 19.2 ps
   * - FF
     - 42.0 ps (``scan_en``)
     - 10.9 ps

The view's setup figure for ``in_tvalid`` at SS is now 228.0 ps (fall) against the 226.0 ps that flat timing derives. The step counts the values that it changed against two for each penalised check, and fails otherwise: with the fall value of ``in_tvalid``'s setup check taken out of a view, it stopped with "derate added to 389 constraint values, expected 390". The top's hand-off views get the same step: on T35 at FF, 2,266 values, at most 25.5 ps of setup and 21.2 ps of hold.

Top clock offset (T36, commit 623d7c7)
--------------------------------------

T36 is the top's back end on the new views (commit 274688b), in a copy of R8's build folder: global route read -10.6 ps on one endpoint, ``u_stream_egress1.ready`` to ``u_channel1/out_tready``, whose setup figure in the view is 263.8 ps with the derate. On the same global route, read in OpenSTA with the platform's layer capacitances, every path out of a partition had 51 ps or more (the worst into ``u_mbist_controller.request`` from ``u_channel3``), every hold path into a partition 100 ps or more at FF and every hold path out of one about 28 ps. The south pair's clock pins plus their insertion delay stood 6.4 ps ahead of the top registers' mean. T36 was stopped in detailed routing.

The top's clock branches are now balanced to 15 ps after the registers' mean (``block_clock_offset``), within one trim buffer (about 28 ps at SS). A global route of T36's placement at four threads with the offset read +4.8 ps and no failing endpoint. After the tree the south pair stands 17 ps after the mean at SS (467.1 against 450.1 ps) and the north pair 9.5 and 32.6 ps after it.

Top T37
-------

T37 is the top's back end of commit 84cc305 in a copy of R8's build folder, whose partition database is B6's, so its partition views are those that R9 writes. Its stages at 12 threads give what R9's top gives, so it was run to read the result an hour ahead of R9.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Stage
     - Time (s)
     - Setup at SS
     - Hold
     - Note
   * - Global placement
     - 170
     -
     -
     - one thread
   * - Clock tree
     - 146
     - -79.8 ps, 10 endpoints
     - +6.9 ps at FF
     - figure before the tree's own repair, on ``cube0_tready`` into the egress clock gates
   * - Global route
     - 163
     - -4.0 ps, 1 endpoint
     - +5.7 ps at FF
     - ``u_stream_egress1.ready`` to ``u_channel1/out_tready``
   * - Detailed route
     - 3,093
     - -49.1 ps, 21 endpoints
     - +3.2 ps at FF
     - ``range0_tdata[23]`` to ``u_stream_ingress0.output_beat[63]``; beside R9's partition build
   * - Route repair
     - 963
     - +13.8 ps
     - +8.3 ps at FF
     - one round, 4 hold buffers; one pin over its slew limit
   * - ECO (commit a71ca4c)
     - 1,059
     - +13.6 ps
     - +8.3 ps at FF
     - one round, no slew or capacitance violation left

Route repair left ``wire11786/A`` at 341.8 ps against the 320 ps limit, on a 37.8 fF net from ``wire11787`` in the die's west margin at (2.8, 245.4) um to the stacked gap at (96.1, 166.1) um. The ECO stage's ``repair_design`` found it and changed nothing, since the resizer cannot buffer on routed parasitics (RSZ-0075). The ECO stage now splits such a net itself (commit a71ca4c): the violating load gets a buffer at the corner of the L from driver to load that lies outside the hardened blocks, here at (3.688, 166.185) um. The first round then ended with no violation.

Flat timing F12 on B6 and T37 passes in every mode and corner: setup +15.4 ps at SS in ``func`` and ``mbist`` (+16.1 ps on the worst path into a partition, +33.0 ps out of one), hold +7.3 ps at FF, ``shift`` +283.9 ps at SS.

make signoff run R9
-------------------

R9 is ``make signoff`` in a new checkout with an empty build folder. Two earlier starts, at commits 274688b and 623d7c7, were stopped during the partition's build when the views' derate step and the clock offset changed, so R9 is the third start, at commit 84cc305. At 06:14, while the top was in detailed routing and before its ECO stage began, the checkout was fast-forwarded to commit a71ca4c, which changes only ``flow/eco.tcl``. The stages before the ECO read the same files at both commits, and the ECO stage read a71ca4c's. R9 took 4 h 9 min, from 04:13 to 08:22 UTC, and ended with 13 steps passed and one failed: the top's sign-off, which counts only on SIGNOFF PASS to the end of its last step.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Time (s)
     - Result
   * - Partition build (B7) and views
     - about 4,260
     - ``final.odb`` the same as B6's byte for byte (SHA-256 9282f4d1...); detailed routing 2,340 s beside T37, route repair one round (971 s: 4 hold buffers, setup +31.3 ps, hold +6.7 ps at FF); views with the derate, the same as T37's byte for byte (at most 64.7, 50.4 and 42.0 ps of setup and 19.2, 13.9 and 10.9 ps of hold added at SS, TT and FF)
   * - Partition sign-off (S26)
     - 695
     - SIGNOFF PASS with 28 checks, setup +33.7 ps, hold +7.3 ps, drc and lvs pass
   * - Top build (T38)
     - 5,531
     - global placement 186 s, clock tree 171 s, global route +0.4 ps (195 s), detailed route -40.9 ps on 17 endpoints and hold -5.5 ps at FF on one (3,175 s), route repair one round +1.4 ps, hold +7.1 ps at FF (954 s), ECO one round (696 s): one slew split at (3.688, 166.185) um, as in T37, and four more cells, setup +0.9 ps, no slew or capacitance violation
   * - Top sign-off (S27)
     - 1,364
     - SIGNOFF OPEN: 28 checks pass, setup +0.9 ps at SS and hold +7.1 ps at FF in every mode, port skew 31.6 ps, drc and lvs pass; ``ir`` open on its 'tool:' row at 2.36% on VSS
   * - Scan shift, partition and top
     - 21, 112
     - pass: the partition's 8 chains, and all 36 chains of the top with the routed partition linked four times
   * - Four-state checks
     - 3, 11, 46
     - pass on the RTL and on both routed netlists
   * - MBIST on the routed netlists
     - 488
     - pass: ``mbist`` 6,775 cycles with every fail bit clear, ``mbist_stall``, and the planted fault in ``u_channel2``'s sample buffer collar 5 on exactly fail bit 31
   * - Flat timing (F13)
     - 425
     - pass in every mode and corner: setup +2.3 ps at SS in ``func`` and ``mbist`` (into the partitions +2.3 ps, out of them +37.9 ps), hold +7.1 ps at FF, ``shift`` +290.2 ps
   * - Floorplan targets, partition and top
     - 837, 282
     - pass (partition routed at 50.1%, SLVT 21.0%)
   * - Own IR drop
     - 469
     - pass: partition 0.78% (VDD) and 0.71% (VSS); top 0.91% and 1.06% in ``func``, 0.91% and 0.83% in ``mbist`` (sessions A and B alike); both levels 1.77% at worst
   * - Hand-off views
     - 403
     - pass, 12 files for each level; the top's views with the derate step (at FF 2,266 values, at most 23.3 ps setup and 21.0 ps hold)

The sign-off's setup figure on T38 is the ECO stage's, +0.9 ps on ``u_stream_egress1.ready`` to ``u_channel1/out_tready``, where T37 read +13.6 ps on the same path. Both builds balance the partition pins the same way before routing. After routing T38's clock reaches ``u_channel1/clk`` at 202.2 ps (early, at SS) and the ready register at 478.9 ps (late), and the leg's three repeaters stand where they stood in T37. The ECO's ``repair_timing`` could not buffer the path (RSZ-0075) and found nothing to size on it.

Release bars
------------

``signoff run --release`` ran on R9's build at both levels, each into its own folder. S28, at the partition, ends in SIGNOFF PASS with 29 checks. S29, at the top, ends in SIGNOFF FAIL with 29 checks passed and ``ir`` failed: the figure is S27's (2.36% on VSS), and the release bars do not let its 'tool:' row keep it open.

