T6 to T8: M7 over the partitions, the feedthrough over them, cells in the spine
=============================================================================

Runs T3 to T5 left the top's global routing unconverged. These runs found why the router gave M7 no track over a partition, gave it those tracks back, and placed the top again for them. They all read the routed partition of run R1 (its abstract and timing views, S3's database) at SS with the top's own layer shares.

Why M7 had no track over a partition
------------------------------------

A scratch session routed one net from a buffer at the south edge to one at the north edge, straight across the west pair of partitions, with every other net made special so that the router saw no congestion:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition abstract in the session
     - M7 resource
     - The net's route
   * - as written by the flow (obstructions on M1 to M6)
     - 422,572
     - around the partitions on M2 and M3, 480 um
   * - without the obstructions on M6
     - 2,455,672
     - straight over both partitions on M7, 334 um
   * - without them, and M6 obstructions of the top's own block over each copy
     - 2,455,672 (M6 391,466, as with the abstract's own)
     - straight over both partitions on M7, 334 um

The global router closes the layer just above a block's highest obstruction over the whole block. Run T4's scratch test, which seemed to show the footprint closed on every layer with the obstructions removed, had not removed them: ``odb::dbBox_destroy`` on a master's obstruction leaves it in place (the session printed 12 obstructions left after the loop). The top now reads the abstract less its M6 obstructions (``flow/top_abstract.py``, a generated file under ``build/``), and global routing puts the removed rectangles back as obstructions of the top's block over each copy, short of the signal pins on M6 (``flow/partition_obstructions.tcl``). The sign-off still names the routed abstract as the flow writes it.

T6: the feedthrough on M7
-------------------------

Each stage 2 register's repeater stands in the rows of the stack gap beside the spine (``feedthrough_repeater_region gap``, 128 a side in 13 rows), ordered by its register's x, so that the wire from stage 1 at the north end runs down on M7 over the partitions, about 340 um, instead of along the north margin and down a die edge, about 630 um.

T7: cells in the spine
----------------------

T4 had kept the spine free of cells, moving every cell that global placement put there into the stack gap or a margin, so that the spine carried only wires. With M7 open, T7 lets the spine's cells stay (``cell_columns``), and drops the spine's soft placement blockages.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placed top, SS
     - T5
     - T6
     - T7
   * - WNS after detailed placement (ideal clock)
     - -90.5 ps
     - +2.1 ps
     - +2.9 ps
   * - WNS after the tree
     - -131.9 ps, 19 endpoints
     - -58.9 ps, 8 endpoints
     - +5.1 ps, 0 endpoints
   * - hold at FF after the tree, before the repairs after global routing
     - -29.3 ps
     - -39.3 ps
     - -37.6 ps
   * - cells in the spine / in the stack gap near the spine
     - -
     - 653 / 1,810
     - 2,027 / 689
   * - first-pass global route: overflow, wire
     - -
     - 14,470, 426,148 um
     - 7,954, 383,957 um

In T7's first pass, 2,258 of the vertical overflow lies in the gcell column x = 152.76 to 153.33 um and 627 in x = 140.79 to 141.36 um: the columns that straddle the partitions' pin edges (141.264 and 152.928 um), where the router's model holds only the few tracks of the spine's sliver and M7, and where every partition pin starts its net. The rest is horizontal, over the partitions within 20 um of the spine, where nets from those columns turn. Rip-up and reroute took from one to five minutes an iteration there (T6 was at iteration 24 of 50 after 50 minutes, T7 at 22 after 45), and neither ended. Neither shifting the router's grid origin (``-grid_origin``) nor a gcell grid written into the block changed the grid. CUGR (``-use_cugr``) ended at 18,513 overflow with 662,303 um of wire.

T8 therefore stops global routing after two rip-up iterations and keeps the overflow (``global_route_overflow_iterations``) for the detailed router, which sees the spine's real tracks beside the pins. A run with ten iterations was in its third round of them (the router starts a round again with the non-default rules dropped) after 35 minutes and was stopped; with two, global routing took 55 s and left 3,378 overflow, 3,152 of it horizontal on M6 over the partitions within 20 um of the spine, on 1,232 nets from cells in the spine to cells in the stack gap.

T8: detailed routing
--------------------

The first detailed route of T8 stopped after 25 minutes, 60% into its first pass, on DRT-0255 (the maze router found no path) for five nets at the east pins of ``u_channel2`` (``channel2_in_tdata[32]``, ``channel2_in_tlast``, ``channel_fail[28]``, ``channel_error[2]`` and one more), all M6 pins. The top's M6 obstruction then ended exactly at the pins' inner edge, and the detailed router keeps a foreign obstruction at a spacing from any via or wire on a pin, so a pin that could not be reached along M6 from the spine had no access at all. The obstruction now stops 0.256 um (four M6 pitches) short of the pins (``flow/top_abstract.py``), and the stage ran again from global routing, with the same global routes (3,378 overflow). The detailed route stopped again after 25 minutes on DRT-0255 at the same pins of ``u_channel2``. The global route of ``channel2_in_tlast`` runs on M6 from the pin straight east into the spine, and the top's supply straps lie 0.18 um and more from the pin, so neither the obstruction nor the straps block it. The cause is the pins' place on the track grid: the north pair stood at y = 175.392 um, which is 2,740.5 M6 pitches (0.064 um), so every M6 pin of ``u_channel2`` and ``u_channel3`` lies half a pitch off the top's M6 tracks, while the south pair at 13.824 um (216 pitches) has its pins on them. Only north-pair pins failed, in both runs.

T9: the north pair on the M6 grid
---------------------------------

The north pair now stands at y = 176.256 um, a multiple of 1.728 um and so on both the 0.432 um grid of the origins and the 0.064 um M6 grid. The stacked copies stand 6.912 um apart (limit 12 um), the north margin is 12.96 um, the stack gap's band of rows runs from 170.424 to 175.176 um and the north band from 332.856 um. The top ran again from its floorplan.

.. code-block:: text

   stage             detail_place   clock_tree                     global_route (after repair)
   setup WNS, SS     +1.4 ps        +4.1 ps, 0 failing             -3.0 ps, 1 failing
   hold WNS, FF      -              -33.4 ps, 10 failing           -2.0 ps, 1 failing
   overflow          -              -                              3,828, 3,942 after repair

T9's detailed routing ran past the point where T8 had stopped, with no DRT-0255: the first pass ended at 23,239 violations and the first optimization iteration at 16,900, about 20 minutes an iteration (the partition's went from 6,660 to 602 in its first). The second optimization iteration ended at 13,249; the third was running when this record was written, and the session's end stops it. The violations follow the global routing's overflow beside the spine.

A scratch variant of T9 without the stack gap's band of rows (cells that global placement left over a partition near the middle moved to the north or south margin instead, 766 cells) was far worse: -447.9 ps on 193 endpoints after the tree, and 17,874 overflow with 852,019 of demand after two rip-up iterations. The stack gap's rows stay. Ideas for the next run: fewer of the gap's cells far from the spine, more rip-up iterations of global routing in a long run, and room for the partitions' pins along more of their edge (a partition rebuild).

.. image:: pictures/rochelle_im_t9_clock_tree.png
   :width: 350
   :alt: Top of run T9 after the clock tree

The top of run T9 after the clock tree, as ``flow/image.tcl`` drew it (reduced to 700 pixels with ImageMagick's ``convert``): the top's cells in the spine, along the stack gap and in the north and south margins beside their pins; no cell stands in the east and west margins any more.
