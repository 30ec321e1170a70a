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

Each round took about 27 minutes at 8 threads on a shared machine, most of it in the router's pin access and its first pass. The figures are the flow's own extraction. The third round, finish, the views and a new sign-off of the partition were still running when this record was written, so the sign-off's own hold figure for the repaired partition is not known yet and ``rochelle_channel:slack`` stays in ``signoff/pending``.
