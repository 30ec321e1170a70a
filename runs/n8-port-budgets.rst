N8: partition port budgets from the built top, run R11
======================================================

Runs F14 and R11 (with B9, S33, T40, T41, B10, S34, T42, S35 and F15), on a new machine of the same kind (15 cores, 47 GB) with an empty cache. Every stage ran at its pinned thread count: the partition's at 8, the top's heavy stages at 12 and its global placement at one. The partition's sign-off and checks ran beside the top's build.

The budget check
----------------

``make flat_timing`` printed a negative budget slack but failed a run only for a port group without a path, so a broken budget could not fail it. ``flow/flat_budgets.tcl`` now fails the run when the setup or hold budget slack of any group of any copy is below zero (commit 974f33e).

It was seen to fail on the design as it stood, commit 5faf5a3 with its old budgets, before the budgets or the top changed. No routed build of that commit was left on this machine, so run F14 took its placed levels (``make flat_timing-placed``, ideal clocks and estimated parasitics, about 20 minutes from an empty folder). That run showed a second fault: with ideal clocks the check took the copies' mean clock arrival from the clock pins through the unbuffered clock nets (14 to 29 ns), so every budget slack was off by that much. It now counts from the clock edge there (commit 6e2ad4d). F14 then fails in ``func``, ``mbist`` and ``shift`` at SS, with these setup budget slacks at SS and hold budget slacks at FF in ps (worst of the three modes):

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
     - +65.4 / +85.8
     - +89.9 / +82.5
     - -32.1 / +150.4
     - -65.4 / +146.6
   * - ``in_tready``
     - out
     - 340
     - -32.8 / +101.0
     - -27.9 / +117.4
     - -188.9 / +164.1
     - -104.6 / +157.1
   * - ``out_tdata``, ``out_tuser``, ``out_tlast``, ``out_tvalid``
     - out
     - 330
     - -181.7 / +99.7
     - -72.6 / +102.2
     - -14.9 / +44.5
     - -37.2 / +44.1
   * - ``out_tready``
     - in
     - 400
     - +59.3 / +173.0
     - +93.4 / +160.4
     - +162.6 / +111.5
     - +155.7 / +117.0
   * - ``rst_n``
     - in
     - 300
     - +122.5 / +77.1
     - +188.3 / +48.4
     - +115.7 / +81.0
     - +205.6 / +40.6
   * - ``mbist_`` command bus
     - in
     - 300
     - -2.7 / +77.6
     - +0.7 / +76.2
     - -80.0 / +179.2
     - -79.9 / +179.4
   * - ``mbist_ready``
     - out
     - 300
     - -171.2 / +123.4
     - -146.0 / +111.8
     - -267.2 / +179.9
     - -272.1 / +178.5
   * - ``mbist_fail``, ``status_error``
     - out
     - 490
     - +374.5 / +13.7
     - +387.9 / +12.6
     - +360.0 / +12.6
     - +338.6 / +13.9
   * - ``scan_in``
     - in
     - 490 (4,290 in ``shift``)
     - +74.6 / +80.6
     - +58.3 / +85.7
     - +6.3 / +140.8
     - -35.0 / +143.5
   * - ``scan_out``
     - out
     - 490 (4,290 in ``shift``)
     - +145.1 / +82.7
     - +142.2 / +85.0
     - +54.2 / +139.7
     - +51.1 / +141.9

The top's placed wires are not yet buffered and its clock is ideal, so these figures are not those of a routed top (F13 read -170.9 ps on ``mbist_ready`` of ``u_channel2`` where F14 reads -267.2 ps), but they break the same groups as F13 did.

New budgets
-----------

The budgets were derived again from F13, the last flat run of a routed partition in a routed top (B7 in T38), by the rule in the port budgets document: the top's setup side over the four copies plus 50 ps, rounded up to 10 ps and never lowered, and a minimum that leaves 20 ps of the hold budget unused. ``flow/budget_table.py --derive`` reproduces the figures from ``tests/cases/budgets_f13``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port group
     - Before
     - Top's side in F13
     - After
   * - stream inputs
     - 320
     - 355.3
     - 410
   * - ``in_tready``
     - 340
     - 569.9
     - 620
   * - output streams
     - 330, min 0
     - 564.1, hold 13.3 unused
     - 620, min -10
   * - ``out_tready``
     - 400
     - 318.1
     - 400
   * - ``rst_n``
     - 300
     - 263.1
     - 320
   * - MBIST command bus
     - 300
     - 464.0
     - 520
   * - ``mbist_ready``
     - 300
     - 470.9
     - 530
   * - ``mbist_fail``, ``status_error``
     - 490, min 0
     - 154.0, hold -35.5 unused
     - 490, min -60
   * - ``scan_in``
     - 490 (4,290)
     - 491.1 (4,291.1)
     - 550 (4,350)
   * - ``scan_out``
     - 490 (4,290)
     - 447.4 (4,247.4)
     - 500 (4,300)

The partition's constraints and its sign-off configuration state the new figures (commit 974f33e).

