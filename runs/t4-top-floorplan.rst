T4: the top on a floorplan for a router that sees no track over a partition
===========================================================================

Run T3 left the top's global routing unconverged along the spine. This run placed the top again and built its clock tree at commit cb3e9cb, after finding why the router kept every vertical wire in the spine.

Why the spine carries everything
--------------------------------

The plan had the Doppler feedthrough on M7 over the partitions. A first placement with the feedthrough registers under their pins gave no global route guide on M7 over any partition, and the overflow map showed vertical and horizontal demand over the partitions at a capacity of 0. Three scratch global routes of the placed top settled it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Session
     - Tiles over a partition in the congestion report
   * - M3 and M5 shares at 0.99, so that only M7 carries vertical wires
     - capacity 0 in both directions (8,162 vertical and 7,605 horizontal entries), the spine 11
   * - as above, with every obstruction of the partition's abstract removed in the session
     - unchanged
   * - as above, with both supply nets' special wires removed
     - unchanged

The global router therefore gives a hardened block's whole footprint no capacity on any layer, M7 included, whatever its abstract says. With the feedthrough the spine needs about 740 vertical tracks against about 700 after the straps, which is the overflow of T3. The spine now keeps the partitions' wires, and the feedthrough goes around (finding R19).

Floorplan and placement
-----------------------

The east and west margins grow from 2.592 to 5.184 um (die 294.192 x 344.736 um, aspect 1.17), and each stage 2 register's input gets a repeater in the middle of the nearer of them, 128 a side in 19 rows. The register behind each port is placed beside its pin before global placement (533 along the north edge, 843 along the south edge), the reset synchronizer in the middle of the die, and the cells that global placement leaves outside the south margin, the stack gap and the north margin are moved straight into the nearest of them (1,868 cells). Without the port registers held, global placement had left the egress registers of ``cube2`` over a partition and the legalizer moved them to the south-east corner (-331 ps). Repair had strung ``scan_en`` along both margins through about 40 buffers (-3,051 ps against its 5 ns bound), so it now gets a buffer tree of 136 buffers in two levels. The reset bypass net (1,383 ps of slew) is repaired with ``test_mode`` free.

Three variants made global placement diverge (HPWL above 2,000,000 um after 900 to 1,600 iterations, against about 270,000) and were dropped: the repeaters held in place during placement, hard placement blockages beside the partitions, and a target overflow of 5%.

.. code-block:: text

   stage             detail_place
   worst slack       -83.0 ps, TNS -446.9 ps, 9 endpoints (stage 1 to stage 2 through the margins)
   worst hold slack  12.4 ps
   cells             9531, SLVT 9.4%
   check_floorplan   16 passed: gaps 11.664 and 6.048 um, aspect 1.172, chains 427 427 427 426
   check_placed      0 unmatched constraints, clean check_setup, supplies connected

Clock tree
----------

The partitions' clock pins leave the clock during tree synthesis, so the tree is built for the top's registers, and each partition pin then gets a branch of tree buffers up the spine (14 buffers). One root delay buffer and 12 trim buffers bring the partitions to the registers:

.. code-block:: text

   slow: block insertion delay 247.8 ps, top registers' mean latency 481.7 ps
     u_channel0/clk   pin plus insertion  376.2 ps before,  474.9 ps after
     u_channel2/clk   pin plus insertion  487.3 ps before,  491.0 ps after
   fast: block insertion delay 159.7 ps, top registers' mean latency 299.1 ps
     u_channel0/clk   pin plus insertion  232.1 ps before,  293.9 ps after
     u_channel2/clk   pin plus insertion  303.8 ps before,  306.7 ps after

.. code-block:: text

   stage             clock_tree
   setup WNS         -191.7 ps at SS, TNS -1845.5 ps, 26 endpoints
   hold WNS          27.5 ps at SS, -5.9 ps at FF, 2 endpoints
   cells             10797 (6396 buffers), 279 tree buffers, 47 hold buffers

T3 needed 1,015 hold buffers. The setup misses are the MBIST command bus from the controller in the south margin into the partitions (-191.7 ps to ``u_channel0``, -132.1 ps to the north pair) and ``cubeC_tready`` into the enable of the egress skid buffer's clock gate (-191.1 ps). The tree builder still inserts 25 delay buffers to balance the gated branches, and the registers spread from 440 to 540 ps.

Global routing
--------------

The flow's global routing of this tree was in its overflow iterations when this record was written (iteration 18 of 50 after an hour on a shared machine), so whether it converges is open. Scratch global routes with two overflow iterations are no guide here: they ended between 47,000 and 102,000 overflow on placements that differ little, because the first pass runs straight through the blocked partitions.

Not checked: timing after global routing, detailed routing, the top's GDS and its sign-off.

Run T5: the MBIST controller in the middle of the spine
-------------------------------------------------------

Flat timing (run F1) showed the worst path from ``u_mbist_controller.command_address[0]`` in the south margin into ``u_channel0``, with 150 ps wire stages on the way to four partitions. Run T5 places the controller, and the reset synchronizer, at the middle of the spine in the stack gap, where the command bus is about 80 um from every partition's pins, and repeats placement and the clock tree:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - After the clock tree
     - T4, controller in the south margin
     - T5, controller in the middle
   * - setup WNS at SS
     - -191.7 ps (MBIST command bus)
     - -131.9 ps (``range2_tvalid`` into an ingress clock gate)
   * - setup TNS, failing endpoints
     - -1,845.5 ps, 26
     - -1,220.3 ps, 19
   * - hold at FF
     - -5.9 ps, 2 endpoints
     - -29.3 ps, 53 endpoints (scan shift paths into the fail registers)

The command bus no longer appears among the worst paths. The worst now are the ``rangeC_tvalid`` inputs into the enables of the ingress clock gates, which the tree clocks ahead of the mean, and the feedthrough through the margins (-128.0 ps). Hold is repaired after global routing. Global routing of T5 has not run.
