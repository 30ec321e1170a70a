M1: make signoff from a clean checkout
======================================

``make signoff`` ran in a clean clone of commit c6e3631, with an empty ``build/`` folder and 8 threads for every stage, from 18:07 to 20:26 UTC. It rebuilt the partition from the RTL to its final layout and views, and then began the top. The version of ``flow/signoff.sh`` at that commit built the top before signing off either level, and its top flow at that commit ran global routing until the overflow was gone, which runs T6 and T7 on the same router showed does not end in useful time (runs T6 to T8 changed that flow after this commit). The run was therefore stopped when the top's build began, before the top's synthesis had finished; the top was not built by M1. Since then, ``make signoff`` signs the partition off before it builds the top, and a failed top build no longer stops the partition's sign-off.

The partition's sign-off then ran by hand in the same clone, with the command that ``make signoff`` runs for it (``signoff run signoff/rochelle_channel.toml --record -j 8``).

Partition build
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time (s)
     - Result
   * - synth
     - 80
     -
   * - global_place
     - 329
     -
   * - clock_tree
     - 185
     -
   * - global_route
     - 540
     -
   * - detail_route
     - 3,994
     - 0 router violations
   * - route_repair
     - 1,326 and 1,344
     - round 1: 7 hold buffers, hold at FF -2.0 ps; round 2: 1 hold buffer, +5.8 ps; round 3: none needed
   * - finish, views
     - 54, 85
     - views one corner a session: worst hold slow 19.4 ps, typical 13.7 ps, fast 6.4 ps

Route repair ended at setup +30.0 ps at SS, hold +16.4 ps at SS and +5.8 ps at FF, 41,996 cells, utilization 44.5%: the same figures as run R1 of the earlier session. The routed netlist and the abstract are byte for byte those of R1; the timing views differ from R1's in the fourth digit of a few arcs (1,331.49 against 1,331.57 ps in the slow view's first difference).

Partition sign-off
------------------

``SIGNOFF OPEN rochelle_channel (not signed off): 27 passed; open: ir``, in 22 minutes. Passed: lock, size, structure, design, equiv, grid, crossings, electrical, parasitics, corners, slack, lvs, placement, coverage, routing, macros, bench, exceptions, constrained, clocks, sdc, power, gatesim (24 of 24), rtl, drc, mutants, goals. Not applicable: frozen, rebuilt, antenna, levels, faults, record. Figures recorded in ``runs/signoff.csv``: setup +22.2 ps, hold +5.8 ps over all modes and corners, 39,362 cells from synthesis, 5,442.1 um² of cells, 236,440 um of wire, 114.3 mW.

ir stays open as in S3, on the pending row whose reason the run printed:

.. code-block:: text

   fail drop/VDD: 1.3641 % (at most 1), 9.55 mV at u_marks.u_collar.g_ram.u_ram.u_macro (39.874, 15.024)
   fail drop/VSS: 1.3926 % (at most 1), 9.75 mV at u_marks.u_collar.g_ram.u_ram.u_macro (39.874, 15.024)
