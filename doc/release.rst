Release notes
=============

Release 1.0
-----------

Release 1.0 is not made. A release is the commit whose own ``make signoff`` from a clean checkout reaches the end and is recorded in the run records, with ``signoff run --release`` at both levels on that build. The release bars allow no open item, and the top's static IR drop stays open in the sign-off, so ``--release`` was not run on the top.

The candidate is commit f564002. Commit 14151a7's ``make signoff`` from a clean checkout and an empty build folder (run R7, run records, N5) rebuilt both levels and reached its last step. Commit f564002 changes only the top's ECO stage, and its ``make signoff`` (run R8) ran on a copy of R7's build folder, so it rebuilt the top from its ECO stage on and ran every sign-off and check again. Both levels repeat their builds exactly at their thread counts, so a run of f564002 from an empty folder is expected to give R8's databases, but that run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Run
     - Verdict
   * - ``rochelle_channel``
     - B6, S21, S23
     - SIGNOFF PASS with 28 checks (setup +33.7 ps, hold +7.3 ps)
   * - ``rochelle_im``
     - T35, S24
     - SIGNOFF OPEN with 28 checks passed (setup +6.7 ps, hold +5.8 ps); ``ir`` open on its 'tool:' row

Open items, with their best figures:

* The top's static IR drop in the sign-off, a 'tool:' row: 2.36% on VSS against 2% (S24), where the project's own script with the requirements' macro power reads 1.06% at the top and 1.84% summed with the partition (R8).
* Flat timing across both levels: -8.8 ps setup at SS in ``func`` and ``mbist`` on 6 endpoints (F10, F11); FF and ``shift`` pass.
* The top's detailed routing costs 23.5 ps of setup from global route (T32), which route repair recovers.
* A ``make signoff`` of the candidate from an empty build folder.
