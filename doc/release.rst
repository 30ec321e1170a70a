Release notes
=============

Release 1.1 candidate
---------------------

Run R12 (run records, N9) built the partition again from an empty build folder (B11, equal to R11's B10 byte for byte) and the top on the partition's budget views (T44), at commit 45a3901, and signed both off: the partition in S39 and the top in S38, each SIGNOFF PASS, with flat timing passing every path and every port budget of the partition (F19) and the project's checks passing. Its release bars pass at 45a3901 (``signoff run --release``): the partition with 29 checks (S40) and the top with 30 (S41), each SIGNOFF PASS. No release was made from it. The rest of this section is the candidate of run R10.

Commit 949cccf is the candidate for release 1.1, with run R10 (run records, N7). Release 1.1 is not made: R10's partition passes the sign-off and its release bars, but its top had not finished building when this record was written, so the top's sign-off, its release bars and the project's checks of the top did not run on it.

R10 is ``make signoff`` from a clean checkout of 949cccf with an empty build folder. It rebuilt the partition and its views, and its later steps were then run by hand at the same commit and on the same build, side by side, to fit the session: the partition's sign-off with ``--record`` as ``flow/signoff.sh`` runs it, the top's build, and the project's checks of the partition. The top's release bars are to run at commit 22e4402, which differs from 949cccf only in ``signoff/pending``: it removes the row ``rochelle_im:ir``, whose 'tool:' reason no longer holds once the partition's power budget is stated, and which the sign-off fails as a row with nothing under it.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Run
     - Verdict
   * - ``rochelle_channel``
     - B8, S30
     - SIGNOFF PASS with 28 checks (setup +22.5 ps, hold +6.3 ps, ir 0.63%)
   * - ``rochelle_channel``, release bars
     - B8, S32
     - SIGNOFF PASS with 29 checks
   * - ``rochelle_im``
     - T39
     - not run: the build passed route repair and was in its ECO stage: global placement 281 s, detailed placement 49 s, clock tree 323 s, global route +3.8 ps at SS (293 s), detailed route -38.1 ps on 14 endpoints with no router violation and hold +9.6 ps at FF (5,025 s beside other runs), route repair one round +8.5 ps at SS and hold +9.2 ps at FF (7 hold buffers, 121 nets routed again, no router violation, 1,654 s)

The project's checks of the partition pass on B8: scan shift of its 8 chains, the four-state checks on the RTL and the routed netlist, setup at every macro pin (+84.7 ps against 45 ps in ``func`` and ``mbist``), the IR script with the power budget (0.78% and 0.71%, 42.1 mW in ``func`` and 32.5 mW in ``mbist`` against 45.9 mW), and the floorplan targets (50.2%, SLVT 24.8%, chains within 0.2%).

Release 1.0
-----------

Release 1.0 is commit a71ca4c, with run R9 (run records, N6) as its own ``make signoff`` from a clean checkout and an empty build folder. The design is not signed off in this release: the partition passes the sign-off and its release bars, and the top passes every check of the sign-off but its static IR drop, which stays open on a 'tool:' row and so fails the top's release bars.

R9 started at commit 84cc305, and its checkout was fast-forwarded to a71ca4c before the top's ECO stage began. That commit changes only the ECO stage, so every stage before it read the same files at both commits. R9 reached its last step, and ``signoff run --release`` was run at both levels on its build.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Run
     - Verdict
   * - ``rochelle_channel``
     - B7, S26
     - SIGNOFF PASS with 28 checks (setup +33.7 ps, hold +7.3 ps)
   * - ``rochelle_channel``, release bars
     - B7, S28
     - SIGNOFF PASS with 29 checks
   * - ``rochelle_im``
     - T38, S27
     - SIGNOFF OPEN with 28 checks passed (setup +0.9 ps, hold +7.1 ps); ``ir`` open on its 'tool:' row
   * - ``rochelle_im``, release bars
     - T38, S29
     - SIGNOFF FAIL with 29 checks passed, failed on ``ir`` alone, which the release bars do not allow to stay open

Open items, with their best figures:

* The top's static IR drop in the sign-off, a 'tool:' row: 2.36% on VSS against 2% (S27), where the project's own script with the requirements' macro power reads 1.06% at the top and 1.77% summed with the partition (R9).
* The top's detailed routing costs 41 to 45 ps of setup from global route (T37, T38), which route repair recovers by sizing.
* The top's build repeats only through global placement, so a second ``make signoff`` of the candidate is not expected to give T38's database byte for byte (T37 and T38 differ from detailed placement on).
