N4: top sign-off correlation and timing ECO
===========================================

Runs S17, F8, S18, S19, R6, T29, T30, T31, S20 and F9, on the machine of N3's last session (Xeon at 2.0 GHz, 15 cores), each flow run at 8 threads. The build folders of R4 and R5 were still on the machine, so T28 was taken up where the previous session had stopped it.

T28 finished, sign-off S17 and flat timing F8
---------------------------------------------

T28's route repair had written its first round's database and extraction when its second round was stopped, so ``make top-finish`` in the same checkout found route repair up to date and finished the top from the first round's database (setup +9.4 ps, hold +5.6 ps at FF in the flow's own timing). The second round never ran on T28, so this database is not what a full run of the same flow gives.

Sign-off S17 of that top ends in SIGNOFF FAIL with 26 checks passed. Slack misses by 1.3 ps in ``func`` and ``mbist`` at SS on 3 endpoints, all input ports of the range streams into ingress registers (``range2_tdata[60]`` to ``u_stream_ingress2.output_beat[63]``), and electrical finds one pin over the 320 ps slew limit (``_4646_/A`` at 322.4 ps). Hold is +8.9 ps at FF. ``ir`` stays open on its 'tool:' row (2.36% on VSS). drc, lvs, equiv, clocks, crossings, bench, gatesim, coverage and mutants pass; drc took 4,410 s at 8 jobs beside other runs::

   fail setup/func/SS: -0.001345 ns (at least 0), range2_tdata[60] to u_stream_ingress2.output_beat[63]/D; 3 of 3986 endpoints miss, by 0.0018 ns in all
   fail slew/func/SS: 1 pins over; worst _4646_/A 0.3224 ns (at most 0.32)
   SIGNOFF FAIL rochelle_im (not signed off): 26 passed; failed: slack, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing F8 on B5 and that top (``make flat_timing`` into a folder of its own) passes at FF in every mode (hold +7.3 ps) and in ``shift``, and misses by 5.6 ps at SS in ``func`` and ``mbist`` on 8 endpoints. The north leg that F7 missed by 9.1 ps now passes, with its SLVT repeaters. The worst paths now run from the top's ``u_stream_egress2.ready`` and ``u_stream_egress0.ready`` into the clock gates of the partition's output FIFO (``u_output_fifo.g_entry[3].u_gate.u_icg``, through ``out_tready``) and from ``u_stream_ingress2.output_valid`` into ``u_channel2/u_ingest.free_register``.

Why route repair read +9.4 ps where the sign-off read -1.3 ps
--------------------------------------------------------------

The same path, timed in OpenSTA with the flow's libraries and T28's final database, reads +9.4 ps with the flow's extraction and +9.4 ps with the sign-off's own extraction, with both corners loaded and with the slow one alone, and with the kit's sequential Liberty and with a copy whose clock gate arcs have no ``when`` condition. The launch side differs: the input delay counts from a reference register, which the constraints pick as the register nearest the mean clock arrival (``at_mean_arrival``) at the moment they are read. The flow reads the constraints before the routed parasitics, so it picked ``u_doppler_stage2.data[112]``, clocked at 483.8 ps, where the sign-off, which reads the parasitics first, picked ``u_stream_ingress2.skid_beat[44]`` at 494.5 ps. Read after the parasitics in the flow, the constraints give -1.3 ps on that path, setup -1.26 ps overall, and hold +8.9 ps at FF, the sign-off's figures. Every stage after the clock tree at both levels reads its constraints before its parasitics, so each of them has counted port budgets from a register other than the sign-off's.

Timing ECO on the routed top (T29)
----------------------------------

The top's flow now has an ``eco`` stage between route repair and finish (``flow/eco.tcl``). It reads route repair's database and extraction, then the constraints, and repairs slew and capacitance (3% margin), setup (5 ps) and hold (3 ps) by sizing and buffering, legalizes the changed cells with all others locked, and routes the changed nets again. Two first attempts failed and are kept in the history: one that set the cut layers' resistance (the database already holds the platform's via resistance in ohms), and one that extracted again before routing, which dropped the router's patches and left 415,158 violations at half of the router's first pass. T29 is this stage on T28's route repair database, in a new checkout whose build folder holds a copy of R5's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Flow's own timing (mode ``flow``)
     - Before (T28's route repair)
     - Round 1
     - Round 2
   * - Setup at SS
     - -1.3 ps
     - -2.5 ps
     - -0.1 ps on 2 endpoints
   * - Hold at FF
     - +8.9 ps
     - -5.5 ps
     - +5.7 ps
   * - Slew violations
     - 1
     - 0
     - 0
   * - Changes
     - -
     - 7 buffers on 6 nets (slew), 4 cells resized, 2 pin swaps; 25 nets routed again
     - 1 hold buffer, 2 cells resized; 12 nets routed again
   * - Run time
     - -
     - 2,508 s
     - 2,379 s

The timing before the ECO equals S17's figure for figure, so the stage now reads what the sign-off reads. Round 1 was made by ``make top-finish`` at commit 50536fe. Its re-routing left hold at FF at -5.5 ps on a scan path between two gated branches of ``u_stream_egress2`` (``output_data[44]`` to ``output_data[55]``, launch 284.3 ps, capture 327.4 ps), with the clock nets and clock gates kept out of the repair, and setup 1.2 ps worse than before on another range-stream input. That commit's stage had one round, so rounds came into it with commit c10cf8c, and round 2 was run by hand with that commit's ``flow/eco.tcl`` (``ECO_ROUND=2``, otherwise the Makefile's command), because a new run of the stage by ``make`` would have begun again at round 1. Its round 1 is the code that ran. Round 2 asked for a third round (setup -0.1 ps), which was stopped so that the top could be signed off in the session, and the top was finished from round 2's database by hand with the Makefile's command.

