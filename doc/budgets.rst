Port budgets
============

Every port delay of both levels counts from the mean clock arrival at the registers of its own level, which the constraints find with ``at_mean_arrival``. The constraints of both levels read ``SIGNOFF_MODE`` and give the budgets below in the modes ``func``, ``mbist`` and ``shift``. The flow reads them with ``SIGNOFF_MODE`` set to ``flow``, which takes the budgets of ``func`` but leaves ``scan_en`` free, so that hold repair also sees the shift paths. Every budget is in ps at SS, 0.63 V, 100 C, and every minimum delay is 0.

Top level
---------

The stream and Doppler budgets are the specification's. The others are set by the project for the reasons given. In ``shift`` the neighbours' registers keep their clock-to-output and wiring at 10 ns, so the stream, Doppler and MBIST budgets of ``func`` stand there too.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Port
     - ``func``, ``mbist``
     - ``shift``
     - Reason
   * - ``rangeC_tdata``, ``tuser``, ``tlast``, ``tvalid``
     - 400 in
     - 400 in
     - The range FFT buffer is adjacent
   * - ``rangeC_tready``
     - 445 out
     - 445 out
     - Output streams
   * - ``cubeC_tdata``, ``tuser``, ``tlast``, ``tvalid``
     - 445 out
     - 445 out
     - Output streams
   * - ``cubeC_tready``
     - 400 in
     - 400 in
     - Ready signals take the budget of the other direction
   * - ``doppler_in_data``, ``doppler_in_valid``
     - 490 in
     - 490 in
     - Feedthrough
   * - ``doppler_out_data``, ``doppler_out_valid``
     - 445 out
     - 445 out
     - Feedthrough
   * - ``scan_in``
     - 200 in
     - 4,000 in
     - In shift the chip's test controller gets 40% of the 10 ns period at each end. Outside shift the chains are not read, and a small budget leaves the time to the wire from the south edge to a chain's first register deep in a partition
   * - ``scan_out``
     - 200 out
     - 4,000 out
     - As ``scan_in``. The chains of the north pair run about 340 um from the partition's pin to the west end of the south edge; a budget of 100 ps outside shift was tried and is below the least output budget that the sign-off accepts
   * - ``rst_n``
     - asynchronous, 400 max
     - 4,000 in
     - It enters the reset synchronizer, so only its wire is bounded. In shift ``test_mode`` bypasses the synchronizer and the tester drives ``rst_n`` like ``scan_in``
   * - ``mbist_en``
     - asynchronous, 400 max
     - asynchronous, 400 max
     - It enters a synchronizer near the south edge, so only its wire is bounded
   * - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1
     - Set by the test controller before a test and held for its whole length. The flow leaves ``scan_en`` free and bounds it at 5,000, half the shift period
   * - ``mbist_done``
     - 445 out
     - 445 out
     - Registered in the controller beside the south edge, so it takes the budget of the output streams
   * - ``mbist_fail``, ``status_error``
     - 200 out
     - 200 out
     - Sticky flags, read by the chip only after ``mbist_done`` or by software. They travel from the partitions to the outer ends of the south edge, so the pin keeps a small budget and the time goes to that wire

Partition
---------

The partition's budgets follow from the top's floorplan, as the flow sets it: a partition of 128.304 x 146.88 um, four copies in a die of 278.64 x 327.456 um, an 11.664 um spine and 6.912 um between the stacked copies, whose south edges stand at 13.824 and 167.616 um. The partition's ports are on its east edge, which faces the spine: ``in_`` at 25 to 45% of its height (36.7 to 66.1 um), ``clk``, ``rst_n``, ``mbist_``, scan and ``status_error`` at 45 to 55% (66.1 to 80.8 um), and ``out_`` at 55 to 75% (80.8 to 110.2 um). The top's ingress registers and decoders are in the south margin under their ``range`` pins, the egress registers in the north margin under their ``cube`` pins, and the MBIST controller at the south end of the spine. Each partition has its own reset register, which should stand beside it, but its budget is taken as the controller's so that the register can stand anywhere along the spine. The scan and test pins are at the west end of the south edge (1 to 20% of the width), and the MBIST and status pins at its east end (80 to 99%). The top's global router sees no track over a partition, so the top's wires to a partition run up the spine.

