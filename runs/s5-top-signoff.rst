S4 and S5: sign-off of both levels on run T11
=============================================

S4 signed off the routed partition that run T11 reads (run R1's build, whose netlist and abstract are byte for byte those of M1 and M2), and S5 the top of run T11 after its first round of route repair. Both ran at commit ab47378 with ``signoff run NAME.toml --record -j 8`` (S4 with ``-j 6``). The project's own checks ran on the same databases: flat timing (F2) and static IR drop.

S4: partition
-------------

27 passed, ir open on its pending row (1.36% on VDD, 1.39% on VSS against 1%), setup +22.2 ps and hold +5.8 ps over all modes and corners: SIGNOFF OPEN, as in M1 and M2.

S5: top
-------

The command ran on T11's GDS (the partition's layout merged), its database and its synthesized netlist, in three modes at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure
   * - lock, size, design, placement, grid, macros, bench, corners, routing, exceptions, constrained, sdc, coverage, mutants
     - pass
     - routing: no open, no short and no router marker on the database
   * - slack
     - fail
     - setup -16.0 ps at SS in ``func`` and ``mbist``, 17 endpoints, -121.8 ps in all, worst ``range0_tdata[38]`` to ``u_stream_ingress0.output_beat[63]``; every hold item passes
   * - electrical
     - fail
     - 127 pins over the 320 ps slew limit at SS (29 at TT, 22 at FF), worst ``u_doppler_stage2.data[143]/D`` at 504.4 ps, the load of a feedthrough repeater half a die away
   * - clocks
     - fail
     - clock-pin slew at TT 276.4 ps against 60 ps on 87 pins and port skew 69.9 ps against 44.45 ps on 11 of 1,392 port registers, worst ``fail_register[51]``
   * - parasitics
     - fail
     - 132 of 11,748 loaded nets have partial parasitics at every corner, the scan enable tree's among them
   * - lvs
     - fail
     - one short group: VDD, VSS, ``channel1_in_tdata[3]`` and ``channel3_in_tdata[28]``. Both signal nets end on M6 at the east copies' pins, and routing finds no short on the database, so the short lies in geometry that only the merged GDS holds
   * - drc
     - fail
     - on 210 of the die's 1,050 windows: 36 markers of M6.S.1 (M6 spacing, 32 nm), 25 of M6.AUX.3 (M6 may not bend) and 8 of M4.S.2, in rules that stock blocks keep; 110,536 markers in 17 rules that stock blocks break too are not judged. M6.S.1 lies over the partitions (65.77, 142.14 um over ``u_channel0``) and M6.AUX.3 at the east copies' pin edge (154.18, 233.66 um, beside ``channel3_in_tdata[28]``'s pin), so the top's M6 wiring meets the partition's own M6 shapes there
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - error
     - Yosys stopped reading the routed netlist: the scan enable's fanout tree named each buffer and its output net alike (``scan_en_tree_7144``), and a Verilog netlist cannot hold a cell and a wire of one name. The same names are the likely cause of the partial parasitics. ``flow/fanout_tree.tcl`` now names the nets ``scan_en_tree_net_``; the top has not been rebuilt with it
   * - levels
     - open
     - the partition's run S4 says OPEN (ir)

The run took 3,304 s, most of it in drc. It ended in SIGNOFF FAIL: 15 passed; failed gatesim, equiv, rtl, structure, crossings, power, ir, drc, lvs, parasitics, slack, clocks, electrical; levels open. Hold passes at every mode and corner (+0.5 ps at FF, the figure recorded in ``runs/signoff.csv``).

Flat timing (F2)
----------------

``make -k -j 3 flat_timing`` links the top's routed netlist with four copies of the partition's (178,846 cells) and reads each level's extracted parasitics, the partition's under each copy's path.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Mode
     - Corner
     - Setup WNS, TNS, failing
     - Hold WNS, TNS, failing
     - Worst into / out of the partitions
   * - ``func``
     - SS
     - -110.3 ps, -1,558.9 ps, 74
     - +15.1 ps
     - setup -110.3 / +11.7 ps
   * - ``func``
     - FF
     - +176.7 ps
     - -4.4 ps, -205.6 ps, 118
     - hold +54.1 / -4.4 ps
   * - ``mbist``
     - SS
     - -110.3 ps, -1,558.9 ps, 74
     - +15.1 ps
     - setup -110.3 / +11.7 ps
   * - ``mbist``
     - FF
     - +176.7 ps
     - -4.4 ps, -205.6 ps, 118
     - hold +54.1 / -4.4 ps
   * - ``shift``
     - SS
     - +231.5 ps
     - +34.0 ps
     - passes
   * - ``shift``
     - FF
     - +298.4 ps
     - +6.4 ps
     - passes

The worst setup path runs from ``u_stream_ingress3.output_beat[50]`` into ``u_channel3/u_ingest.data_register[50]``. Two placer buffers and the scan flip-flop's output inverter (INVx1) drive the long wire to the partition's pin, which arrives with 320.9 ps of slew, and the partition's input hold buffer (HB4xp67) then takes 222 ps. The partition's timing view, read by the top's flow and by S5, gives that pin a far smaller delay. The top's repair therefore needs a tighter slew at the partition pins than Liberty's 320 ps. F1 read -251.1 ps on the top's clock-tree database.

Static IR drop
--------------

``make ir_drop`` (``flow/ir_drop.tcl``, with the requirements' macro power):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level and mode
     - VDD, VSS
     - Limit
   * - partition, ``func`` and ``mbist``
     - 1.68%, 1.71%
     - 1%
   * - top, ``func``
     - 2.22%, 2.10%
     - 2%
   * - top, ``mbist``
     - 1.78%, 1.62%
     - 2%
   * - both levels, ``func``
     - 3.90%, 3.81%
     - 3%
   * - both levels, ``mbist``
     - 3.46%, 3.33%
     - 3%

The top's figures on the routed database equal those read on T9's global-route database in ``func``; ``mbist`` is 0.07% higher on VDD.