Sign-off S20 of T29 (``signoff run --record``, 8 jobs) reads setup -0.2 ps at SS in ``func`` and ``mbist`` on 2 endpoints, ``range3_tdata[17]`` to ``u_stream_ingress3.skid_beat[63]``, and electrical now passes::

   fail setup/func/SS: -0.000209 ns (at least 0), range3_tdata[17] to u_stream_ingress3.skid_beat[63]/D; 2 of 3986 endpoints miss, by 0.000337 ns in all
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  drc          3 of 3 items passed, 2366 s
   SIGNOFF FAIL rochelle_im (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Hold is +6.3 ps at FF. drc (258 rules), lvs, equiv, clocks, crossings, bench, gatesim, coverage and mutants pass, and ``ir`` reads 2.36% on VSS as in S17, open on its 'tool:' row.

Both remaining paths run from a range-stream input port through its hold buffer (``HB4xp67``, 114 ps at SS) and five gates into ``u_stream_ingress3.skid_beat[63]``, whose clock branch behind the stream's skid clock gate arrives 54 ps before the register from which the port budgets count (440.7 against 494.5 ps). The hold buffer serves the hold check of the same input.

Global route with calibrated layer capacitance (T30, T31)
---------------------------------------------------------

T28's global route and detailed route databases, read on the same netlist, show where detailed routing loses its 40 to 58 ps. The global route estimate, which uses the platform's layer capacitances, reads 14% less signal wire capacitance than the extraction (0.160 against 0.193 fF/um), and 27% less in the spine, where 79% of it is coupling. Resistance agrees within 2%, and the detailed routes are 5% shorter than the global ones. On the worst 10 endpoints, 39 of the 54 ps lost are cell delay from the added load, 10 ps wire delay and 2 ps clock latency. The worst paths are the MBIST controller's next-state logic, 13 levels of x1 gates between registers in the south margin, whose gates stand up to 32 um up the spine. Route repair times changed nets by wire load models, so it repairs by sizing only (RSZ-0075 on every buffering move).

T30 and T31 are the top's global route stage run again from T28's clock tree database in a separate folder, at 4 threads: T30 unchanged and T31 with the signal layers' capacitances set to values fitted to T28's extraction (M2 0.133, M3 0.191, M4 0.184, M5 0.218, M6 0.191, M7 0.177 fF/um).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route, flow's own timing
     - T30 (platform figures)
     - T31 (fitted figures)
   * - Setup at SS
     - +2.7 ps, 0 endpoints (T28's figure)
     - -1.8 ps, 2 endpoints
   * - Hold at FF
     - +9.4 ps
     - +8.4 ps
   * - Cells, cell area
     - 11,594, 2,156.7 um²
     - 11,614, 2,160.2 um²
   * - ``u_mbist_controller.address[5]``
     - +28.6 ps (T28's detailed route -55.5 ps)
     - +15.6 ps, after two buffers on ``element[0]``

With the fitted figures the controller's paths fall inside the stage's repair margin and are repaired at once, but the estimate still reads them 30 to 89 ps better than T28's extraction, and the higher M5 and M7 capacitance brings slew repairs on the feedthrough. From the per-endpoint errors, T31 would read about -41 ps after detailed routing on ``address[5]``. T31 was not routed further, and the calibration is not in the flow.

The project's checks on T29 and B5
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Scan shift, top (``make top-scan_shift``)
     - PASS, 36 chains with the routed partition linked four times
   * - Four-state check, top
     - PASS
   * - MBIST on the routed netlists (``make mbist_gatesim``)
     - PASS: ``mbist`` done after 6,775 cycles with no fail bit; ``mbist_stall`` 6,174, 8,204 with the cube held off, and 6,174 after restart; the planted stuck-at fault sets exactly fail bit 31 (channel 2, sample buffer macro 5)
   * - Floorplan targets, top
     - PASS: aspect ratio 1.175, gaps 6.912 to 11.664 um, SLVT share 17.2% (2,006 of 11,630)
   * - Static IR drop (``make ir_drop``)
     - PASS: top 1.05% (VDD) and 1.06% (VSS) in ``func``, 1.05% and 0.95% in ``mbist``; both levels 1.84% at worst; partition 0.78% and 0.71%
   * - Flat timing (F9)
     - FAIL at SS in ``func`` and ``mbist`` (-5.6 ps, 7 endpoints); PASS at FF and in ``shift``
   * - Hand-off views (``make handoff``)
     - PASS, 19 steps: views of both levels at three corners, the constraints of each mode with their read-back, and the file list

make signoff run R6
-------------------

R6 is ``make signoff`` of commit d7fbf1b in a new checkout whose build folder held a copy of R4's partition. The flow found the partition up to date, and its sign-off S19 ends in SIGNOFF PASS with 28 checks (2,218 s at 4 jobs). The top's global placement then stopped with GPL-0305 (the placer diverged, placement area +76.8% from timing-driven sizing). Its synthesis, floorplan, grid and scan netlist are the same as R5's byte for byte, and the two placements differ from the first timing-driven iteration on (iteration 368: HPWL 252,603,264 against 252,595,794), so the top's global placement does not repeat at 8 threads and can fail. R6 reached neither the top's layout nor its sign-off.

S18 is the partition's sign-off in T29's checkout, where finish ran again on B5's route repair database because ``flow/finish.tcl`` changed: the same ``final.odb`` byte for byte, a new GDS stream, SIGNOFF PASS with 28 checks.

Not done
--------

* The third round of the ECO stage on T29, and a full ``make top-finish`` of the stage with rounds.
* A ``make signoff`` that reaches the top's sign-off.
* Reading the constraints after the routed parasitics in the flow's other stages, and calibrated layer capacitances at global route.
