M3: make signoff at 92310cd on a new machine
============================================

``make signoff`` ran in a fresh clone of commit 92310cd with an empty ``build/`` folder (a link to a new folder under ``/var/cache``), on cores 0 to 7 with 8 threads for every stage, from 11:21 UTC. The machine of the earlier runs had been replaced, so nothing was reused.

Partition
---------

The partition was rebuilt from the RTL to its final layout and views in 1 h 43 min (synthesis 11:21, views written by 13:08).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - route_repair
     - round 1 (1,159 s): 7 hold buffers, 14 nets routed again with no violation, hold at FF -2.0 ps; round 2 (1,123 s): 1 hold buffer, hold at FF +5.8 ps; setup +30.0 ps at SS, +164.3 ps at FF, as in R1
   * - sign-off (1,282 s)
     - 27 passed, ir open on its pending row (1.36% on VDD, 1.39% on VSS against 1%, at ``u_marks.u_collar.g_ram.u_ram.u_macro``), setup +22.2 ps and hold +5.8 ps over all modes and corners: SIGNOFF OPEN, as in M1, M2 and S4. The recorded hold figure is 5.846 ps (S4: 5.783 ps), the only change in ``runs/signoff.csv``; drc judged 45 of the die's 224 windows

Top
---

The top's stages through global routing gave the figures of run T15, on the same flow: global placement -72.4 ps, detailed placement +3.6 ps, clock tree -25.6 ps (hold -3.3 ps at FF), global route -10.3 ps with hold -8.3 ps at FF. Detailed routing started at 13:39.
Detailed routing ended with no violation at 14:19 (-59.8 ps at SS, 49 endpoints, hold +0.5 ps at FF, as T15). Route repair: round 1 -49.5 ps, hold +4.6 ps at FF (125 design cells, 1 setup cell, 19 hold buffers); round 2 -59.4 ps, hold +6.4 ps at FF (33 design cells, 1 setup cell, 9 hold buffers). The top's build took 5,332 s, and its GDS was written at 14:58 (``runs/pictures/rochelle_im_m3_routed.png``, the routed top).

Top sign-off (2,945 s): 15 passed, among them routing, placement, grid, macros, bench, sdc, constrained, exceptions, corners and mutants. gatesim, equiv, rtl, structure, crossings, power, lvs, parasitics and clocks passed every item of their own and failed only on the clone's pending rows of S5, which said they would fail (those rows are removed; port skew and clock slew pass on the current clock tree). Open: slack -59.4 ps at SS in ``func`` and ``mbist`` on 4 endpoints, worst ``u_mbist_controller.phase[1]`` to ``done``, hold +5.6 ps at FF; electrical, 6 partition input pins over the 80 ps budget at SS (worst 94.5 ps); ir 5.35% and 4.98%; drc 8 M4.S.2 markers inside the partition's layout on 210 of 1,050 windows; levels, from the partition's ir. The verdict was SIGNOFF FAIL. The project's own checks started after it (both scan shift runs passed at the partition); the session ended before flat timing and IR drop finished, so they have no figures from M3.

A trial beside M3 (not committed) let ``stream_egress``'s skid clock gate load on every accepted beat, so that its enable no longer waits for ``cube_tready``; bench, coverage and mutants passed at the top, and after the clock tree the skid gate's path left the worst list, but the worst slack moved to ``doppler_in_valid`` into the Doppler stage 1 clock gate at -65.7 ps (T15: -25.6 ps). Clock gates whose enable comes from an input port are clocked ahead of the mean, and that is the open cause.
