Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slack is at SS, 0.63 V, 100 C, in ``func`` unless the row says otherwise. Before the clock tree the clock is ideal. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 16 9 9 9 9 9 12

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - P1
     - ``rochelle_channel``
     - 157a5e3
     - detailed placement
     - +75.1
     - 0
     - +9.7
     - -
     - -
     - 21,163 die, 4,929 cells
   * - P2
     - ``rochelle_channel``
     - 23e568d
     - detailed placement
     - +29.8
     - 0
     - +12.1
     - -
     - -
     - 21,163 die, 4,674 cells (synthesis)
   * - T1
     - ``rochelle_im``
     - 23e568d
     - detailed placement
     - +2.5
     - 0
     - +21.7
     - -
     - -
     - 99,632 die
   * - T2
     - ``rochelle_im``
     - 23e568d + fail registers
     - detailed placement
     - +10.2
     - 0
     - +20.9
     - -
     - -
     - 99,632 die
   * - B1
     - ``rochelle_channel``
     - 7b2ad02
     - detailed routing, GDS
     - +30.1
     - 0
     - +16.3 SS, -12.8 FF
     - 0
     - 0
     - 21,163 die, 44.5% utilization
   * - S1
     - ``rochelle_channel``
     - 7b2ad02
     - full sign-off of B1
     - +22.2
     - 0
     - -12.8 FF
     - 0
     - 0 judged
     - 21,163 die
   * - T3
     - ``rochelle_im``
     - 4f06bee
     - clock tree, global routing stopped
     - -63.3
     - -89.7
     - +20.2 SS, +11.0 FF
     - about 18,500
     - -
     - 99,632 die
   * - S2
     - ``rochelle_channel``
     - 7e946ee
     - full sign-off of B1, recorded
     - +22.2
     - 0
     - -12.8 FF
     - 0
     - 0 judged
     - 21,163 die, 5,442 cells
   * - T4
     - ``rochelle_im``
     - cb3e9cb
     - clock tree, global routing in progress
     - -191.7
     - -1,845.5
     - +27.5 SS, -5.9 FF
     - not converged when recorded
     - -
     - 101,419 die, 1,929 cells
   * - R1
     - ``rochelle_channel``
     - d8af9a9
     - hold repair on the routed database, two rounds
     - +30.0
     - 0
     - +16.4 SS, +5.8 FF
     - -
     - 0
     - 21,163 die, 44.5% utilization
   * - S3
     - ``rochelle_channel``
     - 12049d9
     - full sign-off of R1, recorded
     - +22.2
     - 0
     - +5.8 FF
     - 0
     - 0 judged
     - 21,163 die, 5,442 cells
   * - F1
     - both levels, flat
     - 84215b4
     - flat timing, routed partition and top after its tree
     - -251.1
     - -7,268.1
     - +18.3 SS, -5.9 FF
     - -
     - -
     - -
   * - T5
     - ``rochelle_im``
     - 05689d1
     - clock tree, MBIST controller in the middle of the spine
     - -131.9
     - -1,220.3
     - +10.1 SS, -29.3 FF
     - -
     - -
     - 101,419 die, 1,865 cells
   * - M1
     - ``rochelle_channel``
     - c6e3631
     - ``make signoff`` from a clean checkout: partition to its views, then its sign-off, recorded
     - +22.2
     - 0
     - +5.8 FF
     - 0
     - 0 judged
     - 21,163 die, 5,442 cells
   * - T6
     - ``rochelle_im``
     - 9e22c53
     - clock tree, feedthrough on M7 over the partitions
     - -58.9
     - -174.7
     - -4.6 SS, -39.3 FF
     - 14,470 first pass
     - -
     - 101,419 die, 1,707 cells
   * - T7
     - ``rochelle_im``
     - 1ede876
     - clock tree, cells in the spine
     - +5.1
     - 0
     - +0.6 SS, -37.6 FF
     - 7,954 first pass
     - -
     - 101,419 die, 1,665 cells
   * - T8
     - ``rochelle_im``
     - e493ad5
     - global route after two rip-up iterations, repair on its parasitics
     - -4.8
     - -5.9
     - +16.5 SS, -4.6 FF
     - 3,378, 4,152 after repair
     - -
     - 101,419 die, 1,707 cells
   * - T9
     - ``rochelle_im``
     - 508f527
     - detailed routing, 3rd optimization iteration, not finished; north pair on the M6 grid (clock tree: +4.1 ps, hold -33.4 ps at FF; slack and overflow here after global routing)
     - -3.0
     - -3.0
     - +13.0 SS, -2.0 FF
     - 3,828, 3,942 after repair
     - 13,249 router violations after the 2nd iteration
     - 101,419 die, 1,731 cells
   * - T10
     - ``rochelle_im``
     - 2c62938
     - detailed routing stopped at its 12th optimization iteration; the partition's own M6 wiring as the top's obstructions (slack and overflow here after global routing and its repair)
     - +2.3
     - 0
     - +16.0 SS, +4.2 FF
     - 110, 190 after repair
     - 628 router violations after the 11th iteration, all in the spine south of the gap
     - 101,419 die, 1,739 cells
   * - M2
     - both
     - 2c62938
     - ``make signoff``: partition to its views and its sign-off (27 passed, ir open), top through global routing as T10, stopped in detailed routing
     - +22.2 partition
     - 0
     - +5.8 FF partition
     - 190 top
     - 0 judged partition
     - as M1 and T10
   * - T11
     - ``rochelle_im``
     - f787801
     - routed, route repair's first round, GDS; feedthrough chains at their stage 1 registers (global route: -23.1 ps, 3 overflow; detailed route: -57.1 ps, hold -43.3 ps at FF)
     - -7.1
     - -38.8
     - +15.1 SS, +0.5 FF
     - 3, 4 after repair
     - 0 router violations
     - 101,419 die, 1,760 cells
   * - S4
     - ``rochelle_channel``
     - ab47378
     - sign-off of the partition that T11 reads: 27 passed, ir open
     - +22.2
     - 0
     - +5.8 FF
     - -
     - 0 judged
     - 21,163 die, 5,442 cells
   * - S5
     - ``rochelle_im``
     - ab47378
     - sign-off of T11 after route repair's first round, all modes
     - -16.0
     - -121.8
     - +0.5 FF
     - -
     - 69 judged markers on 210 of 1,050 windows; routing clean; 1 LVS short group
     - 101,419 die
   * - F2
     - both
     - ab47378
     - flat timing of T11 and the partition, routed and extracted; ``func`` and ``mbist`` here, ``shift`` passes
     - -110.3
     - -1,558.9
     - +15.1 SS, -4.4 FF
     - -
     - -
     - 178,846 cells linked
   * - T13
     - ``rochelle_im``
     - e850d36 + fanout tree net names
     - detailed routing stopped in its second iteration (slack and overflow after global routing)
     - -18.9
     - -
     - -
     - 6
     - 1,214 router violations after the 1st iteration
     - 101,419 die
   * - T14
     - ``rochelle_im``
     - e3953a2 to 90e2ac9
     - routed, route repair's first round, GDS; grid off the partitions, feedthrough columns, 80 ps partition input budget (global route: -0.6 ps, no overflow; detailed route: -68.6 ps, hold -8.2 ps at FF)
     - -20.3
     - -
     - -2.9 FF
     - 0
     - 0 router violations
     - 101,419 die
   * - S6
     - ``rochelle_im``
     - 92310cd
     - sign-off of T14, all modes; drc, levels and the verdict not read (machine replaced)
     - -36.1
     - -183
     - -2.9 FF
     - -
     - LVS clean; drc not read
     - 101,419 die
   * - T15
     - ``rochelle_im``
     - 92310cd
     - routed, route repair's first round, on T14's placement; clock tree with stranded registers on nearby leaf nets (global route: -10.3 ps, no overflow)
     - -49.5
     - -
     - +4.6 FF
     - 0
     - 0 router violations
     - 101,419 die
   * - M3
     - both
     - 92310cd
     - ``make signoff`` on a new machine: partition to its views and its sign-off (27 passed, ir open), top through global routing as T15, detailed routing running when recorded
     - +22.2 partition, -10.3 top at global route
     - 0
     - +5.8 FF partition
     - 0 top
     - 0 judged partition
     - 21,163 and 101,419 die
   * - B2
     - ``rochelle_channel``
     - b8b3740 + outline and M5 straps
     - detailed routing, views (``runs/n1-fifty-percent-outline.rst``)
     - +10.7
     - 0
     - +6.0 FF
     - 0
     - 12 M4.S.2 (M4 rules on the whole GDS)
     - 18,845 die, 50.0%
   * - S7
     - ``rochelle_channel``
     - as B2
     - full sign-off of B2: 26 passed, clocks failed (port skew 47.6 ps, one clock pin at 82.9 ps of slew)
     - +10.7
     - 0
     - +6.0 FF
     - 0
     - 0 judged
     - 18,845 die
   * - B3
     - ``rochelle_channel``
     - 8d3a97f
     - detailed routing, route repair, views
     - +27.8
     - 0
     - +6.4 FF
     - 0
     - 0 (M4 rules on the whole GDS)
     - 18,845 die, 50.3%
   * - S8
     - ``rochelle_channel``
     - 8d3a97f
     - full sign-off of B3 with ``--record``: 27 passed, clocks open (port skew 57.1 ps)
     - +28.6
     - 0
     - +6.4 FF
     - 0
     - 0 judged
     - 18,845 die
   * - T19
     - ``rochelle_im``
     - 8d3a97f
     - GDS on B3's views; global route -1.6 ps, detailed route -68.9 ps (55 min), route repair round 1
     - -47.7
     - -334.0
     - +6.1 FF
     - 0
     - 0 router violations
     - 91,242 die
   * - S9
     - ``rochelle_im``
     - 8d3a97f
     - full sign-off of T19 with ``--record`` (``runs/n1-fifty-percent-outline.rst``)
     - -47.7
     - -257.5
     - passes
     - 0
     - see record
     - 91,242 die
   * - F3
     - both
     - 8d3a97f
     - flat timing of B3 and T19
     - -113.4
     - -5,898.8
     - -33.0 FF
     - -
     - -
     - -
   * - T20
     - ``rochelle_im``
     - 7738370 (reverted)
     - global route on B3's views, leg repeaters at the legs' ends and on the scan ports' nets
     - -290.9
     - -3,614.9
     - +9.3 FF
     - 0
     - -
     - 91,242 die
   * - F4
     - both
     - 8d3a97f, script c033e59
     - flat timing of B3 and T19 with the top's own port reference, every register clocked in ``shift``, and each copy's budget slack (record F4)
     - -113.4
     - -5,391.7
     - +6.4 FF
     - -
     - -
     - -
   * - R1
     - both
     - 5f5db88
     - ``make signoff`` from an empty build folder: the partition (B3 again) and its sign-off, then the top up to route repair, whose second round crashed in the resizer
     - -31.5 top DR
     - -317.7
     - +4.5 FF
     - 0
     - -
     - -
   * - T21
     - ``rochelle_im``
     - working tree of bb49142
     - global route on B3's views, legs with their buffers taken out and their wires kept from repair, scan legs after port buffering
     - -282.5
     - -10,216.5
     - +4.9 FF
     - 0
     - -
     - 91,242 die
   * - T22
     - ``rochelle_im``
     - working tree
     - clock tree, T21 with the gates two deep behind the reset synchronizer held beside it
     - -100.8
     - -1,740.9
     - +8.8 FF
     - -
     - -
     - 91,242 die
   * - T23
     - ``rochelle_im``
     - working tree
     - global route, T22 without port balancing at the top
     - -115.8
     - -1,745.0
     - +2.9 FF
     - 0
     - -
     - 91,242 die
   * - T24
     - ``rochelle_im``
     - working tree
     - global route, T23 with only the first bypass gate held
     - +3.6
     - 0
     - +2.6 FF
     - 0
     - -
     - 91,242 die
   * - T25
     - ``rochelle_im``
     - bb49142
     - global route, T24 with the port registers balanced (41 buffers)
     - +2.4
     - 0
     - -0.5 FF
     - 0
     - -
     - 91,242 die
   * - B4
     - ``rochelle_channel``
     - bb49142
     - finish and views, port registers balanced at the clock tree (worst 34.8 ps from their mean on estimated wires, 42.9 before); global route +8.2 ps, detailed route +31.3 ps
     - +31.3
     - 0
     - +4.7 FF
     - 0
     - -
     - 18,845 die
   * - S10
     - ``rochelle_channel``
     - bb49142
     - ``signoff run --record`` of B4 routed, with its views
     - +33.7
     - 0
     - +7.3 FF
     - 0
     - 0
     - 18,845 die, 50.1%
   * - T25 final
     - ``rochelle_im``
     - bb49142
     - finish on B3's views: detailed route -60.7 ps in 4,532 s on shared cores, route repair in two rounds
     - +0.1
     - 0
     - +6.1 FF
     - 0
     - -
     - 91,242 die
   * - S11
     - ``rochelle_im``
     - bb49142
     - ``signoff run`` of T25: 24 passed; slack, electrical and clocks pass under their old pending rows; ir (tool) and levels open; record figures moved
     - +0.1
     - 0
     - +7.0
     - 0
     - 0
     - 91,242 die, port skew 35.6 ps
   * - F5
     - both
     - bb49142
     - flat timing of B3 and T25
     - -27.4
     - -
     - +2.0 FF
     - -
     - -
     - -
   * - T26
     - ``rochelle_im``
     - bb49142
     - top on B4's views, in another build folder: finish; global route +3.8 ps, detailed route -32.1 ps in 2,405 s, route repair in two rounds
     - 0.0
     - 0
     - +4.6 FF
     - 0
     - -
     - 91,242 die
   * - S12
     - ``rochelle_im``
     - de3891c
     - ``signoff run --record`` of T26 on B4's views: slack misses, ir open (tool), the rest as in the record
     - -7.0
     - -45.5
     - passes
     - 0
     - 0
     - 91,242 die
   * - F6
     - both
     - de3891c
     - flat timing of B4 and T26
     - -25.2
     - -
     - passes
     - -
     - -
     - -
   * - T27
     - ``rochelle_im``
     - 96b7ccb
     - top on B4's views, rebuilt from the floorplan in another build folder: global route +5.5 ps, detailed route -42.9 ps, route repair in one round
     - +2.3
     - -
     - +7.2 FF
     - -
     - -
     - 91,242 die
   * - S13
     - ``rochelle_im``
     - 96b7ccb
     - ``signoff run --only slack,electrical,clocks`` of T27: electrical and clocks pass, slack fails only on its pending row
     - +2.3
     - -
     - +7.7
     - -
     - -
     - -
   * - F7
     - both
     - 96b7ccb
     - flat timing of B4 and T27: ``func`` and ``mbist`` miss on 5 endpoints of one north leg
     - -9.1
     - -
     - +5.1 FF
     - -
     - -
     - -
   * - R2
     - both
     - 96b7ccb
     - ``make signoff`` from an empty build folder: partition as B4 byte for byte, SIGNOFF PASS (28); top global route -1.4 ps, detailed route -50.3 ps, stopped in route repair by the machine's shutdown
     - -50.3
     - -
     - -
     - -
     - -
     - -
   * - R3
     - both
     - 65f4a85
     - ``make signoff`` on a copy of R2's partition: partition SIGNOFF PASS (28); top global route +3.9 ps, stopped in detailed routing by the machine's shutdown
     - +3.9
     - -
     - -
     - -
     - -
     - -
   * - B5
     - ``rochelle_channel``
     - 65f4a85
     - partition of R4 from an empty build folder, through views: netlist and views those of B4 byte for byte; R5's partition the same
     - +31.3
     - 0
     - +6.7 FF
     - -
     - 0
     - 18,845 die, 50.1%
   * - S14
     - ``rochelle_channel``
     - 65f4a85
     - ``signoff run --record`` of B5 in ``make signoff`` (R4): SIGNOFF PASS, 28 checks
     - +33.7
     - 0
     - +7.3
     - 0
     - 0
     - 18,845 die
   * - S15
     - ``rochelle_channel``
     - 65f4a85
     - ``signoff run --release`` of B5: SIGNOFF PASS, 29 checks
     - +33.7
     - 0
     - +7.3
     - 0
     - 0
     - 18,845 die
   * - S16
     - ``rochelle_channel``
     - 65f4a85
     - ``signoff run --record`` of R5's partition, by hand at 4 jobs: SIGNOFF PASS, 28 checks
     - +33.7
     - 0
     - +7.3
     - 0
     - 0
     - 18,845 die
   * - R4
     - both
     - 65f4a85
     - ``make signoff`` from an empty build folder: B5, S14; top global route +4.9 ps, stopped in detailed routing to free the cores for T28
     - +4.9
     - -
     - -
     - -
     - -
     - -
   * - T28
     - ``rochelle_im``
     - 65f4a85
     - top of R5 by ``make top-finish`` on its partition: global route +2.7 ps, detailed route -55.5 ps in about 130 minutes beside R4, route repair's first round +9.4 ps and hold +5.6 ps at FF in 2,591 s; stopped in the second round
     - +9.4
     - 0
     - +5.6 FF
     - -
     - 0
     - 91,242 die
   * - R5
     - both
     - 65f4a85
     - ``make signoff`` from an empty build folder, stopped as its partition's sign-off began; partition as B5 byte for byte, then S16 and T28 by hand in the same checkout
     - +9.4
     - -
     - +5.6 FF
     - -
     - -
     - -
   * - S17
     - ``rochelle_im``
     - 65f4a85
     - ``signoff run --record`` of T28, finished on route repair's first round: SIGNOFF FAIL, slack -1.3 ps on 3 range-stream input ports, one pin 2.4 ps over the slew limit, ``ir`` open on its 'tool:' row; 26 checks pass, drc and lvs among them
     - -1.3
     - -1.8
     - +8.9 FF
     - 0
     - 0
     - 91,242 die
   * - F8
     - both
     - 65f4a85
     - flat timing of B5 and S17's top: ``func`` and ``mbist`` miss at SS on 8 endpoints (egress ``ready`` into the partitions' output FIFO clock gates, ingress ``output_valid`` into ``u_ingest``); FF and ``shift`` pass
     - -5.6
     - -16.4
     - +7.3 FF
     - -
     - -
     - -
   * - S19
     - ``rochelle_channel``
     - d7fbf1b
     - ``signoff run --record`` in ``make signoff`` R6, on a copy of B5: SIGNOFF PASS, 28 checks
     - +33.7
     - 0
     - +7.3
     - 0
     - 0
     - 18,845 die
   * - R6
     - both
     - d7fbf1b
     - ``make signoff`` on a copy of R4's partition: S19; the top's global placement diverged (GPL-0305) on the same scan netlist as R5, so the top was not built
     - -
     - -
     - -
     - -
     - -
     - -
   * - S18
     - ``rochelle_channel``
     - d7fbf1b
     - ``signoff run --record`` in T29's checkout, after finish ran again on B5's route repair database (same ``final.odb``, new stream): SIGNOFF PASS, 28 checks
     - +33.7
     - 0
     - +7.3
     - 0
     - 0
     - 18,845 die
   * - T30
     - ``rochelle_im``
     - fecbbf8
     - global route stage again from T28's clock tree database, 4 threads: the same report as T28
     - +2.7
     - 0
     - +9.4 FF
     - 0
     - -
     - 11,594 cells
   * - T31
     - ``rochelle_im``
     - fecbbf8
     - as T30, with the signal layers' capacitances fitted to T28's extraction (not in the flow): the MBIST controller's paths inside the repair margin, two buffers on ``element[0]``
     - -1.8
     - -2.1
     - +8.4 FF
     - 0
     - -
     - 11,614 cells
   * - T29
     - ``rochelle_im``
     - 50536fe, c10cf8c
     - ECO stage on T28's route repair database in T29's checkout: round 1 by ``make top-finish`` (7 slew buffers, 4 cells resized, 25 nets routed again; setup -2.5 ps, hold -5.5 ps at FF), round 2 by hand (1 hold buffer, 2 cells resized, 12 nets); third round not run; finish by hand
     - -0.1
     - -0.1
     - +5.7 FF
     - -
     - 0
     - 91,242 die, 11,630 cells
   * - F9
     - both
     - c10cf8c
     - flat timing of B5 and T29: ``func`` and ``mbist`` miss at SS on 7 endpoints (egress ``ready`` into the partitions' output FIFO clock gates, ingress ``output_valid`` into ``u_ingest``); FF and ``shift`` pass
     - -5.6
     - -15.2
     - +6.3 FF
     - -
     - -
     - -
   * - S20
     - ``rochelle_im``
     - c10cf8c
     - ``signoff run --record`` of T29: SIGNOFF FAIL, 27 checks pass (drc, lvs, electrical among them); slack -0.2 ps on 2 range-stream input paths, ``ir`` open on its 'tool:' row
     - -0.2
     - -0.3
     - +6.3
     - 0
     - 0
     - 91,242 die
   * - T33, T34
     - ``rochelle_im``
     - 14151a7
     - global placement on the early views of the placed partition, at one thread, in two checkouts: the same database byte for byte; T33 on to detailed placement
     - +5.0
     - -
     - +13.6
     - -
     - -
     - -
   * - B6
     - ``rochelle_channel``
     - 14151a7
     - partition of R7, from an empty build folder: final database the same as B5's byte for byte; route repair one round
     - +31.3
     - 0
     - +6.7 FF
     - -
     - 0
     - 18,845 die, 42,010 cells
   * - S21
     - ``rochelle_channel``
     - 14151a7
     - ``signoff run --record`` of B6 in R7: SIGNOFF PASS, 28 checks
     - +33.7
     - 0
     - +7.3
     - -
     - 0
     - 18,845 die
   * - T32
     - ``rochelle_im``
     - 14151a7
     - top of R7: global route -5.1 ps with fitted layer capacitances, detailed route -28.6 ps (1,850 s, 0 violations), route repair two rounds, ECO one round (7 buffers), one pin left over its slew budget
     - +7.3
     - 0
     - +6.2 FF
     - 0
     - 0
     - 91,242 die, 11,592 cells
   * - S22
     - ``rochelle_im``
     - 14151a7
     - ``signoff run --record`` of T32 in R7: SIGNOFF FAIL, 26 checks pass; electrical 1 pin at 108.4 ps against 80 ps, slack fails only on a pending row with nothing under it, ``ir`` open on its 'tool:' row
     - +6.7
     - 0
     - +5.8
     - 0
     - 0
     - 91,242 die
   * - F10
     - both
     - 14151a7
     - flat timing of B6 and T32: ``func`` and ``mbist`` miss at SS on 6 endpoints (north leg of ``u_channel3``, egress ``ready`` into the output FIFO clock gates); FF and ``shift`` pass
     - -8.8
     - -28.2
     - +5.8 FF
     - -
     - -
     - -
   * - R7
     - both
     - 14151a7
     - ``make signoff`` from a clean checkout with an empty build folder: 12 steps pass, 2 fail (top sign-off S22, flat timing F10); 3 h 33 min
     - +6.7
     - 0
     - +5.8
     - 0
     - 0
     - -
   * - T35
     - ``rochelle_im``
     - f564002
     - T32's route repair database through the ECO stage again: round 1 as T32's, round 2 one buffer for the pin over its slew budget
     - +7.1
     - 0
     - +6.4 FF
     - 0
     - 0
     - 91,242 die, 11,593 cells
   * - S24
     - ``rochelle_im``
     - f564002
     - ``signoff run --record`` of T35 in R8: SIGNOFF OPEN, 28 checks pass, ``ir`` open on its 'tool:' row (2.36% on VSS)
     - +6.7
     - 0
     - +5.8
     - 0
     - 0
     - 91,242 die
   * - S23
     - ``rochelle_channel``
     - f564002
     - ``signoff run --record`` of B6 in R8: SIGNOFF PASS, 28 checks
     - +33.7
     - 0
     - +7.3
     - -
     - 0
     - 18,845 die
   * - F11
     - both
     - f564002
     - flat timing of B6 and T35: the figures of F10
     - -8.8
     - -28.2
     - +5.8 FF
     - -
     - -
     - -
   * - R8
     - both
     - f564002
     - ``make signoff`` on a copy of R7's build folder: top ECO stage and finish again (T35), every sign-off and check; 12 steps pass, 2 fail (top sign-off S24 open on ``ir``, flat timing F11)
     - +6.7
     - 0
     - +5.8
     - 0
     - 0
     - -
   * - T36
     - ``rochelle_im``
     - 274688b
     - back end on the views with the derate, in a copy of R8's build folder; stopped in detailed routing
     - -10.6 GR
     - -10.6
     - +9.7 FF
     - 0
     - -
     - -
   * - T37
     - ``rochelle_im``
     - 84cc305, ECO a71ca4c
     - back end with the clock offset, in a copy of R8's build folder (B6): global route -4.0, detailed route -49.1, route repair +13.8, ECO one round with one slew split
     - +13.6
     - 0
     - +8.3 FF
     - 0
     - 0
     - 91,242 die, 11,546 cells
   * - S25
     - ``rochelle_im``
     - a71ca4c
     - ``signoff run`` of T37: SIGNOFF OPEN, 29 checks pass, ``ir`` open on its 'tool:' row (2.36% on VSS)
     - +13.9
     - 0
     - +8.6
     - 0
     - 0
     - 91,242 die
   * - F12
     - both
     - a71ca4c
     - flat timing of B6 and T37: every mode and corner passes; into the partitions +16.1, out of them +33.0
     - +15.4
     - 0
     - +7.3 FF
     - -
     - -
     - -
   * - B7
     - ``rochelle_channel``
     - 84cc305
     - R9's partition build from an empty folder: ``final.odb`` the same as B6's byte for byte; views with the derate
     - +31.3
     - 0
     - +6.7 FF
     - 0
     - 0
     - 18,845 die
   * - S26
     - ``rochelle_channel``
     - 84cc305
     - ``signoff run --record`` of B7 in R9: SIGNOFF PASS, 28 checks
     - +33.7
     - 0
     - +7.3
     - -
     - 0
     - 18,845 die
   * - S28
     - ``rochelle_channel``
     - a71ca4c
     - ``signoff run --release`` of B7: SIGNOFF PASS, 29 checks
     - +33.7
     - 0
     - +7.3
     - -
     - 0
     - 18,845 die
   * - T38
     - ``rochelle_im``
     - 84cc305, ECO a71ca4c
     - R9's top: global route +0.4, detailed route -40.9 (3,175 s), route repair +1.4, ECO one round with one slew split
     - +0.9
     - 0
     - +7.1 FF
     - 0
     - 0
     - 91,242 die, 11,543 cells
   * - S27
     - ``rochelle_im``
     - a71ca4c
     - ``signoff run --record`` of T38 in R9: SIGNOFF OPEN, 28 checks pass, ``ir`` open on its 'tool:' row (2.36% on VSS)
     - +0.9
     - 0
     - +7.1
     - 0
     - 0
     - 91,242 die
   * - S29
     - ``rochelle_im``
     - a71ca4c
     - ``signoff run --release`` of T38: SIGNOFF FAIL on ``ir`` alone, since the release bars allow no open item
     - +0.9
     - 0
     - +7.1
     - 0
     - 0
     - 91,242 die
   * - F13
     - both
     - a71ca4c
     - flat timing of B7 and T38: every mode and corner passes; into the partitions +2.3, out of them +37.9
     - +2.3
     - 0
     - +7.1 FF
     - -
     - -
     - -
   * - R9
     - both
     - 84cc305 to a71ca4c
     - ``make signoff`` from a clean checkout and an empty build folder (the checkout was fast-forwarded to a71ca4c before the top's ECO stage): 13 steps pass, 1 fails (top sign-off S27 open on ``ir``); flat timing F13 passes
     - +0.9
     - 0
     - +7.1
     - 0
     - 0
     - -
   * - E1
     - ``rochelle_channel``
     - 512ad26
     - partition build of the skid register, stopped in detailed routing to free the machine for R10; its stages through the tree repeat in R10
     - +8.2 GR
     - 0
     - +7.7 FF
     - 0
     - -
     - -
   * - D1 to D4
     - ``rochelle_im``
     - 9edd5e3, 228c4be
     - stages of the top run twice from one input: scan stitching repeats; detailed placement does not (mirroring in the legalizing session, 5,117 against 5,114 cells) until the mirroring has a session of its own (N7)
     - -
     - -
     - -
     - -
     - -
     - -
   * - B8
     - ``rochelle_channel``
     - 949cccf
     - partition build of R10: detailed route 4,712 s, route repair one round, views (``out_tready`` setup 71.5 ps at SS)
     - +22.6
     - 0
     - +6.3 FF
     - 0
     - 0
     - 18,845
   * - S30
     - ``rochelle_channel``
     - 949cccf
     - sign-off of B8: SIGNOFF PASS, 28 checks, power 114.45 mW, ir 0.63%, port skew 27.6 ps
     - +22.5
     - 0
     - +6.3
     - 0
     - 0
     - 18,845
   * - S32
     - ``rochelle_channel``
     - 949cccf
     - ``signoff run --release`` of B8: SIGNOFF PASS, 29 checks
     - +22.5
     - 0
     - +6.3
     - 0
     - 0
     - 18,845
   * - T39
     - ``rochelle_im``
     - 949cccf
     - top build of R10 on B8, not finished: global route +3.8 ps (293 s), detailed route -38.1 ps on 14 endpoints, no router violation (5,025 s); route repair one round +8.5 ps at SS and hold +9.2 ps at FF (7 hold buffers, 121 nets routed again, no router violation, 1,654 s); the routed wires follow the guides within 1%
     - -38.1
     - -124.2
     - +9.6 FF
     - 0
     - 0 router
     - 91,242 die
   * - R10
     - both
     - 949cccf
     - ``make signoff`` from a clean checkout and an empty build folder, continued by its steps by hand from the partition's sign-off on: partition PASS (S30, S32) and its checks pass; the top passed route repair (+8.5 ps) and was in its ECO stage when this record was written
     - +22.5 partition
     - 0
     - +6.3
     - 0
     - 0
     - -
   * - F14
     - both
     - 5faf5a3
     - placed flat timing (make flat_timing-placed, ideal clocks) of the old budgets with the new budget check: fails at SS in every mode, mbist_ready broken by up to 272.1 ps
     - -312.8
     - -1,291.8
     - +0.9 FF
     - -
     - -
     - -
   * - B9
     - ``rochelle_channel``
     - 974f33e
     - partition build with the budgets derived from F13: clock tree +12.0 ps, global route +4.3 ps, detailed route +25.3 ps (2,208 s), route repair one round
     - +25.2
     - 0
     - +6.9 FF
     - 0
     - 0
     - 18,845
   * - S33
     - ``rochelle_channel``
     - 974f33e
     - sign-off of B9: SIGNOFF FAIL on clocks alone, port skew 49.4 ps at SS against 44.45 ps (49 of 394 port registers early)
     - +24.8
     - 0
     - +6.9
     - 0
     - 0
     - 18,845
   * - T40
     - ``rochelle_im``
     - 974f33e
     - top on B9, stopped at detailed routing: global route -241.7 ps on 58 endpoints, all on the reset tree (its root gate 91 um east of the synchronizer, the fail registers' reset gates in the west margin)
     - -241.7
     - -2,153.1
     - +8.6 FF
     - 0
     - -
     - 91,242 die
   * - T41
     - ``rochelle_im``
     - 498a688
     - T40's netlist placed again with the reset tree's root gate and the port registers' gates held: global route only
     - -11.5
     - -42.6
     - +8.4 FF
     - 0
     - -
     - 91,242 die
   * - B10
     - ``rochelle_channel``
     - 3968e4a
     - B9's detailed route repaired again with the port skew step: 31 delay buffers, port skew 30.1 ps; round 1 +19.5 ps and hold -3.3 ps at FF, round 2 hold +6.0 ps
     - +20.5
     - 0
     - +6.0 FF
     - 0
     - 0
     - 18,845
   * - S34
     - ``rochelle_channel``
     - 3968e4a
     - sign-off of B10: SIGNOFF PASS, 28 checks, power 114.71 mW, ir 0.634%, port skew 30.1 ps
     - +20.5
     - 0
     - +6.0
     - 0
     - 0
     - 18,845
   * - T42
     - ``rochelle_im``
     - 3968e4a
     - top on B10: global route +3.8 ps (109 s), detailed route -43.0 ps on 12 endpoints (1,584 s), route repair -20.2 ps (616 s), ECO +10.4 ps (4 inserted, 7 resized, 558 s)
     - +10.4
     - 0
     - +6.0 FF
     - 0
     - 0 router
     - 91,242 die
   * - S35
     - ``rochelle_im``
     - 3968e4a
     - sign-off of T42: SIGNOFF PASS, 29 checks, power 197.6 mW, ir 0.916% (VDD) and 0.950% (VSS) with each copy at 45.9 mW, port skew 30.3 ps
     - +11.1
     - 0
     - +6.6
     - 0
     - 0
     - 91,242
   * - S36
     - ``rochelle_im``
     - b2e659a
     - sign-off of T42 again with each copy at 46.6 mW: SIGNOFF PASS, 30 checks (record within 2% of S35), power 200.4 mW, ir 0.916% (VDD) and 0.965% (VSS)
     - +11.1
     - 0
     - +6.6
     - 0
     - 0
     - 91,242
   * - F15
     - both
     - 3968e4a
     - flat timing of B10 in T42: every path passes in every mode; the budget check fails at SS (mbist_ready -120.6 ps, MBIST command bus -32.1 ps, in_tready -25.1 ps)
     - +11.1
     - 0
     - +6.6 FF
     - -
     - -
     - -
   * - F16
     - both
     - 3968e4a
     - F15's func run at SS with the budgets of 5faf5a3: 18 groups broken, mbist_ready by up to 350.6 ps
     - +11.1
     - 0
     - -
     - -
     - -
     - -
   * - R11
     - both
     - 974f33e to b2e659a
     - rebuild of both levels from an empty build folder, steps by hand side by side: partition PASS (S34), top PASS (S35, S36), project checks pass, flat timing passes on paths and fails on the partition's budgets (F15)
     - +11.1 top
     - 0
     - +6.0
     - 0
     - 0
     - -
   * - T43
     - ``rochelle_im``
     - 6789311
     - top on B10 timed on the slow budget view: clock tree -35.4 ps, global route -5.9 ps (127 s), detailed route -42.0 ps on 25 endpoints (2,392 s), route repair -37.3 ps (901 s), ECO -37.3 ps on 6 endpoints (1,014 s), all on the budget view: ``u_channel2/mbist_ready`` into the MBIST controller and ``u_channel3/scan_out``
     - -37.3
     - -91.5
     - +5.9 FF
     - 0
     - 0 router
     - 91,242 die
   * - S37
     - ``rochelle_im``
     - 6789311
     - sign-off of T43, not recorded: SIGNOFF FAIL, 28 passed; slack -1.7 ps in ``func`` and ``mbist`` at SS (``u_mbist_controller.element[2]`` to ``address[6]``), levels (no partition sign-off in that build folder)
     - -1.7
     - -1.7
     - +6.3
     - 0
     - 0
     - 91,242
   * - F17
     - both
     - 6789311
     - flat timing of B10 in T43 with the check of R11: every budget kept (setup budget slack +42.7 ps, hold +46.9 ps); setup fails by 1.7 ps at SS in ``func`` and ``mbist`` on S37's path
     - -1.7
     - -1.7
     - +6.3 FF
     - -
     - -
     - -
   * - F18
     - both
     - bcbde46
     - F17 again with the check counting an output's budgets from the copy's late clock for setup and early clock for hold: fails, setup budget of ``mbist_ready`` broken by 16.7 ps and of ``scan_out`` by 3.1 ps on ``u_channel3``; output streams' hold budget +7.2 ps on ``u_channel2``
     - -1.7
     - -1.7
     - +6.3 FF
     - -
     - -
     - -
   * - B11
     - ``rochelle_channel``
     - af8697e
     - partition rebuilt from an empty build folder (same stage inputs as B10): every database, netlist, view and abstract equal to B10's byte for byte, the GDS and SPEF but for their dates; route repair +19.5 and +20.5 ps, hold -3.3 and +6.0 ps at FF; budget views at 45a3901
     - +20.5
     - 0
     - +6.0 FF
     - 0
     - 0
     - 18,845
   * - S39
     - ``rochelle_channel``
     - 45a3901
     - sign-off of B11 with ``--record``: SIGNOFF PASS, 28 checks, power 114.71 mW, the figures of S34
     - +20.5
     - 0
     - +6.0
     - 0
     - 0
     - 18,845
   * - T44
     - ``rochelle_im``
     - 45a3901
     - top on B10 timed on both budget views, leg repeaters on ``mbist_ready``, copies clocked at the top's mean: clock tree +3.0 ps, global route +3.3 ps (180 s, no overflow), detailed route -60.7 ps on 25 endpoints (2,620 s), route repair +2.7 ps in two rounds (811 and 741 s), ECO +3.9 ps (12 inserted, 908 s), all on the budget views
     - +3.9
     - 0
     - +5.6 FF
     - 0
     - 0 router
     - 91,242 die
   * - S38
     - ``rochelle_im``
     - 45a3901
     - sign-off of T44 in R12's build folder with ``--record``: SIGNOFF PASS, 29 checks, power 200.4 mW, ir 0.94% on VDD and 0.96% on VSS with each copy at 46.6 mW, port skew 28.8 ps
     - +9.7
     - 0
     - +6.4
     - 0
     - 0
     - 91,242
   * - F19
     - both
     - 45a3901
     - flat timing of B11 in T44: every path passes in every mode, and every budget of every group of every copy is kept (least setup budget slack +3.6 ps, hold +0.2 ps)
     - +9.7
     - 0
     - +6.4 FF
     - -
     - -
     - -
   * - R12
     - both
     - 45a3901
     - partition built again from an empty build folder (B11, equal to B10), the top T44 on the budget views, both signed off (S39, S38) and their release bars pass (S40, S41), flat timing passes on paths and budgets (F19), project checks pass
     - +9.7 top
     - 0
     - +6.0
     - 0
     - 0
     - -
   * - S40
     - ``rochelle_channel``
     - 45a3901
     - release bars on B11 (``signoff run --release``): SIGNOFF PASS, 29 checks
     - +20.5
     - 0
     - +6.0
     - 0
     - 0
     - 18,845
   * - S41
     - ``rochelle_im``
     - 45a3901
     - release bars on T44 in R12's folder (``signoff run --release``): SIGNOFF PASS, 30 checks
     - +9.7
     - 0
     - +6.4
     - 0
     - 0
     - 91,242
