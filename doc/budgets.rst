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

The partition's budgets follow from the top as built. In the top's floorplan the partition measures 128.304 x 146.88 um, and four copies stand in a die of 278.64 x 327.456 um, with an 11.664 um spine and 6.912 um between the stacked copies, whose south edges stand at 13.824 and 167.616 um. The partition's ports are on its east edge, which faces the spine: ``in_`` at 25 to 45% of its height (36.7 to 66.1 um), ``clk``, ``rst_n``, ``mbist_``, scan and ``status_error`` at 45 to 55% (66.1 to 80.8 um), and ``out_`` at 55 to 75% (80.8 to 110.2 um). The top's ingress registers and decoders are in the south margin under their ``range`` pins, the egress registers in the north margin under their ``cube`` pins, and the MBIST controller at the south end of the spine. Each partition has its own reset register, which can stand anywhere along the spine. The scan and test pins are at the west end of the south edge (1 to 20% of the width), and the MBIST and status pins at its east end (80 to 99%). The top's global router sees no track over a partition, so the top's wires to a partition run up the spine.

Flat timing of the routed partition in the routed top gives, for every copy and port group, the budget slack, the part of the budget that the top leaves unused (see Budgets in flat timing). The budget less its worst budget slack over the four copies and the three modes is the top's side of the group. It holds the top's legs and repeaters, its port registers and the logic in front of them, and the offset between the copy's own clock and the top's, because every budget counts from the copy's mean clock arrival. A copy that is clocked later than the top's registers gains that offset on its inputs and loses it on its outputs.

