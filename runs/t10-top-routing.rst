T10: the top routed across the partitions on M6
===============================================

Runs T6 to T9 left the top's global routing with 3,400 to 3,900 overflow, nearly all of it horizontal on M6 over the partitions within 20 um of the spine, and T9's detailed routing was at 13,249 violations after two optimization iterations of 20 minutes each. T10 gives the top the partitions' unused M6 tracks. It reads the routed partition of run R1 (S3's database) and restarts from T9's clock tree database, which is unchanged.

Cause and fix
-------------

Until T9 the top kept the whole of M6 closed over each partition, as one obstruction rectangle from the partition's abstract (``write_abstract_lef -bloat_occupied_layers``). The partition itself routes little on M6: 12,884 um of signal wire, against about 330,000 um of M6 track over its footprint, and a supply strap every 5.4 um. Within 20 um of its pin edge it has 105 um of M6 wire. The top's nets from the spine's cells to the stack gap's cells and to the partition pins therefore had only the spine's short M6 tracks for their horizontal runs.

The views stage of the partition now writes a second abstract without bloat (``write_abstract_lef -bloat_factor 0``), which holds every shape of the partition. ``flow/top_abstract.py`` takes that abstract's 781 M6 rectangles (signal wires and via landings) as the top's obstructions over each copy, in place of the single rectangle. The rectangles that touch a signal pin on M6 still stop 0.256 um short of it, which drops 41 of them and cuts the rest to 740 (2,956 over the four copies). The partition's supply straps on M6 are pins of the abstract and stay blockages. M1 to M5 stay closed as before.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global route of T9's clock tree database, SS
     - T9, one M6 rectangle a copy
     - partition M6 wiring, 2 iterations
     - partition M6 wiring, no limit
   * - overflow
     - 3,828
     - 110
     - 0 (14 iterations)
   * - M6 resource
     - 391,466
     - 791,195
     - 791,195
   * - wire
     - 395,344 um
     - 391,674 um
     - 409,969 um
   * - runtime
     - 55 s
     - 28 s
     - 4 min 38 s
   * - WNS before repair
     - -
     - -3.4 ps
     - -135.9 ps

With no iteration limit the router converged, but its detours cost 135.9 ps of setup on the estimated wires, so the stage keeps its limit of two rip-up iterations and leaves the last overflow to the detailed router. After the stage's repair and incremental route:

.. code-block:: text

   stage             global_route (after repair)
   setup WNS         2.3 ps at SS, 0 failing
   hold WNS          16.0 ps at SS, 4.2 ps at FF, 0 failing
   overflow          190 (M6 63, M3 57, M5 44, M7 25)

Detailed routing
----------------

T10's detailed routing fell from 5,783 violations after the first pass to 1,979 after the first optimization iteration and 631 after the tenth, then stalled (628 after the eleventh), at 7 to 12 minutes an iteration. Every marker of the tenth iteration's report lies in one patch of the spine, x = 140 to 154 um and y = 164 to 169 um, just south of the stack gap (shorts 238, end-of-line keep-out 222, metal spacing 65, cut spacing 50, on M3 252, M5 131, M4 100). The first global route already had its densest overflow there.

The nets in those markers are mostly the Doppler feedthrough's. Each stage 2 register's repeater stands in the gap beside the spine, but the cells between it and the stage 1 register (the inverter at the scan flip-flop's QN output and the placer's buffers) had been placed before the repeaters were inserted, beside the register that they then drove, at the south edge. Of the 256 repeaters, 86 were driven from the south half (wire7426 at y = 104 um driving ``feedthrough_repeater_5980`` at 173.6 um, after an inverter at 20.5 um). The wire thus ran from the north edge down to the south edge, back up the spine to the gap, and down again, and those wires met the repeaters from the south. ``flow/place_feedthrough_repeaters.tcl`` now moves the chain of single-input, single-load cells before each repeater to the stage 1 register that starts it (945 cells), ahead of detailed placement.

