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
