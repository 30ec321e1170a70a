N1: both levels on the 50% outline
==================================

Runs B2, B3, T16 to T19 and sign-offs S7, S8 and S9 of one session, on one machine with 15 cores, each flow run at 8 threads. The partition's outline is 128.304 x 146.88 um and the die 278.64 x 327.456 um (``doc/plan.rst``, floorplan sections). The build folders were new, so every stage ran from synthesis. The session ran its runs in working folders: the partition of B3 and the top of T19 are the flow of commit 8d3a97f; the record below says which run had what.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Flow
     - Result
   * - B2
     - outline and M5 straps at 2.7 um; macro bands and clock tree as before
     - clock tree +17.8 ps setup at SS, hold +6.4 ps at FF; global route +7.0 ps, no overflow, 50.0% utilization; detailed route 1,500 s, no router violation, +10.8 ps; route repair +10.7 ps, hold +6.0 ps at FF. Own IR (``flow/ir_drop.tcl``, clock-tree database) 0.82% VDD, 0.81% VSS in ``func`` against 1%
   * - S7
     - ``signoff run`` of B2
     - 26 passed, slack among them (setup +10.7 ps, hold +6.0 ps over all modes and corners); ir passes (its pending row said it would fail); clocks failed: port skew 47.6 ps at SS (50.0 ps at FF) against 44.45 ps, u_sample_buffer.u_collar1.mismatch late, and clock slew 82.9 ps at TT against 60 ps at u_interpolator_high.valid_4, a register left on a level-2 tree net spanning 90 um; record (area figures moved)
   * - M4 check of B2
     - the M4.S.1 and M4.S.2 rules of the flow's ASAP7 KLayout deck, run alone on the whole GDS for diagnosis
     - 12 M4.S.2 markers (24 edges) at x 49.944 and 49.982 um, y 113.4 to 141.8 um: the pin edge of u_sample_buffer.u_collar2 (MY at 41.634 um, pin edge at 49.994 um), under a VSS M5 strap from 49.956 to 50.076 um. The same macro edge lay under a strap in the first outline (the markers of S5 and M3)
   * - B3
     - commit 8d3a97f: macros moved east until both pin edges of a pair stand 0.3 um clear of the M5 straps; trunk registers get a leaf buffer; port registers more than 20 ps after their mean are clocked two levels up (30 of 391 after the tree)
     - clock tree +16.5 ps, hold +5.4 ps at FF; global route +7.5 ps, no overflow; detailed route 1,864 s, no router violation, +27.8 ps, 50.3% utilization; route repair +27.8 ps, hold +6.4 ps at FF. The M4 check on the whole GDS finds no marker. Own IR on the final database: 0.78% VDD and 0.71% VSS in ``func``, the same in ``mbist`` (both sessions, 10.4 mW of macros), worst at the marks macro; scan shift 8 of 8 chains pass
   * - S8
     - ``signoff run`` of B3
     - 26 passed, among them slack (54 items; setup +28.6 ps, hold +6.4 ps over all modes and corners), drc (39 of 195 windows), lvs, gatesim 24 of 24, electrical, routing, goals (die 18,845 um2 against 19,000) and ir, whose pending row is removed. Failed: clocks, port skew 57.1 ps at SS (34 of 391 port registers over, worst u_history.slot_written[1] at 317.6 ps against a mean of 260.5 ps), 49.0 ps at TT and 46.2 ps at FF; record, the area figures of the new outline, renewed by a ``--record`` run of the same database
   * - trial on B3
     - route repair re-hangs the port registers on the routed wires (not committed)
     - 41 registers re-hung from the root net; hold -59.6 ps at FF on 173 endpoints and setup -37.2 ps after the round, so the trial was stopped. The partition's port skew stays open in ``signoff/pending``

Top
---

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Flow
     - Result
   * - T16
     - placement on the early views of B2's partition; leg repeaters
     - leg repeaters on the pin nets alone: 306 on 303 nets, and a synthesis inverter beside the pin still drove the last 100 um (detail placement -126.5 ps); with the chain moved to the source register, 901 on 409 nets and +3.7 ps after detail placement. With the ingress and egress modules left to the placer, the egress of the south pair stood in the stack gap and a placement buffer drove 160 um to its output register
   * - IR grids
     - ``flow/ir_drop.tcl`` in ``func`` on T16's placed top with B2's figures, the grid rebuilt for each variant
     - M7 10.8 um, M8/M9 21.6 um: 1.84% VDD, 2.02% VSS; M7 5.4 um: 1.46%, 1.73%; M8/M9 10.8 um: 1.09%, 1.27%; M7 5.4 and M8/M9 10.8 um: 0.86%, 1.00%; M8/M9 5.4 um: 0.81%, 1.03% (chosen)
   * - T17
     - top on B2's routed views, through global route
     - clock tree -147.3 ps at SS: u_channel2's mbist_fail pin to fail_register[38] at the east end of the south edge (340 um); the MBIST controller's own counters -95.2 ps, its cells spread along the stack gap from the point where they were held
   * - T18
     - T17 with the first fail stage beside each partition and the controller in the south margin
     - clock tree -158.7 ps, global route -58.2 ps, both on u_channel2/scan_out[7] to scan_out[27] against the 200 ps budget of ``func``; the budget outside shift is now 100 ps. Own IR on its global-route database: 0.74% VDD, 1.04% VSS in ``func``, both levels 1.56% and 1.85%
   * - T19
     - commit 8d3a97f on B3's views
     - see below

