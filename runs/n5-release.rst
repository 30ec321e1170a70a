N5: one make signoff from a clean checkout
==========================================

Runs R7 (with B6, S21, T32, S22 and F10), R8 (with T35, S23 and S24), T33 and T34, on a new machine (AMD EPYC, 15 cores, 47 GB) whose build folders started empty: none of the builds of earlier sessions were on it. The partition's stages ran at 8 threads, the top's heavy stages at 12 and its global placement at one.

Changes to the top's flow before the run
----------------------------------------

Commits 8304c74 and 14151a7 change only what the top's stages do. The partition's stages read the same settings and take the same branches as before, so that its build stays that of B5.

* Global placement of the top runs at one thread (``place_thread_count`` in the top's settings). At 8 threads the placer's parallel sums are taken in a different order in each run: R5 and R6 placed the same scan netlist differently from the first timing-driven iteration on, and R6 diverged (GPL-0305). At one thread, two runs of the top's global placement on the same inputs (T33 and T34, below) wrote the same database byte for byte, in 146 and 137 s.
* Global routing of the top estimates its wires with signal layer capacitances fitted to the extraction of T28 (``global_route_layer_capacitance``: M2 0.133, M3 0.191, M4 0.184, M5 0.218, M6 0.191, M7 0.177 fF/um), with the platform's resistances kept. With the platform's capacitances global routing read 14% less signal wire capacitance than the extraction, 27% less in the spine (N4, T30 and T31). ``set_layer_rc`` given only a capacitance sets the layer's resistance to zero in this OpenROAD, so the stage sets each corner's figures through the estimator's own command with the resistance that the corner already holds.
* Route repair of the top reads its constraints once the routed parasitics are in (``constraints_after_parasitics``), as the ECO stage and the sign-off do, so that the port budgets count from the sign-off's reference register. The partition's route repair keeps its order.
* The heavy stages take their thread count from the level's settings (``flow_thread_count``), 8 unless a level names its own; the top's run at 12, since they run once the partition is built.

Early placement of the top (T33, T34)
-------------------------------------

T33 and T34 are the top's stages through global placement on the abstract and timing view of the placed partition (``PARTITION_VIEWS=early``), in two checkouts of commit 14151a7 with the same partition placement, to see whether the top's placement repeats at one thread. Both wrote global_place.odb with the same SHA-256 (f4d8c193...), and the two logs differ only in their run times. T33 went on to detailed placement (+5.0 ps at SS with ideal clocks, hold +13.6 ps).

T33 stopped after detailed placement on those early views. Its later stages were run once more by hand, with the early view copied in place of the routed views, only to see the new stages run, and were stopped during detailed routing when the real top of R7 passed them. None of its figures counts.

make signoff run R7
-------------------

R7 is ``make signoff`` of commit 14151a7 in a new checkout with an empty build folder. A first start of it was killed by mistake during the partition's global placement and started again from an empty folder, so R7 is that second start. It took 3 h 40 min to the end of its last check.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Time (s)
     - Result
   * - Partition build (B6)
     - about 3,500
     - ``final.odb`` the same as B5's byte for byte (SHA-256 9282f4d1...); detailed routing 1,868 s, route repair one round (820 s: 4 hold buffers, setup +31.3 ps, hold +6.7 ps at FF)
   * - Partition sign-off (S21)
     - 536
     - SIGNOFF PASS with 28 checks, setup +33.7 ps, drc and lvs pass
   * - Top build (T32)
     - 4,265
     - global placement 125 s, clock tree -17.3 ps, global route -5.1 ps (hold +6.1 ps at FF), detailed routing 1,850 s to 0 violations and -28.6 ps, route repair two rounds to +7.3 ps and +6.2 ps hold at FF, ECO one round (7 cells)
   * - Top sign-off (S22)
     - 1,284
     - SIGNOFF FAIL with 26 checks passed: setup +6.7 ps and hold +5.8 ps over all modes and corners, drc and lvs pass; electrical fails on one pin, slack fails only on a pending row with nothing under it, ``ir`` open on its 'tool:' row
   * - Scan shift, both levels
     - 28, 114
     - PASS: 8 chains of 590 or 591 in the partition, 36 chains at the top with B6's netlist linked four times
   * - Four-state checks
     - 2, 10, 53
     - PASS
   * - MBIST on the routed netlists
     - 578
     - PASS: ``mbist`` done after 6,775 cycles, ``mbist_stall`` after 6,174, 8,204 and 6,174, every fail bit clear; the planted fault sets exactly fail bit 31
   * - Flat timing (F10)
     - 447
     - FAIL: ``func`` and ``mbist`` -8.8 ps at SS on 6 endpoints; FF and ``shift`` pass (hold +5.8 ps at FF)

Global route and detailed route of T32
--------------------------------------

With the fitted layer capacitances, global routing read -5.1 ps and detailed routing -28.6 ps on the same netlist, a loss of 23.5 ps where T27, R2 and T28 lost 40 to 58 ps with the platform's figures. The router took 10 iterations (6,073, 1,728, 1,553, 110, 76, then 1 for four iterations, then 0) in 1,850 s at 12 threads. Route repair, which now reads the constraints after the routed parasitics, repaired setup to +10.0 ps in its first round (70 cells resized or moved) and hold to +6.2 ps at FF in its second. Its own figure at the end (+7.3 ps) is 0.6 ps better than the sign-off's (+6.7 ps), where T28's route repair had read 10.7 ps better than S17.

Sign-off S22 of T32
-------------------

Setup and hold pass in every mode and corner, so the pending row of the top's slack had nothing left under it, and the command fails ``slack`` for that reason alone. ``electrical`` fails on one pin::

   fail slew/func/SS: 1 pins over; worst u_channel0/mbist_addr[1] 0.1084 ns (at most 0.08)

The ECO stage's own figures show the cause: its first round inserted 7 buffers on nets near their slew limit, and after those nets were routed again one partition input stood at 108 ps. The stage repeated only on a setup or hold miss, so it ended there. From commit f564002 it also repeats on a slew or capacitance violation.

The top's ``ir`` reads 2.36% on VSS (16.5 mV) and 1.69% on VDD. The worst point of each rail is a partition instance: the command gives each hardened block one node, on the supply stripe of its abstract nearest the block's centre (``u_channel2`` VSS at (69.336, 239.409), VDD at (69.336, 239.793)), and puts the block's whole current of its own sign-off (114.2 mW in S21) there. The next-worst points are the top's own cells in the spine at 6.7 mV. The row stays open as 'tool:'.

Flat timing F10
---------------

F10 is R7's flat timing of B6 and T32. The worst path runs from the top's ``u_stream_ingress3.output_valid`` through its four SLVT leg repeaters into ``u_channel3/in_tvalid`` and on to ``u_ingest.free_register``::

   clock network delay (propagated)    497.5   launch, u_stream_ingress3.output_valid
   u_channel3/input3585/Y              905.9   first cell inside the partition
   u_channel3/u_ingest.free_register/D 1260.4  data arrival
   clock network delay (propagated)    419.1   capture, 78 ps before the launch
   slack                               -8.8

The next ones are the north leg of ``u_channel3`` (``output_beat[64]`` to ``u_ingest.chirp[3]``, -7.7 ps) and the egress ``ready`` legs into the output FIFO clock gates of ``u_channel1`` and ``u_channel0`` (-2.7 and -2.2 ps). The top's sign-off, which times each partition by its view, reads these paths at least 6.7 ps better. The same path timed in OpenSTA on T35 with the view, the flow's libraries and the ECO stage's extraction reads +17.9 ps, with the partition's setup figure for ``in_tvalid`` at 199.1 ps. Flat timing's figure for the same part of the path is 226.0 ps (388.3 ps of data inside the partition, 29.5 ps of setup, less 191.8 ps of the partition's own clock tree), each delay derated by 5% late or early as the constraints set. Without the derate the partition's path gives 369.8 + 29.5 - 201.9 = 197.4 ps, within 2 ps of the view. So the views carry no on-chip variation derate, and the top reads every path into a partition about 5% of the partition's own path short:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``u_stream_ingress3.output_valid`` to ``u_channel3``
     - Top with the view
     - Flat, derated
     - Flat, no derate
   * - Setup figure of the partition's side (ps)
     - 199.1
     - 226.0
     - 197.4
   * - Slack (ps)
     - +17.9
     - -8.8
     - -

