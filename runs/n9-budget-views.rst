N9: the top timed on the partition's budget views, run R12
==========================================================

Runs T43, S37, F17, F18, B11, S39, T44 and the checks of R12, on the machine of N8 (15 cores, 47 GB). Every stage ran at its pinned thread count: the partition's at 8, the top's heavy stages at 12 and its global placement at one. The partition's rebuild ran beside the tops' builds.

Cause
-----

In F15 (R11) the top broke the partition's budgets of ``mbist_ready``, the MBIST command bus and ``in_tready`` while every whole path passed. The top's flow timed each copy on the partition's timing views, which give what the present layout takes (``mbist_ready`` left 208.9 ps of its budget unused at SS on B10), so the top's repair saw slack on paths whose top side was longer than the rest of the cycle, and stopped.

Budget views
------------

``flow/budget_view.tcl`` (commit e2dfb1b, both corners from 45a3901) writes the partition's budget views from its final database, one corner a session, in ``func`` with the partition's constraints and the parasitics of its views. Each port's arcs move by that port's worst slack: at SS the setup constraint of an input and the clock-to-output tables of an output grow by the setup slack, at FF the hold constraint of an input grows by the hold slack and the tables of an output shrink by it. Each port of the views then takes its whole budget. The top's placement, clock tree, repair and ECO time on them (``macro_libs`` and ``corner_macro_libs`` in ``flow/settings_top.tcl``); its sign-off, flat timing and the hand-off read the real views. On B10 the moves are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - At SS (setup), ps
     - At FF (hold), ps
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``
     - +37.9 to +256.9
     - 15.8 to 47.8
   * - ``in_tready``
     - +104.2 to +108.5
     - 56.6 to 56.9
   * - ``out_tdata``, ``out_tuser``, ``out_tlast``, ``out_tvalid``
     - +81.5 to +116.3
     - 36.6 to 58.0
   * - ``out_tready``
     - +114.8 to +126.8
     - 20.6 to 23.8
   * - ``rst_n``
     - +26.2 to +35.8
     - 36.5 to 46.4
   * - MBIST command bus
     - +108.6 to +191.9
     - 8.4 to 30.0
   * - ``mbist_ready``
     - +211.9 to +218.2
     - 46.9 to 47.9
   * - ``mbist_fail``, ``status_error``
     - +23.4 to +148.1
     - 38.9 to 109.3
   * - ``scan_in``
     - +88.3 to +161.2
     - 16.7 to 36.6
   * - ``scan_out``
     - +173.5 to +258.7
     - 37.0 to 80.8

The first version changed ``flow/timing_setup.tcl``, an input of every partition stage from global placement on; it was stopped at once and the view reaches the top through its settings instead (commit 6789311).

T43: the slow budget view
-------------------------

