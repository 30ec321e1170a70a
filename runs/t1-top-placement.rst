T1 and T2: first placement of the top
=====================================

The top was synthesized with the partition as a black box from the early abstract of run P2 (a LEF and an SS Liberty model written in a session with only that corner loaded) and placed at commit 23e568d. The die is 289.008 x 344.736 um with the four copies at (2.592, 13.824) R0, (150.336, 13.824) MY, (2.592, 175.392) R0 and (150.336, 175.392) MY, an 11.664 um spine and 6.048 um between stacked copies.

The top's own logic synthesized to 4,902 cells (4,245 without buffers and ties), 1,653 flip-flops and 19 clock gates, with 5.2% SLVT. Its four scan chains hold 412 or 413 flip-flops. The worst path of T1 ran from the reset synchronizer at the south edge through the reset gating of the port valid signals (finding R13) to ``cube3_tvalid`` at the north edge:

.. code-block:: text

   stage             detail_place
   worst slack       2.5 ps
   total negative    0.0 ps
   worst hold slack  21.7 ps

Flat timing of both placed levels, with estimated parasitics and an ideal clock, then showed the fail bits of channel 3 missing their 200 ps output budget by up to 154 ps at SS. The path leaves a collar's fail flag, crosses the partition and runs about 300 um along the die to the MBIST pins at the east end of the south edge:

.. code-block:: text

   func  SS setup WNS -154.1 ps, TNS -1838 ps (25 endpoints)
   worst: u_channel3/u_sample_buffer.u_collar0.fail_flag -> mbist_fail[39]

The top now registers ``mbist_fail`` and ``status_error`` beside their pins. Run T2 placed the top again with that change:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells (no taps)
   * - T1
     - +2.5
     - 0
     - +21.7
     - 6,742
   * - T2
     - +10.2
     - 0
     - +20.9
     - 7,230

Flat timing has not been repeated on T2 yet, and neither level is routed.