The partition: port skew
------------------------

B9 is the partition built at 974f33e: clock tree +12.0 ps at SS, global route +4.3 ps, detailed route +25.3 ps (2,208 s, no violation), route repair +25.2 ps and hold +6.9 ps at FF. Its sign-off S33 passed every check but ``clocks``: the port skew at SS was 49.4 ps against 44.45 ps (5% of the period), with 49 of 394 port registers over, all early. They are the ingest's control registers, the MBIST port's registers and the detector's valid bits, on short branches near the clock pin: with the larger budgets the placer drew them toward the east edge, where the clock enters. The tree stage balances the port registers against their own mean on estimated wires and read 37.6 ps there, while the sign-off counts each register's arrival, midway between early and late, from the mean arrival of all registers on the routed wires. R10's partition B8 had read 27.6 ps.

Route repair now measures the port registers as the sign-off does, in a session with SS alone loaded (``flow/port_skew_probe.tcl``; on B9's final database it reads -49.409 ps on ``u_ingest.end_pending`` and 49 registers over, as S33), and puts delay buffers above each leaf whose port registers come more than 34.45 ps early, as many as its earliest register needs at about 12 ps a buffer (commit 3968e4a). Two faults were found on the way: a session with both corners loaded gives the fast corner's early arrival, which made all 394 registers look early, and new nets made before incremental global routing starts get no guides, which left 106 nets unrouted. B10 is B9's detailed route repaired again with the fix:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - B9, S33 (974f33e)
     - B10, S34 (3968e4a)
   * - Port skew at SS
     - 49.4 ps, 49 registers over
     - 30.1 ps
   * - Delay buffers
     - none
     - 31 on 27 leaves
   * - Route repair
     - one round, +25.2 ps, hold +6.9 ps at FF
     - round 1 +19.5 ps and hold -3.3 ps at FF (9 hold buffers), round 2 +20.5 ps and hold +6.0 ps at FF (20 hold buffers); no router violation
   * - Sign-off
     - SIGNOFF FAIL on ``clocks``; setup +24.8 ps, hold +6.9 ps
     - SIGNOFF PASS, 28 checks; setup +20.5 ps, hold +6.0 ps, power 114.71 mW, ir 0.634%

On B10 the partition's own paths from or to each port group keep these slacks at SS in ``func`` against the new budgets: stream inputs +40.8 ps, ``in_tready`` +101.2 ps, output streams +78.6 ps, ``out_tready`` +117.7 ps, ``rst_n`` +29.1 ps, MBIST command bus +111.5 ps, ``mbist_ready`` +208.9 ps, fail bits and error flag +20.5 ps, ``scan_in`` +91.3 ps, ``scan_out`` +170.6 ps.

The top: reset tree
-------------------

T40 is the top on B9's views at 974f33e. Its global placement put the gate that drives the reset tree (the AND after the reset synchronizer's bypass) 91 um east of the synchronizer in the stack gap, and the synchronous reset's NOR gates in front of the fail registers in the west margin, so the reset reached ``fail_register[33]`` through about 700 um of wire: -347.5 ps after detailed placement, -408.8 ps after the clock tree and -241.7 ps on 58 endpoints at global routing, all from ``u_reset_synchronizer.stage2`` (to ``fail_register``, ``error_register`` and ``doppler_out_valid``). T39 had read +3.8 ps at global routing with the same scripts, so which cells the placer draws away depends on the views. T40 was stopped at the start of detailed routing.

Global placement now holds the reset tree's root gate with the synchronizer (``placed_cones`` to depth 2, leaving out a gate that drives a clock gate's enable), and port register placement holds the cells between each port register and its pin, and the data input's gate of the fail and error registers, beside the register (1,524 cells, commit 498a688). T41, the same netlist placed again, read -11.5 ps on 7 endpoints at global routing, none of them on the reset.

T42 is the top on B10's views (commit 3968e4a), built beside the partition's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Result
   * - global placement, detailed placement
     - 151 s, 31 s
   * - clock tree
     - -11.4 ps at SS on one endpoint, 120 s
   * - global route
     - +3.8 ps at SS (``range0_tdata[18]`` into ``u_stream_ingress0.output_beat[63]``), hold +6.9 ps at FF, 109 s
   * - detailed route
     - -43.0 ps on 12 endpoints (TNS -260.0 ps), worst inside the MBIST controller (``element[0]`` to ``address[5]``, through L threshold cells), then ``u_channel2`` into ``u_stream_ingress2``'s output clock gates; hold +1.0 ps at FF; no router violation, 1,584 s
   * - route repair
     - one round: -20.2 ps at SS, hold +6.0 ps at FF, one hold buffer, 174 nets routed again, no router violation, 616 s
   * - ECO
     - one round: +10.4 ps at SS, hold +6.0 ps at FF, 4 cells inserted and 7 resized, 558 s
   * - sign-off S35
     - SIGNOFF PASS, 29 checks: setup +11.1 ps, hold +6.6 ps, power 197.6 mW, ir 0.916% (VDD) and 0.950% (VSS, at ``u_channel2``) with each copy at 45.9 mW, port skew 30.3 ps

