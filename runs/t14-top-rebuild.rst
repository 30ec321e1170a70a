T13 to T15 and S6: the top rebuilt on the separated grid
=========================================================

Runs T13, T14 and T15 rebuilt the top from global placement with the fixes that S5 called for, and S6 signed off T14 after the first round of its route repair. All ran with 8 threads a run. The machine that held their build folders was replaced before their record was written, so the figures here are those read off the logs and reports while the runs were going; the reports themselves, and S6's drc and levels results and its last line, were not read before the machine went and are not given.

What changed (commits e3953a2 to 92310cd)
------------------------------------------

* e3953a2, top grid: the top's core M6 straps crossed every partition copy and met the partition's own M6 wires and pins. That was the cause of S5's LVS short group (VDD and VSS to ``channel1_in_tdata[3]`` and ``channel3_in_tdata[28]``), its 36 M6.S.1 and its 25 M6.AUX.3 markers. ``flow/pdn_top.tcl`` now lays temporary M6 obstructions over each copy and its halo while the grid is built (``pdn_partition_keepout_layers`` in ``flow/settings_top.tcl``). On T14's grid: no M6 supply shape over a copy, 1,450 M6-M7 vias on each supply still join the partitions' pins, and the grid is connected.
* fc5153e, feedthrough repeaters: in the gap rows, eight columns a side, each at the mean x of its 16 registers and at least 4 um clear of the spine. Global routing of T14 put 39,459 um of the feedthrough's guides on M7 and 1,218 um on M3 (T13: 27,232 and 5,010), and S6 no longer finds the Doppler stage 2 slew misses of S5.
* e08cc4f, partition views: ``max_transition 80`` (ps) on every data input of each partition view (``input_slew_budget`` in ``flow/views.tcl``). The regenerated views differ from the earlier ones in those lines only.
* 90e2ac9, route repair: ``repair_design`` with no slew or capacitance margin on the extracted parasitics ahead of setup and hold repair; the stop rule counts the cells that it adds.
* 92310cd, clock tree: registers more than 30 um (``clock_stranded_distance``) from their leaf buffer are grouped (20 um, at most 16) and hung with one buffer on the nearest free-running leaf net that drives a register or clock gate within 60 um, or else on a two-buffer branch from the grandparent net; unloaded clock buffers are removed; after the SDC is read again, delay buffers are added until each group arrives within 12 ps of the mean. A trial on T14's placement: 94 registers in 18 groups, 34 delay buffers, arrivals 463 to 556 ps at SS (mean 521 ps), the fail registers at 515 to 518 ps, clock slew at most 38 ps (placement parasitics).

A trial of ``set_max_transition 120`` in the flow's SDC added about 5,300 buffers and 163 overflow at global routing and was taken back.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Flow
     - Result
   * - T13
     - e850d36 with the fanout tree's net names
     - global route -18.9 ps at SS, overflow 6; detailed routing 3,913 violations, 1,214 after its first iteration; stopped in the second, superseded by T14
   * - T14
     - e3953a2 to 90e2ac9, the clock tree's stranded groups on a grandparent branch only (without the leaf nets and delay buffers of 92310cd)
     - after global placement -72.4 ps, detailed placement +3.6 ps, clock tree -6.5 ps (hold +0.9 ps at FF), global route -0.6 ps with no overflow (hold +5.1 ps at FF); detailed routing 3,839, 900, 615, 46, 3, 2, 2 and 0 violations in 3,869 s, then -68.6 ps at SS on 24 endpoints and hold -8.2 ps at FF; route repair round 1 (2,475 s): 121 cells from design repair, no setup cell, 61 hold buffers, 422 nets routed again with no violation, -20.3 ps at SS on 7 endpoints (worst ``cube1_tready`` to ``u_stream_egress1.u_skid_gate.u_icg/ENA``, a clock gate clocked about 190 ps ahead of the mean) and hold -2.9 ps at FF; round 2 stopped for time; GDS written from round 1
   * - T15
     - 92310cd, on T14's placement
     - clock tree -25.6 ps, hold -3.3 ps at FF; global route -10.3 ps, no overflow, hold -8.3 ps at FF; detailed routing to 0 violations in 4,960 s, then -59.8 ps at SS on 49 endpoints, hold +0.5 ps at FF; route repair round 1 (2,161 s): 125 design cells, 1 setup cell, 19 hold buffers, 448 nets routed again with no violation, -49.5 ps at SS on 12 endpoints (worst ``u_mbist_controller.phase[1]`` to its ``done`` register, an SDFHx1 whose QN drives a long cone at 245 ps of slew), hold +4.6 ps at FF; round 2 stopped for time; not signed off

