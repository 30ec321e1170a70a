N2: partition signed off, top 7 ps short on its views
=====================================================

Runs R1, T21 to T26, B4, flat timing F5 and F6 and sign-offs S10 to S12 of one session, on one machine with 15 cores, each flow run at 8 threads. The flow of commit bb49142 built B4, T25 and T26. T21 to T24 ran on that commit's working tree as it grew, on the views of the partition of run B3 (N1).

R1: make signoff from an empty build folder
-------------------------------------------

``make signoff`` of commit 5f5db88 (the flow of N1) in a new checkout with an empty build folder. The partition's build and sign-off gave the figures of B3 and S8 again to the digit (SIGNOFF OPEN, clocks: port skew 57.1 ps at SS), so the partition's flow repeats exactly at 8 threads. The top's did not: clock tree -129.2 ps (T19: -71.0 ps), global route -34.2 ps, detailed route -31.5 ps in 2,551 s. Its route repair crashed in the second round, in the resizer's buffer removal on a stream leg (signal 11 in ``rsz::UnbufferMove`` after RSZ-0075 on ``u_stream_ingress3.output_beat[64]``), so the top was not signed off and the steps that read the top's final database failed for want of it. Route repair now runs without buffer removal (commit bb49142).

Partition: port registers balanced
----------------------------------

On B3's routed partition the flow's own timing put the port registers between 40 ps before and 40 ps after their mean at SS, and the sign-off read 57.1 ps. The early ones were the gated leaves of the ingest and magnitude data registers. The late ones sat on the free tree, whose root net the re-hanging of late registers had loaded with 30 buffers (34 loads, 63 fF, 81 ps of slew), which made every register below it later. The clock tree step now balances the port registers by moves that are each timed and undone unless they help (``doc/plan.rst``, clocking). On B4's tree it took out one of the four delay buffers that the tree builder had put ahead of the free tree, which moved the worst port register from 42.9 to 34.8 ps from the mean on estimated wires, and tried and undid the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - B3, S8
     - B4, S10
   * - Port skew at SS, TT, FF (limit 44.45 ps)
     - 57.1, 49.0, 46.2 ps
     - 30.5, 27.1, 31.5 ps
   * - Setup, hold (all modes and corners)
     - +28.6 ps, +6.4 ps
     - +33.7 ps, +7.3 ps
   * - Clock slew at TT (limit 60 ps)
     - 42.1 ps
     - 40.4 ps
   * - Utilization, die
     - 50.3%, 18,845 um²
     - 50.1%, 18,845 um²
   * - Static IR drop (sign-off)
     - passes
     - 0.63%
   * - Verdict
     - SIGNOFF OPEN (clocks)
     - SIGNOFF PASS, 28 passed

S10 ran once with the clocks pending row in place, which the command then failed as a row under which nothing fails, and again with ``--record`` after the row was removed::

   pass port_skew/func/SS/clk 0.030498 ns (at most 0.04445), u_marks.write_register/CLK at 0.2271, mean 0.2576; 0 of 391 port registers over
   SIGNOFF PASS rochelle_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's view of the typical corner reads -9.9 ps of hold inside the view's own session (``views.log``), while the sign-off reads +10.9 ps at TT. That difference has not been read.

Top: legs, reset bypass gate and port registers
-----------------------------------------------

T19's worst paths ran on the stream legs. Reading them showed why: global placement's repair had put buffers on the legs, the bands had moved those that landed over a partition to the nearest band, and the leg repeaters then joined them up. One leg of the south pair (``u_channel1/out_tdata[49]`` to ``u_stream_egress1``) ran 660 um for a distance of 260 um, through the stack gap at x = 91 um and the south margin, and one of the north pair ended in a BUFx2 with 99 ps of slew at the partition pin. The leg script now takes the legs' buffers out before it places its repeaters (BUFx12f every 70 um), and the wires between the repeaters are kept from repair.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - T21
     - legs as above, scan legs after port buffering
     - clock tree -183.3 ps, global route -282.5 ps on 223 endpoints: ``u_reset_synchronizer.stage2`` to the ready ports and ``fail_register[34]``. The first gate of the synchronizer's bypass stood at x = 36.7 um, pulled toward ``test_mode`` at the west end of the south edge, 100 um from the synchronizer. T20 had the same paths at -290.9 ps, so this was its cause too
   * - T22
     - gates two deep behind the synchronizer held beside it, port balancing at the top
     - clock tree -100.8 ps on ``doppler_in_valid`` to the Doppler stage's clock gates: the second level held every clock gate enable that shares the reset term (``_3908_``) in the middle of the die
   * - T23
     - as T22 without port balancing at the top
     - global route -115.8 ps, the same enable paths
   * - T24
     - only the first bypass gate held
     - clock tree +8.9 ps, global route +3.6 ps, hold +2.6 ps at FF, no overflow. Port registers on estimated wires: 62 ps before to 21 ps after their mean (``channel3_rst_n``, ``u_doppler_stage1.valid`` and the fail stages of ``u_channel2`` on upper nets of the tree)
   * - T25
     - T24 with the port registers balanced (41 of them given a buffer of their own)
     - worst port register 22.1 ps from the mean on estimated wires; clock tree +8.9 ps, global route +2.4 ps, hold -0.5 ps at FF on one endpoint