Each maximum budget is the top's setup side plus 50 ps, rounded up to 10 ps, and is never lowered. Each minimum budget is 0 where the top leaves at least 20 ps of the hold budget unused, and is otherwise lowered by the shortfall and rounded down to 10 ps. The 50 ps covers the spread of the top's worst setup slack over three builds of one floorplan (+13.9, +0.9 and -19.7 ps in T37, T38 and the rebuild of release 1.0), in which placement and the copies' clock offsets moved. ``flow/budget_table.py --derive`` writes the table below from the reports of a flat run. The figures are from run F13, the routed partition B7 in the routed top T38 (commit a71ca4c), whose budget slacks are kept in ``tests/cases/budgets_f13`` (written by ``tests/make_budget_case.py``). The top keeps them because its flow times each copy on the partition's budget views (see The top's flow and the budgets).

.. list-table::
   :header-rows: 1
   :widths: 24 6 18 14 12 14 12

   * - Partition port
     - Dir
     - Other end at the top
     - Top's setup side (ps)
     - Budget (ps)
     - Hold budget unused at 0 (ps)
     - Minimum (ps)
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``
     - in
     - ingress register
     - 355.3
     - 410
     - 102.2
     - 0
   * - ``in_tready``
     - out
     - ingress skid control
     - 569.9
     - 620
     - 46.8
     - 0
   * - ``out_tdata``, ``out_tuser``, ``out_tlast``, ``out_tvalid``
     - out
     - egress register
     - 564.1
     - 620
     - 13.3
     - -10
   * - ``out_tready``
     - in
     - egress ready register
     - 318.1
     - 400
     - 146.6
     - 0
   * - ``rst_n``
     - in
     - reset register
     - 263.1
     - 320
     - 70.1
     - 0
   * - ``mbist_`` command bus
     - in
     - controller
     - 464.0
     - 520
     - 119.3
     - 0
   * - ``mbist_ready``
     - out
     - controller
     - 470.9
     - 530
     - 42.6
     - 0
   * - ``mbist_fail``, ``status_error``
     - out
     - top pins, 200 there
     - 154.0
     - 490
     - -35.5
     - -60
   * - ``scan_in``
     - in
     - top pins, 200 there (4,000 in ``shift``)
     - 491.1 (4,291.1)
     - 550 (4,350)
     - 107.0
     - 0
   * - ``scan_out``
     - out
     - top pins, 200 there (4,000 in ``shift``)
     - 447.4 (4,247.4)
     - 500 (4,300)
     - 83.2
     - 0

The top's sides of the outputs in this table count from the copy's early mean clock arrival, as the budget check did when they were derived. Counted from the late one, as the partition's constraints count a setup budget, each is larger by the copy's late-to-early spread (65 to 69 ps at SS in the flat runs of T43 and T44), so the output budgets leave less than the rule's 50 ps over T38's top. The top built on the budget views keeps every budget (F19, see Budgets in flat timing).

``out_tready`` keeps 400 ps, more than the 370 ps that F13 gives, and ``mbist_fail`` and ``status_error`` keep 490 ps, because a budget is never lowered. In ``shift`` the tester's 4,000 ps stands in place of the 200 ps at the top's scan pins, and the other ports keep their budgets, because the top's registers that drive them keep their clock-to-output and wiring at any period. ``test_mode`` and ``scan_en`` are held by case analysis as at the top. Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, the input of a repeater that the top places within about 15 um of the pin (15 um x 0.179 fF/um + 2.2 fF).

The partition keeps the rest of the cycle, 889 ps less 27 ps of uncertainty and the budget: 242 ps for ``in_tready`` and the output streams, 332 ps for ``mbist_ready``, 342 ps for the MBIST command bus and 452 ps for the stream inputs. Each of those outputs comes straight from a register (the ingest's ready register, the output FIFO's output register and the MBIST port's ``active`` register), and each command input reaches a register through at most one gate. The minimum of -60 ps on ``mbist_fail`` and ``status_error`` makes the partition hold them for 60 ps after its clock edge, which the top's pins need at FF.

The inside of the partition meets these budgets. On the routed partition of run B10 at SS in ``func`` (commit 3968e4a), the worst paths from or to each group have these slacks: the stream inputs +40.8 ps, ``in_tready`` +101.2 ps, the output streams +78.6 ps, ``out_tready`` +117.7 ps, ``rst_n`` +29.1 ps, the MBIST command bus +111.5 ps, ``mbist_ready`` +208.9 ps, the fail bits and error flag +20.5 ps (the partition's worst path), ``scan_in`` +91.3 ps and ``scan_out`` +170.6 ps.

If you change the top's floorplan, its port modules or its clock tree, or the partition's pins, run ``make flat_timing`` and derive the budgets again with ``flow/budget_table.py --derive``.

The top's flow and the budgets
------------------------------

The top's placement, clock tree, repair and ECO time each copy on the partition's budget views, ``rochelle_channel_slow_budget.lib`` for setup at SS and ``rochelle_channel_fast_budget.lib`` for hold at FF (``make channel-budget_view``, ``flow/budget_view.tcl``), and not on its timing views. A budget view is the timing view of its corner with each port's arcs moved by that port's worst slack in the partition's own timing at that corner in ``func``, with the partition's constraints and the parasitics of its views, each edge by its own slack. At SS the setup constraint of an input and the clock-to-output delay tables of an output grow by the setup slack; at FF the hold constraint of an input grows by the hold slack and the delay tables of an output shrink by it. Each port of a budget view so takes its whole budget at the 5 fF load of the partition's constraints, and a path across a partition pin has slack in the top's flow only where the top's side is within the rest of the cycle. On the timing views, where the partition's side was shorter than its budget, the whole path had slack and the top's repair left slow cells on the top's side (T42). On B10 the ports move by +26.2 ps (``rst_n``) to +258.7 ps (``scan_out``) at SS and by 8.4 ps (``mbist_ecode``) to 109.3 ps (``mbist_fail``) at FF; ``budget_view_slow.rpt`` and ``budget_view_fast.rpt`` beside the views list each port's least and most move.

A delay table serves both checks of its corner, so the top's flow reads hold on paths out of a partition at SS too late, and setup on them at FF too early, by the move. The slow view's hold constraints and the fast view's setup constraints are the timing view's. The views keep the load dependence of the delay tables, so a top that loads a partition output with more than 5 fF sees the extra delay of the partition's port buffer on its own side, as the partition's budget assumes; the budget check of ``make flat_timing`` measures at that buffer's output and does not count it.

The top's sign-off, flat timing and the hand-off read the real views (``rochelle_channel_slow.lib``, ``_typical.lib`` and ``_fast.lib``).

Budgets in flat timing
----------------------

``make flat_timing`` holds every copy of the partition to the budgets above. It reads the budget of each port group from the partition's constraints for the mode, so the figures stand in one place, and it stops when a port of the partition has no budget and is neither ``clk`` nor held by case analysis. For each copy and group it writes the budget slack and the flat slack to ``budgets.rpt`` beside the other reports of the mode and corner. A group whose budget slack is below zero fails the run, and so does a group without a path.

The budget slack is the part of a budget that the top leaves unused, measured in the flat run on the partition's side of each pin. Each copy counts from its own clock, the mean arrival at its registers with the macros left out, taken late (M late) for setup and early (M early) for hold. That is the point that the partition's constraints count its budgets from: ``at_mean_arrival`` names the register nearest the mean, and the timer takes that register's late arrival for every maximum delay and its early arrival for every minimum delay, at inputs and outputs alike (on B10 at SS, 279.4 and 239.9 ps after the clock port's edge).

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
     - latest arrival that the top allows at the partition's port buffer - (M late + period - setup uncertainty - maximum budget)
     - M early + hold uncertainty - minimum budget - earliest arrival that the top allows there

A negative budget slack means that the top needs more time than its budget gives. The flat path can still pass when the partition's own path is that much shorter than its side, but a partition build, repair or ECO that used its whole side would pass its own sign-off and fail at the top, so the run fails. The flat slack in ``budgets.rpt`` is that of the worst whole path through the group.

The table gives the budget slack of run F19, the flat timing of the routed partition of run B11 and the top of run T44 (commit 45a3901, run R12). Each entry is the setup budget slack at SS and the hold budget slack at FF, in ps, the worst of ``func``, ``mbist`` and ``shift``. ``flow/budget_table.py`` writes the rows of the table from the reports of a flat run.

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
     - 410
     - +98.9 / +111.2
     - +116.9 / +116.6
     - +45.9 / +168.1
     - +46.3 / +172.6
   * - ``in_tready``
     - out
     - 620
     - +182.6 / +18.3
     - +67.4 / +49.3
     - +30.6 / +156.3
     - +33.1 / +149.6
   * - ``out_tdata``, ``out_tuser``, ``out_tlast``, ``out_tvalid``
     - out
     - 620
     - +20.9 / +55.1
     - +22.1 / +42.7
     - +54.7 / +3.4
     - +15.3 / +0.2
   * - ``out_tready``
     - in
     - 400
     - +84.1 / +187.3
     - +40.6 / +234.5
     - +57.2 / +186.1
     - +109.4 / +146.2
   * - ``rst_n``
     - in
     - 320
     - +144.8 / +96.3
     - +167.0 / +87.6
     - +60.2 / +110.5
     - +85.2 / +124.6
   * - ``mbist_`` command bus
     - in
     - 520
     - +163.2 / +122.2
     - +177.3 / +131.4
     - +56.5 / +195.8
     - +54.3 / +197.5
   * - ``mbist_ready``
     - out
     - 530
     - +63.3 / +73.5
     - +98.1 / +47.1
     - +3.6 / +143.1
     - +15.3 / +129.9
   * - ``mbist_fail``, ``status_error``
     - out
     - 490
     - +206.0 / +17.6
     - +251.5 / +22.6
     - +228.1 / +59.6
     - +151.0 / +45.8
   * - ``scan_in``
     - in
     - 550 (4,350 in ``shift``)
     - +190.0 / +98.9
     - +179.7 / +107.7
     - +63.1 / +144.5
     - +54.3 / +150.8
   * - ``scan_out``
     - out
     - 500 (4,300 in ``shift``)
     - +148.9 / +49.3
     - +138.5 / +51.9
     - +18.2 / +126.3
     - +7.0 / +142.1

The top keeps every budget of every group of every copy in every mode, so ``make flat_timing`` passes. The least setup budget slack is +3.6 ps, on ``mbist_ready`` of ``u_channel2``, and the least hold budget slack +0.2 ps, on the output streams of ``u_channel3`` at FF. Every whole path passes: setup +9.7 ps at SS and hold +6.4 ps at FF in every mode.

The copies are clocked close to the top: the mean arrival at the registers of ``u_channel0`` to ``u_channel3`` is 495.7, 494.4, 512.1 and 509.8 ps late and 430.6, 429.4, 445.6 and 443.4 ps early at SS, and the top's port delays count from 466.8 ps, the mean arrival at the top's registers. The budgets count from the late arrival for setup and the early one for hold, so a copy clocked later than the top's registers gains that offset on its inputs' setup budgets and loses it on its outputs'.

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
     - 114.71
     - ``power_mw`` of the ``power`` check
   * - Macro power of the sign-off
     - 100.33
     - ``macro_power_mw`` of the ``power`` check
   * - Macro power of the specification
     - 20.00
     - 12 x 1.6 + 1 x 0.8, the macros of the sign-off's power run
   * - Workload power with the specification's macro power
     - 34.37
     - 114.71 - 100.33 + 20.00
   * - IR script in ``func``
     - 42.30
     - 20.00 of it in the macros
   * - IR script in ``mbist``, worst session
     - 32.70
     - 10.40 of it in the macros
   * - Larger figure plus 10%
     - 46.53
     -
   * - Budget
     - 46.6
     - ``rochelle_channel`` in ``[power.macro_mw]``

These figures come from the partition's sign-off S34 of run B10 (commit 3968e4a) and ``make channel-ir_drop`` on the same database. They rest on the macros' typical-only view and are estimates.

The margin lets a rebuild or a small change, such as an ECO, stay within the budget without a new derivation. The partition's sign-off has read 114.2 to 114.7 mW over its builds, and the IR script already toggles above the workload's rate. 10% (4.2 mW) is about eight times that spread and about a fifth of the 22.3 mW that the IR script gives the partition's cells.

``make channel-ir_drop`` holds the partition to the budget. It reads the figure from the top's configuration, fails when the entry is missing, and in each mode prints the partition's power beside the budget and fails when the power is larger. In ``func`` all 13 macros are active. In ``mbist`` the script takes the worst session, with every macro that any copy tests in it active, as the MBIST schedule of the integration notes gives (26 macros over the die). That is six 128x64 macros and the marks macro, 10.4 mW, so the partition reads 9.6 mW less than in ``func``.

If you change the partition, run its sign-off and ``make channel-ir_drop``, then ``make power_budget``, and enter the new figure in the top's configuration when it is larger.