T19
---

Leg repeaters: 928 on 421 nets; feedthrough repeaters 256. Clock tree: -71.0 ps at SS before repair, hold +9.4 ps at FF. Insertion by group from ``flow/report_clock_groups.tcl`` (latest arrival at SS, ps):

.. code-block:: text

   group                  pins   SS min  SS mean   SS max  SS skew   FF min   FF max
   clock gates              73    400.2    417.4    439.5     39.3    226.4    247.8
   gap band                  2    506.7    506.7    506.7      0.0    276.9    276.9
   north band              804    492.7    504.5    520.3     27.6    272.5    286.5
   partition clk pins        4    213.9    217.1    220.6      6.7    113.1    113.5
   south band              855    491.1    509.7    528.0     36.9    269.5    292.5
   spine                   102    444.6    492.4    511.1     66.5    238.3    288.4

The registers of each band stand within 28 to 37 ps, the partitions' pins at 217 ps, balanced to the partition's insertion delay, and the clock gates, now one for each group of 16 or 17 bits, 87 ps before the registers' mean instead of up to 190 ps. The spine's 66.5 ps is the MBIST controller's and the fail stages' registers.

Global route: -1.6 ps at SS (one endpoint, u_stream_ingress3.output_beat[64] into u_channel3), hold +7.7 ps at FF, no overflow; usage M2 23.4%, M3 25.1%, M4 20.5%, M5 18.7%, M6 7.2%, M7 6.9%. Detailed route: 3,311 s, no router violation, -68.9 ps at SS on 40 endpoints, hold +1.8 ps at FF. Route repair, round 1: 22 design cells, 7 hold buffers, 167 nets routed again, -47.7 ps at SS on 24 endpoints, hold +6.1 ps at FF. Finish wrote the GDS with the partition's layout merged (``runs/pictures/rochelle_im_t19_routed.png``).