T25 was built through finish on B3's views. Detailed routing took 4,532 s on seven cores that other runs shared and left -60.7 ps at SS on 25 endpoints: paths inside the MBIST controller in the south margin (``element[0]`` to ``element[2]``, x1 cells at up to 262 ps of slew, and a capture register 65 ps earlier than the launch, one of the port registers that the balance delayed), ``u_stream_egress0.ready`` into ``u_channel0`` (-49.3 ps) and one north leg (-37.2 ps). Route repair, without buffer removal, ended its first round at -2.6 ps and +5.8 ps of hold at FF and its second at +0.1 ps and +6.1 ps (``route_repair.log``). Its sign-off S11, with the pending rows of T19 still in place:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - T19, S9
     - T25, S11
   * - Setup at SS, hold (all modes and corners)
     - -47.7 ps on 20 endpoints, hold passes
     - +0.1 ps, +7.0 ps
   * - Partition pins over 80 ps of slew at SS
     - 11 (worst 137.2 ps)
     - none
   * - Port skew at SS (limit 44.45 ps)
     - 69.6 ps
     - 35.6 ps
   * - Static IR drop (sign-off, VSS)
     - 2.37%
     - 2.37%
   * - drc, lvs
     - pass (185 of 924 windows)
     - pass (258 rules)
   * - Verdict
     - FAIL: slack, clocks, electrical; open: ir, levels
     - FAIL only on the pending rows of slack, clocks and electrical, under which nothing fails, and on record (moved figures); open: ir, levels

::

   fail pending/*: nothing fails under the pending row rochelle_im:slack: remove the row
   fail drop/VSS: 2.3724 % (at most 2), 16.6 mV at u_channel2 (69.336, 239.409) [open: tool: ...]
   fail rochelle_channel build/signoff/rochelle_channel/report.json says OPEN

Those three pending rows are removed. Flat timing of B3 and T25 (run F5): ``func`` and ``mbist`` -27.4 ps setup at SS into the partitions, where F4 read -113.4 ps; hold passes at FF in every mode, and ``shift`` passes at both corners.

Top on B4's views
-----------------

Run T26 is the top of commit bb49142 on B4's views, in another build folder: clock tree -78.9 ps before repair, global route +3.8 ps with hold +4.6 ps at FF and no overflow, port registers 21.3 ps from their mean at worst on estimated wires. Detailed routing took 2,405 s at 8 threads (T19: 3,311 s) and ended at -32.1 ps on 18 endpoints, 36 ps below global route. Route repair needed two rounds and ended at 0.0 ps and +6.1 ps of hold at FF. A ``make channel-views top-finish`` in a checkout of commit de3891c on that build folder found every stage up to date, so the build is that commit's flow. Its sign-off S12 (``--record``) ends in SIGNOFF FAIL with 26 checks passed, among them electrical, clocks, drc, lvs and gatesim, and ``levels`` passing on B4's own SIGNOFF PASS (it failed only on its old pending row, now removed). It misses setup by 7.0 ps at SS on 13 endpoints, all input paths from ``range0_tdata`` to ``u_stream_ingress0.output_beat`` under the 400 ps budget, which route repair's own timing had at 0.0 ps. Its ``ir`` row stays open as a 'tool:' row at 2.36% on VSS::

   fail setup/func/SS: -0.007 ns (at most 0), range0_tdata[35] to u_stream_ingress0.output_beat[35]/D; 13 of 3986 endpoints miss, by 0.04545 ns in all

On B4 and T26 the top's scan shift passes on all 36 chains and the four-state check passes on the netlists; flat timing (run F6) reads -25.2 ps setup at SS in ``func`` and ``mbist`` and passes at FF and in ``shift`` at SS.

Own checks
----------

On B4's final database and netlist: scan shift of the 8 chains passes (590 or 591 flip-flops each), the four-state check of the partition netlist passes (152 cycles, no unknown control output; ``scan_out`` is counted and not judged, since each chain ends in an unreset register), and ``flow/ir_drop.tcl`` with the requirements' macro power reads 0.78% (VDD) and 0.71% (VSS) in ``func`` and in ``mbist`` against 1%, worst at the marks macro. MBIST on the routed netlists and the top's checks were not run on B4.

Not done
--------

* No ``make signoff`` of the final commit has run to its end: R1 stopped at the top's route repair, and B4, T25 and T26 were built stage by stage.
* The top on B4's views (T26) misses setup by 7.0 ps on 13 input paths; no ECO was run on it.
* MBIST on the routed netlists and the hand-off views were not run on B4 and T26.
* The cause of the 60 ps lost between global and detailed routing at the top is not read further than the paths above.