T11: the feedthrough's chains at their registers
------------------------------------------------

T11 runs the top again from global placement with that change, in a scratch checkout at T10's commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS unless noted
     - T10
     - T11
   * - WNS after detailed placement
     - +1.4 ps
     - +9.2 ps
   * - WNS after the tree
     - +4.1 ps
     - +8.2 ps
   * - global route demand, overflow (two rip-up iterations)
     - 651,252, 110
     - 545,608, 3
   * - after the stage's repair: setup, hold at FF
     - +2.3 ps, +4.2 ps
     - -23.1 ps (1 endpoint), -12.4 ps (9 endpoints)
   * - detailed routing, violations after the first pass
     - 5,783
     - 4,734
   * - detailed routing, end
     - 628 after the 11th iteration, stopped
     - 0 after 8 iterations, 4,090 s

T11's one setup miss after global routing is ``u_stream_egress0.skid_valid`` to ``u_stream_egress0.output_data[4]``, whose last buffer drives 30.5 fF over a long wire (288.9 ps of slew at the register). The route repair stage now repairs setup with no margin ahead of hold, which changes nothing on a level that meets setup.

T11's detailed routing went from 4,734 violations to 1,080, 1,142, 162 and 11 in its first four optimization iterations, and to 0 in the router's third pass over its stubborn tiles, in 68 minutes. T10 never left its optimization iterations. A scratch run of global and detailed routing on T11's clock tree database with the stock layer shares (M2 0.50, M3 0.30, M4 0.25, M5 0.20, M6 0.20, M7 0.10) left 24 overflow and 2,602 violations after its first pass; it was stopped when T11 finished, so the top keeps its own shares.

After detailed routing, on extracted parasitics:

.. code-block:: text

   stage             detail_route
   setup WNS         -57.1 ps at SS
   setup TNS         -338.2 ps
   setup failing     23 endpoints
   hold WNS          18.0 ps at SS, -43.3 ps at FF
   hold failing      11 endpoints
   router violations 0

Every setup miss runs from ``u_stream_egress0.skid_valid`` or ``u_stream_egress1.skid_valid`` to their output registers. The egress registers of the cube ports stand in the north band, beside the feedthrough's stage 1 registers, which now also hold the 945 cells of the feedthrough's chains. Route repair's setup pass resized 17 cells (15 of them to a faster threshold voltage) and reached +2.9 ps on the routed estimate, and its hold pass inserted 265 buffers.

Route repair's first round then routed the 557 changed nets again with no violation left (948, 128, 106, 3 and 0 after its passes) and ended at -7.1 ps of setup at SS on 10 endpoints (TNS -38.8 ps) and +0.5 ps of hold at FF, in 2,556 s. Its hold was below the stage's 6 ps margin, so a second round started (5 cells resized for setup, 20 hold buffers, 50 nets to route again, 413 violations after the first pass). It was stopped after 28 minutes for lack of time, and the sign-off below ran on the first round's database: the finish stage (filler, 379,575 cells; GDS with the partition's layout merged, 72 s) ran on it in a checkout of ab47378, whose flow files are those of T11.

.. image:: pictures/rochelle_im_t11_routed.png
   :width: 350
   :alt: Routed top of run T11

The routed top of run T11 without its supply grid, as ``flow/image.tcl`` drew it (reduced to 700 pixels): the top's M6 obstructions over each copy, the feedthrough's M7 wires over the partitions either side of the spine, and the top's cells in the spine, the stack gap and the north and south margins.

Weaknesses
----------

Two weaknesses of this scheme are known from reasoning and are not yet covered by a check of the project's own. The top's wires over a partition couple to the partition's wires below them, which neither the partition's sign-off nor flat timing sees, since each level is extracted alone. Within 0.256 um of each partition pin on M6 the top sees no obstruction, though the partition's own wire to the pin lies there. The merged GDS is where both would show, and S5's drc and lvs found markers and a short at the east copies' pin edge and over the partitions (``runs/s5-top-signoff.rst``).
