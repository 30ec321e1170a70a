P1: first placement of the partition
====================================

The partition was synthesized at W = 16 and taken through floorplan, power grid, scan swap, global placement, scan stitching and detailed placement at commit 157a5e3.

Synthesis gave 41,340 cells (39,798 without buffers and ties), 4,541 flip-flops, 51 clock gates and 4,795 um² of cells, with 27.4% SLVT. A second synthesis at W = 12 gave 36,282 cells (34,845 without buffers and ties). The outline of 136.08 x 155.52 um was set from the W = 16 count for 50% utilization after routing, and W stays at 16 for the reasons in the plan.

.. code-block:: text

   stage             detail_place
   worst slack       75.1 ps
   total negative    0.0 ps
   failing endpoints 0
   worst hold slack  9.7 ps

The worst path runs inside the high interpolator, from the odd-beat flag of stage 4 through the slot selection into the stage 5 sample register. Placed utilization is 43.3% before the clock tree and hold buffers. The eight scan chains hold 567 or 568 flip-flops each (0.2% spread). The macro-path report gives +196 ps on paths into the macros and +529 ps out of them, against the 45 ps target, with an ideal clock.

The first run of the placed-design check on ``scan_stitch.odb`` failed:

.. code-block:: text

   FAIL supply pin place2293/VDD is not connected
   FAIL 2470 more supply pins are not connected
   supply pins: 2480 unconnected
   CHECK FAIL: 11 problems in build/rochelle_channel/scan_stitch.odb

Timing-driven global placement inserts buffers after the power grid connected the supplies, and nothing connected theirs. Global placement, scan stitching and detailed placement now end with ``global_connect``. The same check also failed, as it should, on a copy with two macros moved onto one another and on a copy of the constraints with a false path to a port that does not exist, and on ``global_place.odb`` it reported the 4,541 scan inputs that are unconstrained until the chains are stitched.

Not yet run: clock tree, routing, and every sign-off check that needs a routed design.