T43 is the top at 6789311 on B10 (the partition's build folder of R11, copied), with the slow budget view and the real fast view.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Result
   * - global and detailed placement
     - 148 s and 26 s; +0.6 ps at SS after detailed placement (ideal clock), 10,416 cells, 17.9% SLVT
   * - clock tree
     - 106 s; -35.4 ps at SS on 8 endpoints, hold +9.5 ps at FF
   * - global route
     - 127 s; -5.9 ps at SS on 3 endpoints, worst ``u_channel2/mbist_ready`` into ``u_mbist_controller.state[3]``
   * - detailed route
     - 2,392 s; -42.0 ps at SS on 25 endpoints, worst inside the MBIST controller
   * - route repair
     - 901 s; -37.3 ps on 7 endpoints, hold +6.5 ps at FF
   * - ECO
     - 1,014 s; -37.3 ps on 6 endpoints: ``u_channel2/mbist_ready`` into ``state[3]``, ``state[2]`` and ``request`` (-37.3, -34.7, -9.6 ps) and ``u_channel3/scan_out`` to the top's pins (-4.2 ps); repair could not move them

On the real views the top's paths were: S37, the top's sign-off of T43 (not recorded), SIGNOFF FAIL with 28 checks passed: slack at -1.7 ps in ``func`` and ``mbist`` at SS, one endpoint inside the MBIST controller (``element[2]`` to ``address[6]``), which the ECO had not reached, and levels, since no sign-off of the partition had run in that build folder.

The ready leg of ``u_channel2`` ran from the pin over 133 um of bare wire to its one load, an inverter of the controller's state decoder: 36 fF on the partition's port buffer, whose budget assumes 5 fF, about 80 ps more in the view's table. Repair never buffers a net that a block pin drives. ``mbist_ready`` now gets leg repeaters like the stream legs (commit ed3e363).

F17 and F18: the budget check counted outputs from the wrong clock
------------------------------------------------------------------

F17, flat timing of B10 in T43 with the check of R11, kept every budget of every group of every copy in every mode (worst setup budget slack +42.7 ps on the stream inputs of ``u_channel3``, hold +46.9 ps), and failed setup at SS in ``func`` and ``mbist`` by 1.7 ps on S37's path.

The partition's constraints count every budget from the ``at_mean_arrival`` register, and the timer takes that register's late arrival for each maximum delay and its early one for each minimum delay, at inputs and outputs alike (B10 at SS: 279.4 and 239.9 ps after the clock port's edge, read with ``report_checks`` on the port paths). The check counted an output's setup budget from the copy's early mean and its hold budget from the late one, so it gave the top the copy's late-to-early spread on both (67 to 69 ps at SS in F17). It now counts as the partition's constraints do (commit bcbde46). Run again on the same layout as F18, it fails: the setup budgets of ``mbist_ready`` on ``u_channel3`` (-16.7 ps, in ``shift``) and of ``scan_out`` on ``u_channel3`` (-3.1 ps, in ``func``, ``mbist`` and ``shift``) are broken. The flow's budget view read -4.2 ps on that ``scan_out`` path.

F18 also left only +7.2 ps of the hold budget of the output streams on ``u_channel2`` at FF. The top's flow read hold on the real fast view, so the fast budget view was added (commit 45a3901), and the copies are clocked at the top's mean instead of 15 ps after it (``block_clock_offset``, commit bcbde46): every failing path of T43's flow came out of a partition, and F17 left at least 42.7 ps of every input budget unused.

B11: the partition built again
------------------------------

B11 is the partition built from an empty build folder at af8697e, whose partition stages have the same inputs as those of 45a3901 and of B10 (3968e4a). Its stages ran at 8 threads beside T43 and T44, and were held stopped while T43's detailed routing ran. Every database, netlist, view and abstract equals B10's byte for byte (``detail_route.odb``, ``route_repair.odb``, ``final.odb``, ``final.def``, ``final.v``, the three timing views and both abstracts); the GDS and the SPEF differ only in their dates. Route repair took two rounds as in B10: +19.5 and +20.5 ps at SS, hold -3.3 and +6.0 ps at FF. S39, its sign-off at 45a3901 with ``--record``: SIGNOFF PASS, 28 checks, setup +20.5 ps, hold +6.0 ps, 114.71 mW, the figures of S34.

T44: both budget views
----------------------

T44 is the top at 45a3901 on B10's copy, with both budget views, leg repeaters on ``mbist_ready`` and ``block_clock_offset`` 0. Two earlier starts of it, at ed3e363 and bcbde46, were stopped in global placement when the budget check's fault and the hold budget of the output streams were found.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Result
   * - global and detailed placement
     - 239 s and 38 s; +0.2 ps at SS after detailed placement (ideal clock), 10,417 cells, 17.9% SLVT
   * - clock tree
     - 152 s; +3.0 ps at SS, hold 0.0 ps at FF on the fast budget view
   * - global route
     - 180 s; +3.3 ps at SS, no overflow; hold -19.0 ps at FF on 81 endpoints, which route repair takes
   * - detailed route
     - 2,620 s, no violation; -60.7 ps on 25 endpoints, worst inside the MBIST controller (``phase[1]`` to ``address[5]``), then ``u_channel1``'s output stream into ``u_stream_egress1``'s output clock gates (-44.4 ps)
   * - route repair
     - round 1: 19 hold buffers, -27.9 ps on 3 endpoints, hold +4.0 ps at FF (811 s); round 2: 5 hold buffers, +2.7 ps, hold +6.3 ps at FF (741 s)
   * - ECO
     - 12 cells inserted, +3.9 ps at SS, hold +5.6 ps at FF (908 s)

R12
---

R12 is B11 and T44 with their sign-offs and checks in one build folder, checked out at 45a3901. B11 and its sign-off S39 are above. T44's folder was copied in; every top stage's input stamp matched but finish's, whose input is the partition's GDS (B11's has other dates than B10's), so the finish stage ran again there; its database, DEF and netlist equal T44's byte for byte, and its GDS but for the dates. The top's sign-off, flat timing and the top's checks then ran side by side.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - Result
   * - S38, top sign-off (``--record``, 6 cores)
     - SIGNOFF PASS, 29 checks: setup +9.7 ps at SS, hold +6.4 ps, port skew 28.8 ps, ir 0.94% on VDD and 0.96% on VSS with each copy at 46.6 mW, power 200.4 mW
   * - F19, flat timing (``make -j 3 flat_timing``, 9 minutes)
     - PASS in all six runs: setup +9.7 ps at SS and hold +6.4 ps at FF in ``func``, ``mbist`` and ``shift``; every budget kept, least setup budget slack +3.6 ps (``mbist_ready`` of ``u_channel2``) and hold +0.2 ps (output streams of ``u_channel3`` at FF)
   * - partition checks
     - scan shift of 8 chains, four-state (152 cycles), targets (50.3%, 24.9% SLVT), macro pins +49.5 ps in ``func`` and ``mbist``, IR script 0.78% on VDD and 0.71% on VSS in ``func`` (42.3 mW) and ``mbist`` (32.7 mW), power budget 46.6 mW
   * - top checks
     - scan shift of 36 chains, four-state checks of the RTL and of T44's netlist with B11's in its four instances, targets (16.4% SLVT of 12,360 cells), IR script 0.93% and 1.07% in ``func``, both levels 1.71% and 1.79%
   * - MBIST on the routed netlists
     - PASS in 725 s: 6,775 cycles with every fail bit clear, 8,204 with the output stream stalled, and a planted stuck bit in ``u_channel2``'s sample buffer macro 5 sets exactly fail bit 31
   * - hand-off (``make handoff``)
     - PASS in 652 s, 19 steps: 12 files for each level, from B11 and T44
   * - release bars (``signoff run --release``)
     - S40, the partition: SIGNOFF PASS, 29 checks (drc 1,244 s, 4 cores); S41, the top: SIGNOFF PASS, 30 checks (drc 2,244 s, 6 cores), both at 45a3901 in R12's folder beside the local run of ``.ci/run``
   * - ``.ci/run`` on a clean checkout of 45a3901 with an empty HOME
     - 12 passed, 0 failed, 21 minutes beside the release bars

The budget slacks of F19, setup at SS and hold at FF, worst of the three modes, in ps:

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
