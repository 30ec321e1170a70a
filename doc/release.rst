Release notes
=============

Release 1.0
-----------

Release 1.0 is not made. A release is the commit whose own ``make signoff`` from a clean checkout reaches the end and is recorded in the run records, with ``signoff run --release`` at both levels on that build.

The candidate is commit 65f4a85. Its ``make signoff`` run R4 (run records, N3) rebuilt the partition from an empty build folder and signed it off, and was stopped in the top's detailed routing.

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
     - T28
     - not signed off: stopped in route repair's second round at +9.4 ps setup and +5.6 ps hold at FF. The best sign-off reading of the top is T27's S13 (commit 96b7ccb, slack, electrical and clocks only): +2.3 ps setup, +7.7 ps hold

Open items, with their best figures:

* The top's full sign-off and one ``make signoff`` that reaches its end.
* Flat timing across both levels: -9.1 ps setup at SS on 5 endpoints of one north leg (F7).
* The top's static IR drop in the sign-off, a 'tool:' row: 2.36% on VSS against 2% (S12), where the project's own script with the requirements' macro power reads 1.06% and 1.78% summed with the partition (N1).
* The cost of the top's detailed routing, 40 to 58 ps of setup from global route (T27, R2, T28).
* MBIST, scan shift and the four-state check on the routed netlists of the release build, and its hand-off views.
