Release notes
=============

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
