M2: make signoff at 2c62938
===========================

``make signoff`` ran in a fresh checkout of commit 2c62938 that kept run M1's ``build/`` folder, with 8 threads for every stage, from 23:31 to 01:56 UTC. Each stage runs again when the content of its inputs changes, so the partition's stages whose scripts had changed since M1 ran again and the rest stood.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time (s)
     - Result
   * - global_place
     - 251
     - output the same as M1's, so scan stitching, detailed placement and the clock tree did not run again
   * - global_route
     - 369
     - output the same as M1's, so detailed routing did not run again
   * - route_repair
     - 1,239 and 1,166
     - round 1: 7 hold buffers, hold at FF -2.0 ps; round 2: 1 hold buffer, +5.8 ps; round 3: none needed
   * - views
     - 76, 93, 80
     - worst hold slow 19.4 ps, typical 13.7 ps, fast 6.4 ps

The routed netlist and the abstract are byte for byte those of M1 and R1. The partition's sign-off (1,075 s) gave 27 passed, ir open on its pending row (1.36% on VDD, 1.39% on VSS against 1%), setup +22.2 ps and hold +5.8 ps over all modes and corners, the figures of M1. The step runner of ``flow/signoff.sh`` counted that SIGNOFF OPEN as a passed step, since the command ends with status 0 on an open item. It now counts a level as passed only on SIGNOFF PASS.

The shapes abstract that the views stage wrote (``rochelle_channel_routed_shapes.lef``) was written after extraction, which drops the router's patches, and so differs from the layout at patched wire ends by a few nanometres. The views stage now writes it before extraction.

Top
---

The top was built from synthesis through global routing with the figures of run T10 (the same global route report: +2.3 ps setup, +4.2 ps hold at FF, 190 overflow). Its detailed routing repeated T10's, which was then at 631 violations and stalling, and was stopped after 51 minutes so that run T11, with the feedthrough's chains moved to their registers, had the cores. M2 therefore did not route the top, write its GDS or sign it off, and did not run the project's own checks.
