Status history
==============

The README's status as it stood at earlier commits, the older first. The figures are those of the runs they name. At commit 92fd5ab the design still had its first outline (partition 136.08 x 155.52 um, die 294.192 x 344.736 um), before the 50% outline of run N1 (``runs/n1-fifty-percent-outline.rst``).

Status at 92fd5ab
-----------------

The RTL of both levels, the testbench and the reference model are complete at full size (W = 16, 13 macros in each partition, 52 in all). ``make signoff`` rebuilt the partition from a clean checkout on a new machine (run M3 at 92310cd, ``runs/m3-make-signoff.rst``) with the figures of run R1, and its sign-off passed 27 checks, gatesim 24 of 24 among them, with setup +22.2 ps and hold +5.8 ps over all modes and corners; IR drop stays open in ``signoff/pending``, so the partition is not signed off. The top has been routed with no router violation and its GDS written in runs T11, T14 and T15. Its sign-off S5 (run T11) failed, and on run T14, with the top's M6 straps kept off the partitions and the scan enable tree's nets named apart, sign-off S6 passed structure, equiv, rtl, gatesim, crossings, power, parasitics and lvs as well, and failed slack, electrical, clocks and ir (``runs/t14-top-rebuild.rst``). M3 then routed the top (no router violation, GDS, ``runs/pictures/rochelle_im_m3_routed.png``) and ran its full sign-off: SIGNOFF FAIL, with slack (-59.4 ps at SS on 4 endpoints, hold passes), electrical (6 partition input pins over the 80 ps budget), ir, drc (8 M4.S.2 markers inside the partition's layout) and levels open, and clocks, lvs, gatesim and the other netlist checks passing every item of their own. Nothing is signed off.

RTL freeze: the RTL under ``rtl/`` is frozen as of commit 32d32ba, and the testbench as of commit 7e946ee. Neither has changed since. A later change to either needs a reason from a report, a review or a failing test, and names it in its commit.

Closed, with the run that shows it:

* The specification, the reference model and its 29 unit tests.
* The testbench: 12 runs on all four channels pass on the RTL (``signoff run --only bench`` at both levels, 4.4 s of simulation). The mutant check passes at both levels (27 of 30 and 16 of 20 at the partition, 29 of 30 and 20 of 20 at the top), and coverage passes at both levels (100% of the partition's lines and branches). Continuous integration runs all three.
* The four-state check of finding R5 (``tests/four_state.sh``) and the scan shift simulation (``flow/scan_shift.sh``): the partition's 8 chains of 590 or 591 flip-flops, and all 36 chains of the placed top with the partition's netlist linked four times.
* Gate-level simulation of the partition: all 24 items of gatesim (12 runs on the synthesized and on the routed netlist, from three random starts and from all ones, the MBIST run among them with every fail bit clear) pass in S3. The macro models' collision check arms after five idle cycles, and ``tests/macro_collision.sh`` in ``make check`` shows it flags a collision after that and stays silent before.
* Synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement of the partition (P2) and the top (T4), with the placed-design and floorplan checks.
* The partition's clock tree, routing with no router violation, filler and GDS (B1), the scripted hold repair on the routed database (R1: -12.8 ps to +5.8 ps at FF with 8 hold buffers, ``runs/r1-partition-hold-repair.rst``), and in its sign-off (S3) equiv, rtl, gatesim, routing, drc, lvs, clocks, electrical, sdc, constrained, exceptions, crossings, placement, grid, macros, power and slack. The partition is not signed off while ir stays open.
* ``make signoff``, which rebuilds the partition to its final views and signs it off, then builds and signs off the top, and runs the project's own checks. Run M1 from a clean checkout of c6e3631 rebuilt the partition in 2 h 18 min; its top build was stopped (``runs/m1-make-signoff.rst``). Run M2 at 2c62938, on M1's build folder, rebuilt the changed partition stages with the same results, signed the partition off (27 passed, ir open) and built the top through global routing; its detailed routing was stopped in favour of run T11 (``runs/m2-make-signoff.rst``). Run M3 at 92310cd rebuilt the partition on a new machine in 1 h 43 min with the same figures and signed it off (27 passed, ir open), then built the top through global routing with the figures of T15 (``runs/m3-make-signoff.rst``). It then routed the top and signed it off (SIGNOFF FAIL, open items in ``signoff/pending``); flat timing and IR drop from M3 did not finish.

Open:

* The top's sign-off. The top reads the partition's abstract without its M6 obstructions and puts the partition's own M6 wiring back as obstructions of its own, so that M7 keeps its tracks over the partitions (finding R19) and M6 its free tracks (run T10); its core M6 straps stand off the partitions (run T14), which cleared S5's LVS short and its M6 markers. Sign-off S6 on T14 after route repair's first round: setup -36.1 ps at SS on 20 endpoints, worst ``cube1_tready`` into the enable of ``u_stream_egress1``'s skid clock gate, which is clocked about 190 ps ahead of the mean; hold -2.9 ps at FF on two scan paths; 39 partition input pins over the 80 ps slew budget of the partition's view (worst 181 ps); port skew 122.6 ps on 72 port registers on T14's clock tree, which the current clock tree replaces; IR drop 5.35% against 2%. S6's drc result was not read before the machine that ran it was replaced. Run T15 (the current flow) ended route repair's first round at -49.5 ps, worst from the MBIST controller's minimum-size phase register. Route repair's second round was stopped for time in each run. These stand in ``signoff/pending``.
* The partition's M4.S.2 spacing at a M4-M5 supply via beside ``u_sample_buffer.u_collar2``, 38 nm from a router wire in 12 places a copy: the top's drc found 8 of them (S5); the partition's drc judges 45 of its 224 windows and has not drawn them.
* Top timing: after the tree, -131.9 ps at SS in T5, +5.1 ps in T7 with the feedthrough on M7 and cells in the spine, +8.2 ps in T11. After repair on global-route parasitics, T10 met setup (+2.3 ps) and hold at FF (+4.2 ps); T11 left one path at -23.1 ps and -12.4 ps of hold at FF on 9 endpoints for the repair after routing, which now repairs setup too. T14 met no overflow at global route with -0.6 ps, and T15, with the current clock tree, -10.3 ps (hold -8.3 ps at FF); after detailed routing and one round of route repair they stood at -20.3 ps and -49.5 ps. The top's tree spreads its registers from about 460 to 630 ps at SS; the clock gates are clocked ahead of the mean.
* Flat timing across both levels on the routed netlists and their extracted parasitics (run F2, ``runs/s5-top-signoff.rst``): ``func`` and ``mbist`` -110.3 ps setup at SS on 74 endpoints, all into the partitions, where long top wires reach the partitions' pins with up to 320 ps of slew, and -4.4 ps hold at FF on 118 endpoints out of them; ``shift`` passes at both corners (+231.5 ps setup at SS, +6.4 ps hold at FF). Run F1 had read -251.1 ps on the top's clock-tree database.
* Static IR drop. The sign-off reads 1.36% against 1% on the partition (M1, S4), with the locked macro power added to the fakeregfile Liberty's own 6.18 mW per macro. The project's own script (``flow/ir_drop.tcl``), with the requirements' macro power, reads 1.68% on the partition and 2.22% on the top in ``func`` on the routed top of T11 (1.78% in ``mbist``), 2.35% on the global-route database of T14, whose grid keeps M6 off the partitions; both levels 4.03% in ``func`` (T14), against 1%, 2% and 3%. The sign-off reads 5.35% on the top (S6), with each partition copy counted at the partition's own 114.3 mW.
* The outline is not in the limits yet. Routed, it is 136.08 x 155.52 um for the partition (utilization 44.5%) and 294.192 x 344.736 um for the die (T11).
* Mutant survivors that are judged unobservable at the ports are listed in ``doc/design_review.rst`` under known weaknesses.

Targets at 92fd5ab
------------------

Figures are from the runs in ``runs/runs.rst``. Slack before the clock tree assumes an ideal clock, and every figure that rests on the macros' typical-only timing view is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 15 15

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Core clock at SS, ``func``
     - 889 ps, slack >= 0
     - partition +22.2 ps routed and extracted; top -36.1 ps routed and extracted (20 endpoints); flat across both levels -110.3 ps in ``func`` and ``mbist`` on T11, ``shift`` passes
     - M3, S6, F2
     - 92310cd, ab47378
   * - Slack on functional macro paths
     - 45 ps
     - +220.1 ps, worst of 2,702 macro pins, routed and extracted (``flow/report_macro_paths.tcl``)
     - B1
     - 7b2ad02
   * - Throughput
     - 2 bins a cycle
     - 2.000
     - bench workload
     - 23e568d
   * - Latency
     - 10 cycles
     - 9
     - bench
     - 23e568d
   * - MBIST cycles
     - 10,000
     - 6,775 from mid-traffic, 8,204 with the cube held off
     - bench mbist, mbist_stall
     - 23e568d
   * - Partition utilization
     - 50%
     - 44.5% routed
     - S1
     - 7b2ad02
   * - Gaps between partitions
     - 12 um
     - 11.664 um spine, 6.912 um between stacked copies (6.048 um until run T9)
     - T4
     - cb3e9cb
   * - Die aspect ratio
     - about 1.2
     - 1.17 (294.192 x 344.736 um)
     - T4
     - cb3e9cb
   * - SLVT share
     - 35% of cells
     - partition 22.2%, top 1.6%
     - P2, T2
     - 23e568d
   * - Scan chains
     - 8 and 4, lengths within 10%
     - 8 of 590 or 591, 4 of 412 or 413
     - P2, T2
     - 23e568d
   * - Static IR drop, ``func`` and ``mbist``
     - 1% partition, 2% top, 3% both
     - own script with the requirements' macro power: partition 1.68% (VDD) and 1.71% (VSS); top 2.22% and 2.10% in ``func``, 1.78% and 1.62% in ``mbist``, routed; both levels 3.90% and 3.81% in ``func``, 3.46% and 3.33% in ``mbist``. The sign-off's own figure for the partition is 1.36% (VDD), with the macros' Liberty power counted as well
     - S4, T11
     - ab47378
   * - Hold at FF
     - >= 0
     - partition +5.8 ps routed and extracted; top -2.9 ps on 2 scan paths; flat -4.4 ps out of the partitions (T11)
     - M3, S6, F2
     - 92310cd, ab47378
   * - Clock at the partition
     - slew 60 ps, port skew 44.45 ps
     - slew 42.6 ps at TT, port skew 37.5 ps, mean arrival 262 ps
     - S1
     - 7b2ad02
   * - DRC and LVS
     - no judged marker, no open or short
     - partition clean (45 of 224 windows judged); top: routing and LVS clean (S6), 69 judged DRC markers in S5 (61 on M6, cleared by the grid of T14; 8 M4.S.2 inside the partition's layout), S6's drc not read
     - M3, S5, S6
     - 92310cd, ab47378

Status at 65f4a85
-----------------

The README's status before the make signoff run R4 (``runs/n3-release.rst``), as it stood from commit 65f4a85.

The partition is signed off: run B4 of the flow of commit bb49142 ends its sign-off S10 in SIGNOFF PASS (28 checks). The top is not signed off. Its run T26, built on B4's views by the same flow (and found up to date at commit de3891c), misses setup by 7.0 ps at SS on 13 input paths in its sign-off S12 and stays open on ``ir`` (a 'tool:' row); electrical, clocks, lvs and the rest pass. Run T25, the same top on the earlier partition B3, reached +0.1 ps (S11). No ``make signoff`` of this flow has run to its end: the last one (R1, commit 5f5db88, from an empty build folder) repeated B3 exactly and crashed in the top's route repair, which the flow no longer runs with buffer removal. Release 1.0 is not made. The runs are in ``runs/n2-closure.rst``, the table of all runs in ``runs/runs.rst`` and the earlier status in ``runs/status-history.rst``.

RTL changes after the freeze of commit 32d32ba, each with the report that called for it: the MBIST controller's request and done decoded from its state alone (f61a68e, run M3's slack), the Doppler stages' and the stream modules' data registers gated by groups of bits and the skid registers loaded on every accepted beat (f61a68e, the top's clock-gate enable paths), and the fail bits and error flags registered beside each partition before the pins (26303ec, the top's clock-tree timing on the 50% outline). Bench, coverage and mutants pass at both levels after each.

Closed, with the run that shows it:

* The specification, the reference model and its 29 unit tests; the testbench (15 items of bench at both levels), coverage and mutants at both levels, the four-state check and the macro collision check, all in ``make check``.
* The partition (B4, S10): SIGNOFF PASS with 28 checks, among them slack (setup +33.7 ps, hold +7.3 ps over all modes and corners), clocks (port skew 30.5 ps at SS against 44.45 ps, 57.1 ps in B3), electrical, drc, lvs, routing, gatesim, ir (0.63%) and goals.
* The outline at 50% utilization: partition 128.304 x 146.88 um (18,845 um², goal 19,000), routed at 50.1%; die 278.64 x 327.456 um (91,242 um², goal 92,000).
* The top's electrical and clocks checks (T26, S12; also T25, S11, where slack passed too at +0.1 ps): no partition pin over the view's 80 ps slew and port skew 35.6 ps (S11), where T19 missed setup by 47.7 ps, had 11 partition pins over 80 ps of slew and 69.6 ps of port skew. The causes were buffers that global placement had put on the stream legs and that the bands had moved off the legs' way, the reset synchronizer's bypass gate placed 100 um from it, and port registers on upper nets of the clock tree.
* Static IR drop with the project's own script and the requirements' macro power: partition 0.78% (VDD) and 0.71% (VSS) in ``func`` and ``mbist`` (B4); top 0.80% and 1.06% in ``func``, 0.82% in ``mbist``, both levels 1.78% at worst (N1), against 1%, 2% and 3%.
* Scan shift on the routed netlists: the partition's 8 chains (B4), and the top's 36 chains with the routed partition linked four times (N1). MBIST on the routed netlists of N1 (6,775 and 8,204 cycles, every fail bit clear, a planted fault sets its own fail bit alone) and the four-state check on the netlists of both levels (N1, and B4 for the partition).

Open (``signoff/pending``):

* Top slack: -7.0 ps at SS on 13 endpoints, the input paths from ``range0_tdata`` to ``u_stream_ingress0.output_beat`` under the 400 ps budget (T26, S12), with no ECO run yet.
* Top ``ir``, a 'tool:' row: the sign-off reads 2.36% on VSS against 2% (S12), counting each partition at the 114.6 mW of its own run, in which the locked macro power is added to the fakeregfile Liberty's own; ``flow/ir_drop.tcl`` with the requirements' macro power stands in and passes (above).
* Flat timing (F6, B4 with T26): ``func`` and ``mbist`` -25.2 ps setup at SS (F4 on N1: -113.4 ps); FF and ``shift`` pass.
* The top's detailed routing (T26: 2,405 s) still costs 36 ps of setup from global route, which route repair recovers in two rounds.
* One ``make signoff`` of the final commit, MBIST on the final routed netlists, the hand-off views of the final build and release 1.0.

Status at 19644d2
-----------------

The README's status before the make signoff runs R7 and R8 (``runs/n5-release.rst``), as it stood from commit 19644d2.

The partition is signed off. Run R4, ``make signoff`` of commit 65f4a85 from a clean checkout with an empty build folder, rebuilt it (run B5, the same netlist and views as B4) and its sign-off S14 ends in SIGNOFF PASS with 28 checks. ``signoff run --release`` on that build ends in SIGNOFF PASS with 29 checks (S15). Its sign-offs S18 and S19 at commit d7fbf1b pass as well.

The top is not signed off, by 0.2 ps. Its latest layout is run T29 (commits 50536fe and c10cf8c): the top of R5 (T28, commit 65f4a85) with the new timing ECO stage on its routed database, in two rounds. Sign-off S20 of T29 ends in SIGNOFF FAIL with 27 checks passed, drc and lvs among them: setup misses by 0.2 ps at SS on 2 range-stream input paths into ``u_stream_ingress3``, hold is +6.3 ps at FF, electrical passes, and ``ir`` stays open on its 'tool:' row. The flow had read the top up to 10.7 ps better than the sign-off, because its stages read the constraints before the routed parasitics, so that the port budgets counted from another register than the sign-off's. The ECO stage reads them in the sign-off's order, and its timing before repair equals S17's, the sign-off of T28 (setup -1.3 ps, hold +8.9 ps at FF). A third ECO round, which the stage asked for, was not run in the session. No ``make signoff`` has yet reached the top's sign-off: R6 stopped in the top's global placement, which does not repeat from run to run and diverged there. Release 1.0 is not made. The runs of this status are in ``runs/n4-eco.rst``, the table of all runs in ``runs/runs.rst`` and the earlier status in ``runs/status-history.rst``.

Closed, with the run that shows it:

* The specification, the reference model and its 29 unit tests; the testbench (15 items of bench at both levels), coverage and mutants at both levels, the four-state check and the macro collision check, all in ``make check``.
* The partition: SIGNOFF PASS in S14 (R4) with setup +33.7 ps and hold +7.3 ps over all modes and corners, port skew 30.5 ps at SS against 44.45 ps, ``ir`` 0.63% against 1%, drc (258 rules) and lvs.
* The outline at 50% utilization: partition 128.304 x 146.88 um (18,845 um², goal 19,000), routed at 50.1%; die 278.64 x 327.456 um (91,242 um², goal 92,000).
* Static IR drop with the project's own script and the requirements' macro power: partition 0.78% (VDD) and 0.71% (VSS) in ``func`` and ``mbist`` (B4); top 1.05% and 1.06% in ``func``, 1.05% and 0.95% in ``mbist``, both levels 1.84% at worst (T29), against 1%, 2% and 3%.
* The project's checks on T29's netlists and database: scan shift of the top's 36 chains with the routed partition linked four times, the four-state check, MBIST on the routed netlists (6,775 cycles, the stall bench and the planted fault), the floorplan targets, the IR script (above) and the hand-off views (``make handoff``). The partition's 8 chains shift on B4.

Open (``signoff/pending`` and below):

* The top's sign-off: setup -0.2 ps on 2 endpoints in S20 (T29). A third round of the ECO stage was not run.
* One ``make signoff`` run that reaches the top's sign-off. The top's global placement does not repeat at 8 threads from the same scan netlist, and in R6 it diverged (GPL-0305).
* The flow's stages after the clock tree, at both levels, read the constraints before the routed parasitics, so their port budgets count from another register than the sign-off's. Only the top's ECO stage reads them in the sign-off's order. Moving the other stages changes the partition's flow and so needs a new partition build.
* ``flow/eco.tcl`` repeats route repair's legalizing and re-routing code, which can go to one shared file only with a change of ``flow/route_repair.tcl``, and so with a new partition build.
* Flat timing (F9, B5 with T29): ``func`` and ``mbist`` -5.6 ps setup at SS on 7 endpoints, from the top's egress ``ready`` registers into the partitions' output FIFO clock gates and from one ingress ``output_valid`` into ``u_ingest``; FF and ``shift`` pass. The north leg that F7 missed passes.
* The top's detailed routing costs 40 to 58 ps of setup from global route (T27, R2, T28). The cause is read (``runs/n4-eco.rst``): global route's layer capacitances read 14% less than the extraction, 27% less in the spine, where the MBIST controller's next-state logic is spread. Route repair and the ECO stage recover it by sizing.
* Top ``ir``, a 'tool:' row: the sign-off reads 2.36% on VSS against 2% (S20), counting each partition at the 114.6 mW of its own run, in which the locked macro power is added to the fakeregfile Liberty's own; ``flow/ir_drop.tcl`` with the requirements' macro power stands in and passes (above).
* The integration notes still give the top's figures of T19, and release 1.0 is not made.

Status at 85c2e59
-----------------

The partition is signed off, and the top passes every check of the sign-off but its static IR drop, which stays open on a 'tool:' row. The design is therefore not signed off.

Run R7, ``make signoff`` of commit 14151a7 from a clean checkout with an empty build folder, rebuilt both levels on a new machine and ran every sign-off and check in 3 h 33 min. Its partition (B6) is B5's byte for byte, and its sign-off S21 ends in SIGNOFF PASS with 28 checks. Its top (T32) met timing in the sign-off S22 (setup +6.7 ps, hold +5.8 ps), with drc and lvs passing, but one partition input stood at 108 ps against its 80 ps slew budget after the ECO stage's routing, and the pending row of the top's slack had nothing left under it. The ECO stage now repeats on a slew or capacitance violation too (commit f564002). Run R8 is ``make signoff`` of that commit on a copy of R7's build folder, so it rebuilt only the top's ECO stage and finish (T35, two ECO rounds) and ran every sign-off and check again. Its top sign-off S24 ends in SIGNOFF OPEN: 28 checks pass and ``ir`` stays open. The project's own checks on R8's build pass except flat timing. The run records are in ``runs/n5-release.rst``, the table of all runs in ``runs/runs.rst`` and the earlier status in ``runs/status-history.rst``.

Closed, with the run that shows it:

* The specification, the reference model and its 29 unit tests; the testbench (15 items of bench at both levels), coverage and mutants at both levels, the four-state check and the macro collision check, all in ``make check``.
* The partition: SIGNOFF PASS in S21 (R7) and S23 (R8) with setup +33.7 ps and hold +7.3 ps over all modes and corners, drc (258 rules) and lvs.
* The top in sign-off S24 (R8): slack (setup +6.7 ps, hold +5.8 ps in every mode and corner), electrical, clocks (port skew 35.9 ps at FF against 44.45 ps), drc, lvs, routing, equivalence, crossings, bench, gatesim, coverage and mutants.
* One ``make signoff`` from a clean checkout that reaches the end at both levels (R7), and the top's global placement repeating byte for byte at one thread (T33 and T34, on the placed partition's views).
* The outline at 50% utilization: partition 128.304 x 146.88 um (18,845 um², goal 19,000), routed at 50.1%; die 278.64 x 327.456 um (91,242 um², goal 92,000).
* Static IR drop with the project's own script and the requirements' macro power, in ``func`` and ``mbist``: partition 0.78% (VDD) and 0.71% (VSS); top 1.06% and 1.06% in ``func``, 1.06% and 0.93% in ``mbist``; both levels 1.84% at worst, against 1%, 2% and 3% (R7, R8).
* The project's checks on the routed netlists and databases of R8: scan shift of all 36 chains with the routed partition linked four times, the four-state checks, MBIST (6,775 cycles, the stall bench at 8,204 at most, the planted fault on exactly its own fail bit), the floorplan targets, the IR script and the hand-off views.

Open (``signoff/pending`` and below):

* Top ``ir``, a 'tool:' row: the sign-off reads 2.36% on VSS against 2% (S22, S24). It counts each partition at the 114.2 mW of the partition's own sign-off, in which the locked macro power is added to the fakeregfile Liberty's own, and puts that whole current on one node of the partition's nearest supply stripe, which is the worst point of each rail. ``flow/ir_drop.tcl`` with the requirements' macro power stands in and passes (above).
* Flat timing (F10 on B6 and T32, F11 on B6 and T35): ``func`` and ``mbist`` -8.8 ps setup at SS on 6 endpoints, all from the top's registers into a partition through a long leg (the north leg of ``u_channel3`` and the egress ``ready`` legs); FF and ``shift`` pass. The top's sign-off, which times each partition by its view, reads these paths at least 6.7 ps better, because the partition's views carry no on-chip variation derate (``runs/n5-release.rst``).
* The top's detailed routing still costs 23.5 ps of setup from global route (T32, 40 to 58 ps before the fitted layer capacitances), which route repair recovers by sizing.
* The partition's stages after the clock tree still read the constraints before the routed parasitics; its sign-off passes with them as they are.
* ``flow/eco.tcl`` repeats route repair's legalizing and re-routing code, which can move to one shared file only with a change of ``flow/route_repair.tcl``, and so with a new partition build.
* Release 1.0 is not made, since the release bars allow no open item.

Status at 9edd5e3
-----------------

The partition is signed off, and the top passes every check of the sign-off but its static IR drop, which stays open on a 'tool:' row. The design is therefore not signed off.

Run R9 is ``make signoff`` from a clean checkout with an empty build folder. It started at commit 84cc305, and its checkout was fast-forwarded to commit a71ca4c before the top's ECO stage began. That commit changes only the ECO stage, so every earlier stage read the same files at both commits. Its partition (B7) is B6's byte for byte, and its sign-off S26 ends in SIGNOFF PASS with 28 checks. The release bars pass at the partition too (S28, 29 checks). The top (T38) is built on partition views that now carry the on-chip variation derate on their input checks. Its sign-off S27 ends in SIGNOFF OPEN: 28 checks pass (setup +0.9 ps, hold +7.1 ps, port skew 31.6 ps) and ``ir`` stays open. Flat timing across both levels (F13) now passes in every mode and corner, with setup +2.3 ps at SS and hold +7.1 ps at FF. The run records are in ``runs/n6-derated-views.rst``, the table of all runs in ``runs/runs.rst`` and the earlier status in ``runs/status-history.rst``.

Closed, with the run that shows it:

* The specification, the reference model and its 29 unit tests; the testbench (15 items of bench at both levels), coverage and mutants at both levels, the four-state check and the macro collision check, all in ``make check``.
* The partition: SIGNOFF PASS in S26 (R9) with setup +33.7 ps and hold +7.3 ps over all modes and corners, drc (258 rules) and lvs, and the release bars in S28.
* The top in sign-off S27 (R9): slack (setup +0.9 ps, hold +7.1 ps in every mode and corner), electrical, clocks (port skew 31.6 ps against 44.45 ps), drc, lvs, routing, equivalence, crossings, bench, gatesim, coverage and mutants. T37, a build of the same commit in a copy of R8's build folder, met setup by +13.9 ps in its sign-off S25.
* Flat timing of the routed and extracted netlists of both levels (F13 on B7 and T38): ``func`` and ``mbist`` +2.3 ps setup at SS on the worst path into a partition (+37.9 ps out of one), hold +7.1 ps at FF, ``shift`` +290.2 ps. The partition's views carry the on-chip variation derate on their input checks, which OpenROAD's timing model leaves out (F10 and F11 had missed by -8.8 ps for that reason).
* One ``make signoff`` from a clean checkout that reaches the end at both levels (R9, and R7 before it).
* The outline at 50% utilization: partition 128.304 x 146.88 um (18,845 um², goal 19,000), routed at 50.1%; die 278.64 x 327.456 um (91,242 um², goal 92,000).
* Static IR drop with the project's own script and the requirements' macro power, in ``func`` and ``mbist``: partition 0.78% (VDD) and 0.71% (VSS); top 0.91% and 1.06% in ``func``, 0.91% and 0.83% in ``mbist`` (both MBIST sessions alike); both levels 1.77% at worst, against 1%, 2% and 3% (R9).
* The project's checks on the routed netlists and databases of R9: scan shift of the partition's 8 chains and of all 36 chains of the top with the routed partition linked four times, the four-state checks, MBIST in gate-level simulation (6,775 cycles, every fail bit clear, the stall bench and the planted fault on exactly its own fail bit 31), the floorplan targets, the IR script and the hand-off views.

Open (``signoff/pending`` and below):

* Top ``ir``, a 'tool:' row: the sign-off reads 2.36% on VSS against 2% (S25, S27, as in S22 and S24). It counts each partition at the 114.2 mW of the partition's own sign-off, in which the locked macro power is added to the fakeregfile Liberty's own, and puts that whole current on one node of the partition's nearest supply stripe, which is the worst point of each rail. ``flow/ir_drop.tcl`` with the requirements' macro power stands in and passes (above).
* The top's detailed routing costs 41 to 45 ps of setup from global route on the views with the derate (T37, T38), on input-port paths through the ingress modules, which route repair recovers by sizing to +1.4 ps in T38 and +13.8 ps in T37.
* The top's setup margin is thin: +0.9 ps in S27 on ``u_stream_egress1.ready`` to ``u_channel1/out_tready``, a path along the south-east leg that the ECO stage could neither buffer (RSZ-0075) nor size.
* The top's build repeats only through global placement: from the same global placement (the same SHA-256), T37 and T38 placed differently in detailed placement (5,115 and 5,118 cells mirrored), so their later figures differ (sign-off setup +13.9 and +0.9 ps).
* The partition's stages after the clock tree still read the constraints before the routed parasitics; its sign-off passes with them as they are.
* ``flow/eco.tcl`` repeats route repair's legalizing and re-routing code, which can move to one shared file only with a change of ``flow/route_repair.tcl``, and so with a new partition build.
* Release 1.0 (commit a71ca4c, run R9, ``doc/release.rst``) is not signed off at the top: its release bars allow no open item, and S29 (``--release`` on T38) fails on ``ir`` alone, with 29 checks passed. The partition's release bars pass (S28).

Targets at 9edd5e3
------------------

Every figure that rests on the macros' typical-only timing view is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 18 32 10 10

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Core clock at SS, ``func``
     - 889 ps, slack >= 0
     - partition +33.7 ps; top +0.9 ps; flat +2.3 ps
     - S26, S27, F13
     - a71ca4c
   * - Hold at FF
     - >= 0
     - partition +7.3 ps; top +7.1 ps; flat +7.1 ps
     - S26, S27, F13
     - a71ca4c
   * - Throughput, latency, MBIST cycles
     - 2 bins a cycle, 10 cycles, 10,000
     - 2.000, 9, 6,775
     - bench of S27
     - a71ca4c
   * - Partition outline and utilization
     - 19,000 um², 50%
     - 18,845 um², 50.1% routed
     - B7, S26
     - a71ca4c
   * - Die outline
     - 92,000 um²
     - 91,242 um² (278.64 x 327.456 um, 1.18 tall)
     - T38, S27
     - a71ca4c
   * - Gaps between partitions
     - 12 um
     - 11.664 um spine, 6.912 um between stacked copies
     - T38
     - a71ca4c
   * - Static IR drop, ``func`` and ``mbist``
     - 1% partition, 2% top, 3% both
     - own script: partition 0.78%, top 1.06%, both 1.77%; sign-off: partition 0.63% (S26), top 2.36% on VSS (S27, open as a 'tool:' row)
     - R9, S26, S27
     - a71ca4c
   * - Port skew (5% of the period)
     - 44.45 ps
     - partition 31.5 ps; top 31.6 ps
     - S26, S27
     - a71ca4c
   * - Scan chains
     - 8 and 4, lengths within 10%
     - 8 of 590 or 591 in the partition, 4 of 440 or 441 at the top; all 36 shift on the routed netlists
     - R9
     - a71ca4c
   * - DRC and LVS
     - no judged marker, no open or short
     - drc (258 rules) and lvs pass at both levels
     - S26, S27
     - a71ca4c

Status at 5faf5a3
-----------------

The partition is signed off on the release candidate's build. The top of the release candidate is not signed off yet: its build in run R10 (T39) had not finished when this status was written, so neither its sign-off nor the project's checks of the top ran on it, and release 1.1 is not made. Release 1.0 (commit a71ca4c, run R9) stays the last release, with its top at SIGNOFF OPEN.

Run R10 is ``make signoff`` from a clean checkout of commit 949cccf with an empty build folder. It rebuilt the partition (B8) and its views, and was then continued by its own steps by hand at the same commit, so that the partition's sign-off, the top's build and the project's checks could run side by side within the session. Its partition sign-off S30 ends in SIGNOFF PASS with 28 checks (setup +22.5 ps, hold +6.3 ps), and the release bars pass there too (S32). The top build T39 on B8's views reached route repair, and its ECO stage was running when this status was written: global placement 281 s, detailed placement 49 s, clock tree 323 s, global route +3.8 ps at SS (293 s), detailed route -38.1 ps on 14 endpoints with no router violation and hold +9.6 ps at FF (5,025 s beside other runs), route repair one round +8.5 ps at SS and hold +9.2 ps at FF (7 hold buffers, 121 nets routed again, no router violation, 1,654 s). The top's last sign-off is S27 of release 1.0 (SIGNOFF OPEN on ``ir``, setup +0.9 ps). The run records are in ``runs/n7-release-1-1.rst``, the table of all runs in ``runs/runs.rst`` and the earlier status in ``runs/status-history.rst``.

Closed, with the run that shows it:

* The output FIFO's skid register, so that ``out_tready`` reaches only registers and clock gates: the partition's view now asks 71.5 ps of setup at ``out_tready`` where it asked 263.8 ps, which was the top's worst path in every earlier build. Bench, coverage and mutants pass at both levels on the changed RTL, and the change has its own review (``doc/design_review.rst``, R21 to R23).
* The partition: SIGNOFF PASS in S30 (R10), with drc and lvs, and the release bars in S32. Setup at every macro pin +84.7 ps against 45 ps (``make macro_paths``, in ``func`` and ``mbist``).
* The partition's power budget of 45.9 mW, derived by ``flow/power_budget.py`` from the partition's sign-off report and the IR script, which the top's sign-off counts for each copy (``doc/budgets.rst``). The partition's IR script fails above it, and reads 42.1 mW in ``func`` on B8.
* Stages that repeat, each run twice from one input at its pinned thread count (runs D1 to D4 and the reruns of R10's top): global placement and scan stitching write the same databases. Detailed placement, with its mirroring in a session of its own, wrote the same database on the rebuild of release 1.0 and the same cells, orientations and nets on R10 (147 bytes of the files differ). The clock tree stage does so once its mirroring moves to global routing (commit a728b83, after 949cccf). Global routing writes the same cells, nets and guides, though its files differ in about 1,000 bytes.
* The partition's stages after the clock tree read the constraints after their parasitics, as the sign-off does, and route repair and the ECO stage share ``flow/reroute.tcl``.
* The project's checks on R10's partition: scan shift of its 8 chains, the four-state checks, the macro paths and the IR script with the power budget.

Open (``signoff/pending`` and below):

* Release 1.1: the top's build, its sign-off with its release bars, and the project's checks of the top on the release candidate (R10 did not reach them in its session). The top's release bars are to run at commit 22e4402, which removes the pending row ``rochelle_im:ir``.
* The top's static IR drop with each copy at the partition's budget of 45.9 mW has not been read by the sign-off yet. Its pending row was removed, because its 'tool:' reason no longer holds, and the sign-off fails a row with nothing under it. Scaled from S27's node, where 114.2 mW read 2.36%, the drop should be near 1%; a sign-off that still fails brings the row back with its true reason.
* The top's setup margin of 10 ps: T39 read +3.8 ps at global route, on ``range3_tdata[17]`` into ``u_stream_ingress3.skid_beat[63]``. The ready legs no longer bind. On the input-port paths a hold buffer of 106 ps (``HB4xp67``) stands at the port, and the ingress register is clocked 57 ps ahead of the mean arrival from which the port's 400 ps budget counts.
* The top's detailed routing still costs setup from global route, now on the long nets of the margins and the spine (pending row ``top_route``). ``flow/route_detours.py`` now compares a net's routed wires with its guides; on T39 the routed wires of the worst paths' nets follow their guides within 1% of their length and on the guides' layers (``mbist_ready[2]`` 122.3 um routed against 127.7 um of guides, 112.5 um of it on M7; ``net7362`` 129.2 um, 125.1 um of it on M3). There is no detour. The 41.9 ps lost from global route (+3.8 ps) to detailed route (-38.1 ps on 14 endpoints, worst ``u_channel2/mbist_ready`` into ``u_mbist_controller.request``) lies in the extracted resistance and coupling of the routes that global routing chose, such as 127 um on M3.
* The sign-off's IR model puts VSS about 1.9 times VDD's resistance at the north copies' node, because the VSS pin stripes there lie about 2.1 um from their M8 straps. Moving the M7 and M8 strap offsets (3.024 and 2.32 um) would make the rails alike by a hand network solve; it has not been built.
* After commit 949cccf the clock tree stage leaves its mirroring to global routing (commit a728b83), so R10's tree stage does not repeat across runs (15 leg repeaters mirrored differently); the next build has the fix. A second build of one commit from start to end has not been run.

Status at af8697e
-----------------

Both levels are signed off on the build of run R11: the partition in S34 and the top in S35, each SIGNOFF PASS, with every project check passing on that build. The partition's port budgets are not met: flat timing F15 of the same build passes every whole path but fails the budget check, because the top takes more than the budget on three port groups (pending row ``partition_budgets``). Release 1.0 (commit a71ca4c, run R9) stays the last release; release 1.1 is not made, and the release bars were not run on R11.

Run R11 rebuilt both levels from an empty build folder, its steps started by hand side by side. The partition B9 (commit 974f33e, the new budgets) failed its sign-off S33 on port skew (49.4 ps against 44.45 ps), and its route repair was run again with a new port skew step as B10 (commit 3968e4a). The top T40 on B9 failed by -241.7 ps at global routing on the reset tree and was stopped; with the reset tree's root gate and the port registers' gates held in placement, the top T42 on B10 was built at 3968e4a. The figures below come from R11 unless marked; the run record is ``runs/n8-port-budgets.rst``, the table of all runs ``runs/runs.rst`` and the earlier status ``runs/status-history.rst``.

Closed, with the run that shows it:

* The partition: SIGNOFF PASS in S34 (B10), 28 checks, with drc and lvs: setup +20.5 ps, hold +6.0 ps, port skew 30.1 ps, ir 0.63%, power 114.7 mW. Its own paths meet the new budgets (worst +20.5 ps, to ``mbist_fail``).
* The top: SIGNOFF PASS in S35 (T42), 29 checks, with drc and lvs: setup +11.1 ps at SS, hold +6.6 ps at FF, port skew 30.3 ps, and static IR drop 0.92% on VDD and 0.95% on VSS with each copy at the partition's power budget. S36 signed the same build off again at commit b2e659a, which raises that budget from 45.9 to 46.6 mW as ``make power_budget`` derives it from B10: SIGNOFF PASS with 30 checks, the same slacks, and 0.92% on VDD and 0.96% on VSS.
* Flat timing F15 of both levels: every path passes in ``func``, ``mbist`` and ``shift``, setup +11.1 ps at SS and hold +6.6 ps at FF.
* The flat budget check fails on a broken budget (``flow/flat_budgets.tcl``), seen on the placed levels of the old budgets (F14), on R11's routed levels with the old budgets read in (F16) and on R11 itself (F15). With ideal clocks it counts from the clock edge.
* The partition's budgets were derived again from the top as built in T38 (flat run F13) by a scripted rule (``flow/budget_table.py --derive``), and the partition's constraints and sign-off configuration state them.
* The partition's route repair brings early port registers to within 34.5 ps of the mean clock arrival (B10: 31 delay buffers, port skew 49.4 to 30.1 ps).
* The top's global placement holds the reset tree's root gate with the synchronizer and the gates between each port register and its pin beside it (T40 -241.7 ps at global routing, T41 -11.5 ps on the same netlist).
* The project's checks on R11: scan shift of all 36 chains, the four-state checks, MBIST on the routed netlists (6,775 cycles), setup at every macro pin (+49.5 ps), the IR script at both levels with the power budget, and the floorplan targets.

Open (``signoff/pending`` and below):

* The partition's port budgets: in F15 the top takes more than the budget of ``mbist_ready`` on three copies (by up to 120.6 ps), of the MBIST command bus on the north pair (32.1 ps) and of ``in_tready`` on ``u_channel2`` (25.1 ps). The top's flow times each copy by its view, so where the partition's side is short its repair leaves slow cells on the top's side. One attempt was made (budgets from F13 with 50 ps of margin); the pending row lists the untried ones. Not met.
* The top's detailed routing still loses 40 to 47 ps of setup from global route (pending row ``top_route``); route repair and the ECO stage recover it (T42: +3.8, -43.0, -20.2 and +10.4 ps).
* The release bars (``signoff run --release``) were not run on R11, and a second build of one commit from start to end has not been run.
* The sign-off's IR model puts VSS about 1.9 times VDD's resistance at the north copies' node, because their VSS pin stripes lie about 2.1 um from the M8 straps (S35: 0.95% on VSS, 0.92% on VDD). Moving the M7 and M8 strap offsets has not been built.