S6: sign-off of T14
-------------------

``signoff run signoff/rochelle_im.toml --record -j 8`` at 92310cd on T14's route-repair round 1 database, GDS (the partition's layout merged) and netlists, beside the partition's sign-off S4. T14's partition views carry the 80 ps input budget of e08cc4f.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure
   * - lock, size, design, placement, corners, grid, macros, routing, exceptions, constrained, bench, sdc, coverage, mutants
     - pass
     - as in S5
   * - structure, equiv, parasitics, crossings, gatesim, power, rtl, lvs
     - pass
     - the routed netlist reads since the fanout tree names its nets apart; LVS finds no short since the grid keeps M6 off the partitions
   * - slack
     - fail
     - setup -36.1 ps at SS in ``func`` and ``mbist``, 20 endpoints, -183 ps in all, worst ``cube1_tready`` to ``u_stream_egress1.u_skid_gate.u_icg/ENA``; hold -2.9 ps at FF on 2 endpoints in every mode, ``u_stream_egress1.ready`` (QN) to ``u_stream_egress2.skid_beat[20]`` (SI), a scan path
   * - electrical
     - fail
     - 39 partition input pins at SS over the new 80 ps budget of the partition's view, worst ``u_channel1/in_tdata[56]`` at 181 ps; at FF, ``clkbuf_stranded_18/A`` at 370 ps against 320 ps, on T14's grandparent branch, which 92310cd replaces. The Doppler stage 2 misses of S5 are gone
   * - clocks
     - fail
     - clock slew passes; port skew 122.6 ps at SS on 72 port registers, the fail registers late (T14's tree; 92310cd hangs them on nearby leaf nets)
   * - ir
     - fail
     - 5.35% on VDD and 4.98% on VSS against 2%, at the centre of ``u_channel0``. The command counts each partition copy at 114.3 mW from the partition's own run, in which the locked macro power is added to the macros' Liberty power (see the partition's ir row)
   * - drc, levels
     - not read
     - still running when the figures above were read; the machine went before the end of the run, so their results and the verdict are not known

Weaknesses that this run and the probes around it found:

* M4.S.2 at the top (S5: 8 markers near 239, 152 um) lies inside the partition's own layout: a partition M4-M5 VDD via at local x 49.921 um, beside the macro ``u_sample_buffer.u_collar2``, stands 38 nm from a router wire, in 12 places a copy. The partition's drc in S4 judged 45 of its 224 windows and missed them. The fix moves the partition's strap or macro and needs a partition rebuild; it is open.
* The skid buffers' clock gates at the top are clocked about 190 ps ahead of the mean, so the input budget of ``cube*_tready`` into their enable is short by that much.
* T15's worst path starts at a minimum-size scan flip-flop of the MBIST controller that drives a long cone.

Own checks on T14
-----------------

``flow/ir_drop.tcl`` on T14's global-route database, with the requirements' macro power: top 2.35% (VDD) and 2.21% (VSS) in ``func`` against 2% (T11: 2.22% and 2.10%), both levels 4.03% and 3.92% against 3%. The new grid takes the M6 straps off the partitions, and the top's drop rose by 0.13 points. Flat timing of T14 (F3) and the own IR run on T14's routed database were running when the machine went; they have no figures.