S35 ran at commit 3968e4a, with each copy counted at 45.9 mW. ``make power_budget`` on B10 then gave 46.6 mW (114.71 mW in S34, of which 100.33 mW macros, and 42.30 mW from the IR script in ``func``), which commit b2e659a states. S36, the top's sign-off again at b2e659a on the same build, ends in SIGNOFF PASS with 30 checks, its figures within 2% of S35's record: setup +11.1 ps, hold +6.6 ps, power 200.4 mW, ir 0.916% on VDD and 0.965% on VSS (at ``u_channel2``).

The project's checks on R11's build pass: scan shift of the partition's 8 chains and of all 36 chains on the top's netlist, the four-state checks (RTL, routed partition, routed top), MBIST on the routed netlists (6,775 cycles, every fail bit clear, and a planted fault that sets exactly fail bit 31), setup at every macro pin (+49.5 ps at ``u_sample_buffer.u_collar5`` ``wdata_in[15]`` against 45 ps, in ``func`` and ``mbist``), the IR script (partition 0.78% and 0.71% with 42.30 mW in ``func`` and 32.70 mW in ``mbist`` against the budget; top 0.91% and 1.07% in ``func``, 1.69% and 1.79% for both levels), and the targets (partition 50.3% and SLVT 24.9%, top SLVT 15.9%, chains within 0.2%, gaps 6.912 to 11.664 um). ``make handoff`` writes the hand-off views of both levels and reads them back (19 steps pass).

Flat timing
-----------

F15 is ``make flat_timing`` on B10 in T42. Every whole path passes: setup +11.1 ps at SS and hold +6.6 ps at FF in every mode, with +63.9 ps at worst on a path into a partition and +15.1 ps on a path out of one. The budget check fails at SS in ``func``, ``mbist`` and ``shift``: the top keeps every hold budget and the setup budgets of seven groups, but breaks those of ``mbist_ready`` (-27.8, +51.1, -111.8 and -120.6 ps on ``u_channel0`` to ``u_channel3``), of the MBIST command bus on the north pair (-32.1 and -30.8 ps, on ``mbist_mask[1]``) and of ``in_tready`` on ``u_channel2`` (-25.1 ps). The port budgets document has the whole table.

The top's side of those groups grew from F13 (``mbist_ready`` 470.9 to 650.6 ps, the command bus 464.0 to 552.1 ps, ``in_tready`` 569.9 to 645.1 ps), so 50 ps of margin did not cover it. On ``u_channel2`` the ready leg leaves the partition's pin at 652.8 ps and runs through a placement buffer and six gates of R and L threshold voltage (``INVx1``, ``AND4x2``, ``AND2x2``, ``INVx1``, ``AND5x1``, ``NOR2x1``) to ``u_mbist_controller.request`` at 1,224.5 ps, and the controller is clocked 43.8 ps before the copy's mean at the early edge. The top's flow times each copy by its view, in which the partition's side is now short, so the whole path had 32.7 ps of slack and the top's repair had no reason to size that side. In T38 the partition's side was longer and the top's repair had sized it. Budgets that the top's flow does not see cannot hold by margin alone: the larger the budget, the shorter the partition's side, and the more the top's unrepaired side may take.

F16 is F15's ``func`` run at SS with the budgets of 5faf5a3 read in place of the new ones (``PARTITION_SDC``): it fails with 18 groups broken, ``mbist_ready`` by up to 350.6 ps and the output streams by up to 275.6 ps.

Not run or open
---------------

- The three broken budgets (``mbist_ready``, the MBIST command bus, ``in_tready``) stand in ``signoff/pending`` as ``partition_budgets``, after one attempt. Not tried: budgets derived from F15 (``flow/budget_table.py --derive`` gives ``in_tready`` 700, the command bus 610 and ``mbist_ready`` 710 ps, which B10's own paths would meet, but also 540 ps for ``mbist_fail`` and ``status_error``, 29.5 ps more than B10's fail path leaves), and timing the top's flow against the budgets rather than the views, so that its repair keeps its side.
- The top's side of ``mbist_fail`` and ``status_error`` on ``u_channel3`` grew from 154.0 ps (F13) to 486.2 ps, 3.8 ps inside its 490 ps budget. It was not read.
- The partition's port skew step measures in a session of its own and counts on about 12 ps a delay buffer; B10 landed at 30.1 ps. The tree stage still balances against the port registers' own mean, and was not changed.
- The port register search of ``flow/port_skew_probe.tcl`` repeats that of the tree stage (``flow/clock_tree.tcl``). Sharing it changes the tree stage's input, so it was left for the next build of the partition.
- The partition's release bars (``signoff run --release``) and the top's were not run on R11. A second build of one commit was not run.
- The stages of B9 up to detailed routing ran at 974f33e and its route repair and views at 3968e4a, whose partition inputs of the earlier stages are the same; T42 and every check ran at 3968e4a, and S36 at b2e659a.
