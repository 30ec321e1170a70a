Release notes
=============

Release 1.0
-----------

Release 1.0 is not made. A release is the commit whose own ``make signoff`` from a clean checkout reaches the end and is recorded in the run records, with ``signoff run --release`` at both levels on that build.

The candidate is the present commit. The partition's build is that of commit 65f4a85, whose ``make signoff`` run R4 (run records, N3) rebuilt it from an empty build folder and signed it off. The top's latest layout, T29 (run records, N4), is the top of that commit's second ``make signoff`` (T28) with two rounds of the timing ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Run
     - Verdict
   * - ``rochelle_channel``
     - B5, S14, S15
     - SIGNOFF PASS with 28 checks, and SIGNOFF PASS with 29 checks under ``--release``
   * - ``rochelle_im``
     - T29, S20
     - not signed off: setup -0.2 ps at SS on 2 endpoints in S20

Open items, with their best figures:

* The top's sign-off: -0.2 ps of setup at SS on 2 endpoints (S20), and one ``make signoff`` that reaches its end (R6 stopped in the top's global placement, GPL-0305).
* Flat timing across both levels: -5.6 ps setup at SS in ``func`` and ``mbist`` on 7 endpoints (F9); FF and ``shift`` pass.
* The top's static IR drop in the sign-off, a 'tool:' row: 2.36% on VSS against 2% (S12), where the project's own script with the requirements' macro power reads 1.06% and 1.78% summed with the partition (N1).
* The cost of the top's detailed routing, 40 to 58 ps of setup from global route (T27, R2, T28), whose cause is read but not yet removed.
* The project's checks on T29 pass but flat timing (scan shift, four-state, MBIST on the routed netlists, targets, IR script, hand-off views); they run again on the release build.
