R1: hold repair on the routed partition
=======================================

Sign-off S1 found hold at FF short by 12.8 ps on five macro write-data inputs of the routed partition, because the macros' clock buffers hang on level-2 tree nets and their routed clock arrives late. ``flow/route_repair.tcl`` repairs hold on the extracted parasitics of the routed database as a scripted stage between detailed routing and finish.

The first version let detailed placement move any cell and removed the wires of every net whose pins or cells moved. Its incremental detailed routing carried about 450 violations through its optimization passes and then stopped with DRT-1231 on a pin of a net that the repair had not touched::

   [ERROR DRT-1231] Pin u_output_fifo.g_entry\[8\].value\[43\]/SI does not have access point

The stage now locks every unchanged cell around detailed placement, so that only new and resized cells move, removes the wires of the nets whose pins or cells changed, and removes the wires of any net that DRT-1231 names before routing again. The tree's non-default rule is lifted from the clock nets that keep their wires during the routing, since their vias read back from the database break the rule's double spacing to the rails, and is given back afterwards. The hold margin is 6 ps on top of the constraints' 8 ps uncertainty, because flat timing reads hold inside a block a few ps worse than the block alone. While hold stays below the margin the stage runs another round in a new session, at most three.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 16 16 16

   * - Round
     - Hold buffers
     - Nets routed again
     - Router violations
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - before
     - -
     - -
     - -
     - +30.1 ps
     - +16.3 ps
     - -12.8 ps
   * - 1
     - 7
     - 14
     - 0
     - +30.0 ps
     - +16.4 ps
     - -2.0 ps
   * - 2
     - 1
     - 2
     - 0
     - +30.0 ps
     - +16.4 ps
     - +5.8 ps

A third round found nothing to insert (the last endpoint, 0.2 ps short of the 6 ps margin, got no buffer) and rerouted an unchanged design for 16 minutes, so the stage now ends on a round that inserts no buffer and keeps the previous one. Each full round took about 27 minutes at 8 threads on a shared machine, most of it in the router's pin access and its first pass. Round 1 came out short because the rerouting of a neighbouring net lowered the load on ``u_ingest.data_register[7]`` from 7.7 to 5.6 fF, which cost that endpoint 11.8 ps of hold.

Finish then stopped in KLayout with ``Duplicate MACRO name: rochelle_channel``, because the stream read every LEF in the DEF's folder, where both of the partition's abstracts lie. The technology file now turns that off. The views of the repaired partition, each written in a session of its own, give hold of +19.4 ps (slow), +13.7 ps (typical) and +6.4 ps (fast, -10.4 ps before).

Sign-off S3 of the repaired partition (``signoff run --record``) passed 26 checks. Hold is +5.78 ps and setup +22.2 ps over all modes and corners, and gatesim passes 24 of 24 once the macro models arm their collision check after five idle cycles (a random start had stopped all 12 routed-netlist runs at 1,000 ps before reset reached the marks macro's collar). Its slack check failed only because ``signoff/pending`` still listed the hold miss; with the row removed, ``signoff run --only slack`` passes (run S3b). ir stays open as before.