The worst paths after detailed routing are the legs of the north pair: u_channel2/in_tready through two leg repeaters and a BUFx3 that global placement's repair had put on the leg, then 72 ps of wire into the enable of u_stream_ingress2's output clock gates (-68.9 ps), and u_channel1/out_tdata[49] to u_stream_egress1 (-56.0 ps), where a placement BUFx3 likewise took the chain's place after two repeaters. Commit 7738370 moved such buffers to the leg's ends before the chain was planned and gave the scan pins' port nets repeaters too. Run T20 (7738370 on B3's views, through global route): 1,549 leg repeaters on 569 nets, clock tree -346.0 ps (scan_in[22] to u_channel2, with no repeater left on that port leg), global route -290.9 ps on 78 endpoints (u_channel3's inputs, fail_register[34], the range_tready ports). The change is reverted, so the flow is that of T19 again; why it hurt the other paths has not been read.

S9: sign-off of T19
-------------------

``signoff run signoff/rochelle_im.toml --record -j 8`` on T19's database, GDS and netlist, with the pending rows of M3 in place (2,000 s). SIGNOFF FAIL: 23 passed, among them lock, size, structure, design, equiv, parasitics, corners, placement, crossings, grid, exceptions, constrained, sdc, routing, bench, macros, rtl, gatesim (24 of 24), power, coverage, lvs, mutants and goals (die 91,242 um2). drc judged 185 of the die's 924 windows and found no marker in a judged rule: the M4.S.2 markers of S5 and M3 inside the partition's layout are gone, and drc failed only on M3's pending row, now removed. levels is open on the partition's clocks. The top's figures went to ``runs/signoff.csv``. Open or failed:

.. code-block:: text

   slack       setup/func/SS -47.7 ps, u_stream_ingress2.output_beat[18]/QN to u_channel2/in_tdata[18];
               20 of 3,986 endpoints, -257.5 ps in all; output_setup -31.0 ps, u_channel2/scan_out[7]
               to scan_out[27]; the same in mbist; hold passes
   electrical  slew/SS: 11 pins over 80 ps, worst u_channel2/in_tdata[18] 137.2 ps; TT: 4; FF: 1
   clocks      port_skew/SS 69.6 ps (at most 44.45), u_doppler_stage1.valid at 417.7 ps, mean 487.3 ps;
               1 of 1,392 port registers
   ir          drop/VSS 2.37% (at most 2), 16.6 mV at u_channel2; VDD passes; each partition at the
               114.6 mW of its own run

F3: flat timing of B3 and T19
-----------------------------

``make -k -j 3 flat_timing`` (181,379 cells, each copy of the partition annotated with B3's SPEF):

.. code-block:: text

   func, mbist  SS  setup -113.4 ps (212 endpoints, -5,898.8 ps), into the partitions -113.4, out -77.0
                FF  setup +85.6 ps; hold -33.0 ps (421 endpoints, -8,185.1 ps), into +45.8, out +7.2
   shift        SS  setup +276.4 ps, hold +36.2 ps: PASS
                FF  setup +339.5 ps, hold -4.8 ps (2 endpoints)

The worst setup path runs from u_stream_ingress2.output_beat[18] through placement buffers and two leg repeaters to u_channel2's input hold buffer, which takes 152 ps at 99 ps of input slew. The worst hold paths run from the Doppler input ports into u_doppler_stage1 (-33.0 ps); in the flat run the port delays count from the mean arrival of both levels' registers, about 80 ps earlier at FF than the top's own mean, which has not been read further.

Own checks on the final databases
---------------------------------

``make channel-ir_drop top-ir_drop`` (the requirements' macro power): partition 0.78% VDD and 0.71% VSS in func and mbist; top 0.80% and 1.06% in func, 0.80% and 0.82% in mbist (session B the worse); both levels 1.59% and 1.78% in func, 1.59% and 1.53% in mbist: PASS. ``make channel-scan_shift``: 8 of 8 chains; ``make top-scan_shift``: 36 of 36 chains, with B3's routed netlist linked four times: PASS.

``make mbist_gatesim`` runs the bench's ``mbist`` and ``mbist_stall`` runs in Icarus on T19's netlist with B3's netlist in all four partition instances, from an unknown start, and a third run with a stuck-at-1 fault planted in bit 17 of word 21 of sample buffer macro 5 in ``u_channel2``. The testbench compiles in 16 to 25 s. The run times below are of two runs at a time on two cores of a machine busy with other jobs, and an earlier run of the same script under heavier load took 597, 511 and 163 s.

.. code-block:: text

   mbist_gatesim: mbist, +test=mbist, 273 s
   mbist_gatesim:   mbist_done after 6775 cycles (limit 10000), mbist_fail 0000000000000
   mbist_gatesim: planted, +test=mbist_fault +expect_fail=31 +fault_macro=u_channel2.,u_sample_buffer.u_collar5. ...
   mbist_gatesim:   mbist_done after 6174 cycles (limit 10000), mbist_fail 0000080000000
   mbist_gatesim:   channel 2  sample buffer 00000100  history 0000  marks 0
   mbist_gatesim: planted FAIL as expected, exactly fail bit 31 (channel 2, sample buffer macro 5)

.. list-table::
   :header-rows: 1
   :widths: 18 18 30 20 14

   * - Run
     - ``mbist_done`` after
     - ``mbist_fail``
     - Bench
     - Time
   * - ``mbist``
     - 6,775 cycles
     - all clear
     - pass
     - 273 s
   * - ``mbist_stall``
     - 8,204 cycles
     - all clear
     - pass
     - 138 s
   * - planted fault
     - 6,174 cycles
     - bit 31 alone
     - pass, expecting bit 31
     - 82 s

The cycle counts equal those of the RTL under the same bench in Icarus. The script was also run on a copy of B3's netlist with read bits 0 and 1 of sample buffer macro 3 swapped: fail bits 3, 16, 29 and 42 rose in every run, output beats differed from the model, and the script failed.

``make channel-four_state`` (B3's netlist alone, 8 s) and ``make top-four_state`` (T19's with B3's in all four instances, 40 s): no control output unknown in the 152 cycles after reset: PASS. ``scan_out`` is unknown in every one of those cycles at both levels, because the last flip-flop of each chain is a datapath register that reset does not clear, so the netlist runs count it and do not judge it. A copy of B3's netlist without the reset term in the error flag's next state failed on ``status_error``, alone and inside the top, and a copy of T19's netlist whose ``mbist_done`` register holds its own value failed on ``mbist_done``.
