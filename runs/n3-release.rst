N3: leg drivers, route repair margin and make signoff runs
==========================================================

Runs T27, S13, F7, R2 and R3 of one session, and R4 and R5 of the next, on two machines with 15 cores each, each flow run at 8 threads. The session of T27 to R3 ended when its machine was shut down: the build folders of those runs were lost with it, so their figures below are the ones read from the logs and reports while the runs went on, and no report excerpt or picture of them could be kept.

Top: leg drivers and route repair margin (T27, S13, F7)
-------------------------------------------------------

Flat timing F6 on B4 and T26 read -25.2 ps at SS on 28 endpoints, on input legs whose first stage was the inverter that synthesis had put at the stream module's output: an INVx1 that drove 9 to 14 fF at up to 159 ps of slew before the first leg repeater. The leg script now sizes that inverter to ``leg_driver_cell`` (INVx4 at the top, same threshold voltage), 268 of them. The sign-off S12 of T26 read 7.0 ps of setup below route repair's own 0.0 ps, so route repair's setup step now repairs to a margin of its own, ``route_repair_setup_margin`` (15 ps at the top, 0 in the partition).

Trial T27 is the top of commit 96b7ccb, rebuilt from the floorplan on B4's views in another build folder:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T26, S12, F6
     - T27, S13, F7
   * - Setup at SS after global route
     - +3.8 ps
     - +5.5 ps
   * - Setup at SS after detailed route
     - -32.1 ps
     - -42.9 ps
   * - Setup and hold after route repair (flow's own timing)
     - 0.0 ps, +6.1 ps FF (two rounds)
     - +2.3 ps, +7.2 ps FF (one round)
   * - Sign-off slack, setup and hold
     - -7.0 ps, hold passes
     - +2.3 ps, +7.7 ps
   * - Flat timing, ``func`` and ``mbist`` at SS
     - -25.2 ps on 28 endpoints
     - -9.1 ps on 5 endpoints
   * - Flat timing at FF, hold
     - passes
     - passes (hold +5.1 ps at FF)

T27's worst path after route repair ran from ``u_mbist_controller.phase[0]`` to ``element[2]`` inside the controller. S13 was ``signoff run --only slack,electrical,clocks`` on T27: electrical and clocks passed, and slack failed only because the pending row ``rochelle_im:slack`` had nothing left under it, so that row was removed (commit 54ede70). F7's five misses are all on one north leg, ``u_stream_ingress3.output_beat[64]`` to ``u_channel3/u_ingest.chirp[3]``, where four BUFx12f repeaters in LVT took 243 of the 356 ps from the ingress register to the partition's pin. The leg repeaters are SLVT from commit 7529de7 on, which no trial ran before R4.

make signoff runs R2 and R3
---------------------------

R2 was ``make signoff`` of commit 96b7ccb in a new checkout with an empty build folder. The partition's build gave B4's netlist and views byte for byte (``final.v`` and both Liberty views identical) and its sign-off gave SIGNOFF PASS with 28 checks, as S10 did, so the partition's flow repeats at 8 threads. The top did not repeat T27 from the same inputs: detailed placement mirrored 5,121 instances where T27 mirrored 5,118, and the top read -1.4 ps after global route and -50.3 ps after detailed route. R2 was in route repair when the machine was shut down.

R3 was ``make signoff`` of commit 65f4a85 in a new checkout whose build folder held a copy of R2's partition, which the flow found up to date. Its partition sign-off gave SIGNOFF PASS with 28 checks, and its top read +3.9 ps after global route. It was in detailed routing when the machine was shut down.

Neither run reached the top's sign-off, so neither is a sign-off of the design.

make signoff run R4 and the top of R5
-------------------------------------

The session after the shutdown began on a new machine with empty build folders (Xeon at 2.0 GHz, 15 cores). R4 is ``make signoff`` of commit 65f4a85 in a new checkout with an empty build folder, started first. R5 is a second ``make signoff`` of the same commit from empty, started beside it, so that the top, which does not repeat, would be built twice.

The partition's flow ran about twice as long as on earlier machines: detailed routing's first pass took 1,418 s (2 h 38 min of CPU), and route repair's first round 1,965 s, with both runs side by side. R4's partition (run B5) and R5's have the same ``final.v`` and views byte for byte, and both are the netlist and views of B4 (same figures, same ``route_repair.rpt``). R4's sign-off S14 ends in SIGNOFF PASS with 28 checks, with the figures of S10::

   pass port_skew/func/SS/clk 0.030498 ns (at most 0.04445), u_marks.write_register/CLK at 0.2271, mean 0.2576; 0 of 391 port registers over
   pass drop/VDD 0.63386 % (at most 1), 4.44 mV at u_marks.u_collar.g_ram.u_ram.u_macro (41.332, 15.024)
   SIGNOFF PASS rochelle_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on R4's build (S15, ``--out`` of its own) ends in SIGNOFF PASS with 29 checks, ``record`` among them::

   SIGNOFF PASS rochelle_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At that speed R4 could not have reached the end of the top's sign-off and the project's checks within the session. So R5's ``make signoff`` was stopped as its partition's sign-off began, its top was built at once by ``make top-finish`` in the same checkout (run T28), and the partition's sign-off was run there by hand with the same command at 4 jobs (S16, SIGNOFF PASS, 28 checks). R4's top read +4.9 ps after global route (T28: +2.7 ps). R4 was stopped in its top's detailed routing (1,487 violations after the first optimization iteration) to give T28's route repair, sign-off and checks the machine's cores.

T28, the top of R5
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS unless named (flow's own timing)
     - T27
     - T28
   * - Global route
     - +5.5 ps
     - +2.7 ps, hold +9.4 ps at FF
   * - Detailed route
     - -42.9 ps
     - -55.5 ps on 17 endpoints, no router violation, hold +0.1 ps at FF
   * - Route repair, first round
     - +2.3 ps, hold +7.2 ps at FF
     - +9.4 ps, hold +5.6 ps at FF, 2,591 s

T28's detailed routing ended at -55.5 ps, worst at ``u_mbist_controller.address[5]``, with the resizer unable to buffer the nets of the controller's ``element`` and ``phase`` registers and of one egress register (RSZ-0075). Route repair's setup step took it to +0.2 ps by resizing 26 cells and inserting none, and its first round ended at +9.4 ps with 22 hold buffers. Hold at FF (+5.6 ps) was below the 6 ps margin, so a second round began, which was still re-routing when the run was stopped. T28 therefore has no final database, and neither its sign-off nor the project's checks on it ran.

Not done
--------

* No top of commit 65f4a85 was signed off: R4 was stopped in detailed routing, and T28 in route repair's second round.
* Flat timing, MBIST on the routed netlists, the four-state check and scan shift did not run on a build of this commit, and the hand-off views were not written.
* ``signoff run --release`` ran at the partition only (S15).
* Why the top's detailed placement does not repeat from the same inputs has not been read.
