B1 and S1: first routed partition and its sign-off
==================================================

Run B1 took the partition from the placement of 08:16 (the RTL of commit 157a5e3, unchanged since for the partition) through the clock tree, global routing, detailed routing, filler and GDS, and wrote its views for the top. Run S1 is the full ``signoff run`` of that database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Setup WNS / TNS at SS
     - Hold at SS / FF
     - Overflow or DRC
   * - Clock tree
     - 189 s
     - +17.3 / 0 ps
     - +12.3 / +8.1 ps
     - -
   * - Global routing
     - 592 s
     - +10.3 / 0 ps
     - +13.0 / +7.7 ps
     - 0 overflow, M3 at 32%
   * - Detailed routing
     - 69 min
     - +30.1 / 0 ps
     - +16.3 / -12.8 ps
     - 6,660, 602, 240, 2, 0

The clock tree has 668 BUFx12 buffers and the repair added 1,569 hold buffers. The macros' clock pins are taken off the clock before the tree is built, and each macro then gets its own clock buffer on the register tree. The global-route adjustments (0.5 on M2, 0.3 on M3, 0.25 on M4, 0.2 above) came from the congestion report of the first try. Routing uses M2 to M6 only, 237 mm of wire.

S1 passed 25 checks, among them equiv, rtl, routing (no violation, open or short), drc (no judged marker, 13,123 markers in rules that stock blocks also break), lvs, clocks (mean arrival 262 ps at SS, skew 63 ps, port skew 37.5 ps against 44.45 ps, clock slew 42.6 ps against 60 ps at TT), electrical, sdc, constrained, exceptions, crossings, power, grid and macros. Setup at SS is +22.2 ps. It failed these:

.. code-block:: text

   slack    hold -12.8 ps at FF in func, mbist and shift, 5 of 11,376 endpoints
   ir       1.36% on VDD, 1.39% on VSS against 1%
   gatesim  0 of 24 runs
   record   runs/signoff.csv has no row for rochelle_channel

The hold misses are macro write-data inputs launched by ``u_ingest.data_register``. At FF the macros' clock arrives at 219.5 ps against 134.6 ps at the launching register, because each macro's clock buffer hangs on a level-2 tree net whose driver is far from the macro edge, and that buffer alone takes 85.5 ps. A hold repair on the routed parasitics with incremental routing (``flow/route_repair.tcl``) is the fix for this database. For the next clock tree, each macro's buffer is to be driven from the nearest leaf net.

The drop is at the marks macro. Of the 114.3 mW of the workload, 100.3 mW is macro power: the kit's fakeregfile Liberty gives each macro 6.18 mW, mostly clock-pin energy on ``rclk`` and ``wclk`` at 1.125 GHz, and the locked ``power.macro_mw`` adds 1.6 or 0.8 mW on top. The requirements take 1.6 mW for each active 128x64 macro and 0.8 mW for each 64x64 in all, so this check, as configured by the locked limits, counts about five times the power that the requirements assign to the macros. It stays open, and the project's own IR script, which sets each macro to the requirements' figure, stands beside it.

Every gate-level run stopped at time 0 in the macro model: from a random start, the collars' enable registers read and wrote one address before reset had acted. The model's check now arms in the first cycle with both ports idle, which reset guarantees.

Run S2 repeated the full sign-off of the same database at commit 7e946ee, after the model and bench fixes, with ``--record``. It passed 26 checks, gatesim among them (24 of 24 items), left ir and slack open with the same figures as S1, and wrote the main figures to ``runs/signoff.csv`` (setup +22.2 ps, hold -12.8 ps, 39,362 synthesized cells, 5,441.6 um² of placed cells, 114.3 mW of workload power).
