T3: the top's clock tree and a global routing that does not converge
====================================================================

The top was placed again on the routed partition's views (B1), given its clock tree and sent to global routing at commit 4f06bee.

The tree builder balanced the top to the partition's latest insertion delay (313 ps at SS) with 50 delay buffers in the spine, so the top's registers sit at about 530 ps at SS. ``flow/clock_balance.tcl`` then buffers each partition clock pin toward the midpoint of the Liberty view's minimum and maximum insertion delay (247.8 ps at SS, 159.7 ps at FF), within one buffer step of 24 ps. Across the partition boundary the worst setup slack is +74.5 ps and the worst hold slack +12.7 ps at FF.

.. code-block:: text

   stage        clock_tree
   worst slack  -63.3 ps (6 endpoints), TNS -89.7 ps
   hold         +20.2 ps at SS, +11.0 ps at FF
   worst path   doppler_in_valid -> enable of the stage 1 clock gate

The tree builder clocks every clock gate early (331 ps against a mean of 572 ps), while the 490 ps input budget counts from the mean arrival, so the enable paths into the gates of the Doppler stage and of the ingress registers miss.

Global routing did not converge. A diagnostic run ended at about 18,565 overflow, 13,407 of it on M3 and 2,902 on M5, about 3,500 in the spine and 10,300 in blocked tiles beside it. 681 nets cross the middle of the die, against about 595 in the plan, and the spine also holds most of the top's cells and the partitions' pin connections. With the 202 feedthrough nets left out the overflow was still 10,863, so the feedthrough alone is not the cause. The router moves too few wires onto M7 over the partitions.

The 12 um limit on channels rules out a wider spine. The next run is to place the feedthrough flip-flops under their pins so that those wires run straight on M7 over the partitions, keep cells out of the middle of the spine with a soft blockage so that it carries wires only, and move the clock's delay chain from the spine to the south margin. None of this was tried yet.

The project's own IR script ran on this database with the requirements' macro power and 0.2 toggles a cycle: 2.05% on VDD in ``func`` against the top's 2%, 1.58% in ``mbist``.
