F1: flat timing on the routed partition and the top's clock tree
================================================================

``flow/flat_timing.tcl`` was run in all three modes at SS and FF with both netlists linked in sta: the routed partition's ``final.v`` under each of the four copies, each copy annotated with the partition's extracted ``final.spef`` by its path, and the top's netlist and parasitics written from its clock-tree database of run T4 by ``flow/flat_estimate.tcl``. The top is not routed, so its wires are placement estimates, and 132 of its drivers are only partly annotated. These figures are therefore estimates for the top's side and are not the exit criterion's flat timing on routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Setup into the partitions
     - Setup out of them
     - Failing endpoints
   * - ``func`` SS
     - -251.1 ps
     - +18.3 ps
     - -251.1 ps
     - -141.4 ps
     - 161 setup
   * - ``func`` FF
     - -0.5 ps
     - -5.9 ps
     - +64.7 ps
     - +169.0 ps
     - 1 setup, 2 hold
   * - ``mbist`` SS
     - -251.1 ps
     - +18.3 ps
     - -251.1 ps
     - -141.4 ps
     - 161 setup
   * - ``mbist`` FF
     - -0.5 ps
     - -5.9 ps
     - +64.7 ps
     - +169.0 ps
     - 1 setup, 2 hold
   * - ``shift`` SS
     - +24.1 ps
     - +34.0 ps
     - 
     - 
     - none
   * - ``shift`` FF
     - +135.6 ps
     - +6.4 ps
     - 
     - 
     - none

The worst setup path runs from ``u_mbist_controller.command_address[0]`` in the south margin to ``u_mbist_port.expected_issue[0]`` inside ``u_channel0``, the same command bus that misses in the top's own report after its tree (-191.7 ps against the partition's Liberty view). The hold misses at FF are the two top-level endpoints of T4. Hold inside the partitions holds at every corner in these runs, as the 6 ps margin of R1 intended. ``shift`` passes at both corners.