The 197.4 ps is computed from the flat path's delays divided by 1.05 and 0.95, not timed.

make signoff run R8
-------------------

Commit f564002 lets the ECO stage repeat while a slew or capacitance violation is left, and removes the pending row of the top's slack. R8 is ``make signoff`` of that commit in a new checkout whose build folder holds a copy of R7's with the ECO stage's and finish's files taken out. The partition's stages and the top's up to route repair were up to date, so make ran the top's ECO stage and finish (T35) and then every sign-off and check of the script.

T35's ECO round 1 repeated T32's (7 buffers, one slew violation after routing), and round 2 buffered the one net (1 cell, 2 nets routed again, 628 s), leaving no slew or capacitance violation, setup +7.1 ps at SS and hold +6.4 ps at FF in the stage's own timing.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Time (s)
     - Result
   * - Partition sign-off (S23)
     - 625
     - SIGNOFF PASS with 28 checks, the figures of S21
   * - Top build (T35)
     - 1,371
     - ECO stage two rounds and finish
   * - Top sign-off (S24)
     - 1,205
     - SIGNOFF OPEN with 28 checks passed: setup +6.7 ps, hold +5.8 ps, port skew 32.5 ps at SS and 35.9 ps at FF, electrical, drc and lvs pass; ``ir`` open on its 'tool:' row (2.36% on VSS)
   * - Scan shift, both levels
     - 18, 93
     - PASS, 8 and 36 chains
   * - Four-state checks
     - 2, 9, 43
     - PASS
   * - MBIST on the routed netlists
     - 392
     - PASS, the counts of R7
   * - Flat timing (F11)
     - 438
     - FAIL, the figures of F10: the one buffer of round 2 lies on no failing path
   * - Floorplan targets, both levels
     - 781, 295
     - PASS (3 and 4 targets)
   * - Static IR drop (own script)
     - about 460
     - PASS: partition 0.78% and 0.71%; top 1.06% and 1.06% in ``func``, 1.06% and 0.93% in ``mbist``; both levels 1.84% at worst
   * - Hand-off views
     - 353
     - PASS, 19 steps

R8 ends with 12 steps passed and 2 failed, the top's sign-off (SIGNOFF OPEN counts as failed, since only SIGNOFF PASS is signed off) and flat timing.

Not done
--------

* A ``make signoff`` of commit f564002 from an empty build folder. R8 reused R7's build up to the top's route repair, so it is not a run from a clean checkout, and release 1.0 is not made.
* ``signoff run --release``: the top's ``ir`` stays open, and the release bars allow no open item.
* Flat timing: the six paths that F10 and F11 miss by up to 8.8 ps are seen only in flat timing. Neither the top's repair nor its sign-off times them whole, since both read each partition as its view. The views carry no on-chip variation derate (above). A fix needs views whose figures carry the derate of the partition's own clock and data paths, or a matching derate on the view's checks in the top's constraints; neither is built.
* The partition's stages still read the constraints before the routed parasitics, and ``flow/eco.tcl`` still repeats route repair's re-routing code; both need a change of the partition's stages and so a new partition build.
* R7's first start was killed by a command of this session that matched its recipe's shell, and was started again from an empty folder. Nothing of the first start is in R7.