Wire delay comes from an optimally buffered wire on M4 to M6 (0.017 kOhm/um and 0.179 fF/um on average, from the platform's RC), timed in OpenSTA with the SS Liberty and 5% derates. The wire is launched by ``SDFHx1_ASAP7_75t_R`` through ``BUFx12f_ASAP7_75t_R`` repeaters, and the receiving register's setup time includes the effect of the slower slew. Above 100 um the arrival after the clock edge is close to t(L) = 92 ps + 0.6 ps/um x L.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - L (um)
     - 0
     - 100
     - 200
     - 250
     - 300
     - 350
   * - t(L) (ps)
     - 120
     - 152
     - 211
     - 243
     - 271
     - 302

An input's budget is t(L) of the longest top wire that feeds it, in Manhattan distance. An output's budget is the wire alone, t(L) less the 80 ps clock-to-output of the launching register, plus the top's logic (60 ps, or 25 ps for a skid multiplexer) and setup time (40 ps) in front of its register. Both get 30 ps for the skew that the top's tree may leave between its port registers and the partition's mean arrival, and are rounded up to 10 ps. The MBIST command registers feed all four copies, which adds 20 ps for the branches.

.. list-table::
   :header-rows: 1
   :widths: 26 10 22 8 24 10

   * - Partition port
     - Dir
     - Other end at the top
     - L (um)
     - Sum (ps)
     - Budget
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``
     - in
     - ingress register, north copy
     - 325
     - 287 + 30
     - 320
   * - ``in_tready``
     - out
     - ingress skid control
     - 325
     - 207 + 60 logic + 40 + 30
     - 340
   * - ``out_tdata``, ``out_tuser``, ``out_tlast``, ``out_tvalid``
     - out
     - egress register, south copy
     - 300
     - 192 + 60 logic + 40 + 30
     - 330
   * - ``out_tready``
     - in
     - egress register, south copy
     - 300
     - 272 + 30
     - 400
   * - ``mbist_`` command bus, ``rst_n``
     - in
     - controller, reset register
     - 260
     - 248 + 20 + 30
     - 300
   * - ``mbist_ready``
     - out
     - controller
     - 260
     - 168 + 60 logic + 40 + 30
     - 300
   * - ``mbist_fail``, ``status_error``
     - out
     - top pins, 200 there
     - 410
     - 257 + 200 + 30
     - 490
   * - ``scan_in``, ``scan_out``
     - in, out
     - top pins, 200 there (4,000 in ``shift``)
     - 410
     - 257 + 200 + 30 (257 + 4,000 + 30)
     - 490 (4,290 in ``shift``)

``out_tready`` gets 400 ps, more than its sum, because the top's ready leg to the south copies took 334 to 340 ps from the top's clock edge through three leg repeaters. Inside the partition ``out_tready`` reaches only the valid bits of the output and skid registers, their two clock gates and the credit's ``left`` register, which leaves the inside well over 300 ps.

The other ports keep these budgets in ``shift``, because the top's registers that drive them keep their clock-to-output and wiring at any period. ``test_mode`` and ``scan_en`` are held by case analysis as at the top. Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, the input of a repeater that the top places within about 15 um of the pin (15 um x 0.179 fF/um + 2.2 fF).

A minimum delay of 0 is safe at every partition input. At FF the fastest top register and one repeater give 50 ps after the clock edge, which is more than the 30 ps of port skew allowed for.

The inside of the partition keeps enough time against these budgets. On the synthesized partition at SS, before placement, the worst port paths have 189 ps of slack from ``in_tvalid``, 199 ps from ``out_tready`` and 261 ps to ``status_error``. A fail bit in a collar is at most about 160 um from the east edge, and t(160) is about 190 ps against the 372 ps that the 490 ps budget leaves.

If you move the partition's pins, the top's port registers or the pins of the top, derive these budgets again.

Budgets in flat timing
----------------------

``make flat_timing`` holds every copy of the partition to the budgets above. It reads the budget of each port group from the partition's constraints for the mode, so the figures stand in one place, and it stops when a port of the partition has no budget and is neither ``clk`` nor held by case analysis. For each copy and group it writes the budget slack and the flat slack to ``budgets.rpt`` beside the other reports of the mode and corner. A negative budget slack is reported but does not fail the run, which the flat paths decide, and a group without a path fails it.

The budget slack is the part of a budget that the top leaves unused, measured in the flat run on the partition's side of each pin. Each copy counts from its own clock, the mean arrival at its registers with the macros left out, taken late (M late) for setup and early (M early) for hold. That is the point that the partition's constraints count its budgets from.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Pin
     - Setup budget slack
     - Hold budget slack
   * - Input
     - M late + maximum budget - latest arrival at the first cells inside
     - earliest arrival at the first cells inside - M early - minimum budget
   * - Output
     - latest arrival that the top allows at the partition's port buffer - (M early + period - setup uncertainty - maximum budget)
     - M late + hold uncertainty - minimum budget - earliest arrival that the top allows there

A negative budget slack means that the top needs more time than its budget gives. The flat path still passes as long as the partition's own path is at least that much shorter than its side of the budget, but a partition that used its whole side would fail. The flat slack in ``budgets.rpt`` is that of the worst whole path through the group.

The table gives the budget slack of run F13, the flat timing of the routed partition of run B7 and the top of run T38 (commit a71ca4c). Each entry is the setup budget slack at SS and the hold budget slack at FF, in ps, the worst of ``func``, ``mbist`` and ``shift``. ``flow/budget_table.py`` writes the rows of the table from the reports of a flat run.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 15 15 15 15

   * - Port group
     - Dir
     - Budget
     - ``u_channel0``
     - ``u_channel1``
     - ``u_channel2``
     - ``u_channel3``
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``
     - in
     - 320
     - +33.9 / +105.1
     - +35.4 / +102.2
     - -22.2 / +165.2
     - -35.3 / +159.3
   * - ``in_tready``
     - out
     - 340
     - -46.6 / +46.8
     - -13.4 / +48.4
     - -229.9 / +191.4
     - -213.0 / +196.1
   * - ``out_tdata``, ``out_tuser``, ``out_tlast``, ``out_tvalid``
     - out
     - 330
     - -234.1 / +51.3
     - -226.0 / +56.4
     - -80.5 / +13.3
     - -197.9 / +30.7
   * - ``out_tready``
     - in
     - 310
     - +16.0 / +195.5
     - -8.1 / +221.5
     - +33.5 / +146.6
     - +10.8 / +151.7
   * - ``rst_n``
     - in
     - 300
     - +64.7 / +139.4
     - +36.9 / +156.9
     - +85.2 / +109.0
     - +155.7 / +70.1
   * - ``mbist_`` command bus
     - in
     - 300
     - +1.3 / +119.5
     - -4.8 / +119.3
     - -164.0 / +186.0
     - -139.6 / +171.0
   * - ``mbist_ready``
     - out
     - 300
     - -52.1 / +47.7
     - -42.3 / +42.6
     - -170.9 / +126.5
     - -165.3 / +129.5
   * - ``mbist_fail``, ``status_error``
     - out
     - 490
     - +372.9 / -35.5
     - +375.0 / -34.0
     - +336.0 / +10.5
     - +340.7 / +26.1
   * - ``scan_in``
     - in
     - 490 (4,290 in ``shift``)
     - +128.2 / +108.1
     - +130.8 / +107.0
     - -0.4 / +155.2
     - -1.1 / +139.4
   * - ``scan_out``
     - out
     - 490 (4,290 in ``shift``)
     - +195.6 / +83.2
     - +192.8 / +84.0
     - +63.9 / +170.3
     - +42.6 / +183.0

The top breaks the setup budget of ``in_tready``, the output streams and ``mbist_ready`` on every copy, and of the stream inputs, the MBIST command bus and ``scan_in`` on the north pair. On ``u_channel1`` it also breaks those of ``out_tready`` and the MBIST command bus, by 8.1 and 4.8 ps. The partition's own side of those paths is shorter than its budget, so every whole path passes in F13. The worst has 2.3 ps of setup slack at SS in ``func`` and ``mbist``, from the top's ``u_stream_egress1.ready`` register through ``out_tready`` into an output FIFO clock gate of ``u_channel1``. The copies are clocked apart: the mean arrival at the registers of ``u_channel0`` and ``u_channel1`` is 481.5 and 481.4 ps at SS, and that of ``u_channel2`` and ``u_channel3`` 491.1 and 518.2 ps, while the top's port delays count from 454.3 ps, the mean arrival at the top's registers (S27). So each copy's inputs gain that difference, 27 to 64 ps, of their budget and its outputs lose it.

Hold is broken only at FF on the status outputs of the south pair (-35.5 and -34.0 ps). The partition's own clock-to-output covers the difference, so flat hold passes in every mode, at +7.1 ps at worst.

Power budget of the partition
-----------------------------

The top's sign-off counts each copy of the partition as one block in its static IR drop, at the power that ``[power.macro_mw]`` of the top's configuration gives for ``rochelle_channel``. Without that entry it would take the power of the partition's own sign-off, 114.2 mW, of which 100.3 mW is the 13 macros: the fakeregfile Liberty gives each macro 6.18 mW, and the partition's limits add the specification's 1.6 or 0.8 mW on top. The specification takes 1.6 mW for each active 128x64 macro and 0.8 mW for each 64x64, 20.0 mW in a partition, so the budget puts that figure in place of the sign-off's macro power.

``make power_budget`` (``flow/power_budget.py``) derives the budget from the partition's sign-off report and from ``make channel-ir_drop`` on the same database, which it checks by the database's SHA-256. It takes the larger of two figures, the sign-off's workload power with the specification's macro power and the IR script's partition power, which toggles every signal in one cycle of five. It adds 10% and rounds up to 0.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Term
     - mW
     - Source
   * - Workload power of the sign-off
     - 114.21
     - ``power_mw`` of the ``power`` check
   * - Macro power of the sign-off
     - 100.33
     - ``macro_power_mw`` of the ``power`` check
   * - Macro power of the specification
     - 20.00
     - 12 x 1.6 + 1 x 0.8, the macros of the sign-off's power run
   * - Workload power with the specification's macro power
     - 33.87
     - 114.21 - 100.33 + 20.00
   * - IR script in ``func``
     - 41.70
     - 20.00 of it in the macros
   * - IR script in ``mbist``, worst session
     - 32.10
     - 10.40 of it in the macros
   * - Larger figure plus 10%
     - 45.87
     -
   * - Budget
     - 45.9
     - ``rochelle_channel`` in ``[power.macro_mw]``

These figures come from the partition's sign-off report of a build of commit 9edd5e3, the design of release 1.0 and of run R9. Its sign-off passes and gives the same 114.2 mW as S26, and the IR script reads the same drops as on B7 (0.78% on VDD, 0.71% on VSS). They rest on the macros' typical-only view and are estimates.

The margin lets a rebuild or a small change, such as an ECO, stay within the budget without a new derivation. The partition's sign-off has read 114.2 to 114.6 mW over its builds, and the IR script already toggles above the workload's rate. 10% (4.2 mW) is ten times that spread and about a fifth of the 21.7 mW that the IR script gives the partition's cells.

``make channel-ir_drop`` holds the partition to the budget. It reads the figure from the top's configuration, fails when the entry is missing, and in each mode prints the partition's power beside the budget and fails when the power is larger. In ``func`` all 13 macros are active. In ``mbist`` the script takes the worst session, with every macro that any copy tests in it active, as the MBIST schedule of the integration notes gives (26 macros over the die). That is six 128x64 macros and the marks macro, 10.4 mW, so the partition reads 9.6 mW less than in ``func``.

If you change the partition, run its sign-off and ``make channel-ir_drop``, then ``make power_budget``, and enter the new figure in the top's configuration when it is larger.
