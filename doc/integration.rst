Rochelle-IM integration notes
=============================

Rochelle-IM enters the chip as one hard block, ``rochelle_im``, which holds four copies of the hardened partition ``rochelle_channel`` around a north-south spine. It takes the four range FFT streams and the chip's test controls on its south edge and gives the corrected streams to the radar cube memory on its north edge, and the Doppler engine's cube read bus passes through it from north to south. It needs one clock, one reset and one supply pair. What you see at the ports is specified in the interface document, and the port budgets are derived in the port budgets document.

The figures below come from run R9, a ``make signoff`` of commit 84cc305 from a clean checkout with an empty build folder. Before the top's ECO stage began, its checkout was fast-forwarded to commit a71ca4c, which changes only that stage. The partition build B7 has the final database of B6, byte for byte, and its sign-off S26 ends in SIGNOFF PASS with 28 checks. The top build T38 is built on B7's views, and S27 is the top's sign-off. Each table names the run of its figures. The block is not signed off, and the items that stay open are listed at the end.

Die and layers
--------------

The die is a rectangle with its origin at the south-west corner. The four partitions stand as mirrored pairs east and west of the spine.

.. list-table:: Die of run T38 and partition of run B7
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Die
     - 278.64 x 327.456 um (91,242 um²), 1.18 times taller than wide, from (0, 0) to (278.64, 327.456)
   * - Core
     - 276.912 x 325.080 um, inside margins of 0.864 um (east and west) and 1.08 um (north and south)
   * - ``u_channel0``, ``u_channel1``
     - South-west at (5.184, 13.824) R0, south-east at (145.152, 13.824) MY
   * - ``u_channel2``, ``u_channel3``
     - North-west at (5.184, 167.616) R0, north-east at (145.152, 167.616) MY
   * - Partition
     - 128.304 x 146.88 um, routed at 50.1% utilization with cells, taps and macros over the core (B7)
   * - Standard cells of a partition
     - 42,014 instances, fillers and taps excluded, among them 4,111 buffers, 4,721 scan flip-flops and 64 clock gates, and 21.0% SLVT (B7)
   * - Standard cells of the top
     - 11,543 instances, fillers and taps excluded, among them 7,005 buffers, 1,761 scan flip-flops and 73 clock gates, and 17.7% SLVT (T38)
   * - Signal routing
     - M2 to M7 at the top, M2 to M6 inside the partitions
   * - Power grid
     - M1 and M2 rails, M5 and M6 straps beside the partitions, M7 straps over the whole core, M8 and M9 mesh
   * - Supply pins
     - VDD and VSS on M9
   * - Signal pins
     - M5 and M7, on the south and north edges only

The block's wiring and grid fill M1 to M9 over the whole die, so leave that area to it. Its signal pins are centred on the top's own tracks, which start from the die origin as the kit sets them (M5 every 0.048 um from 0.012 um, M7 every 0.064 um from 0.016 um). If the chip uses the same track offsets, an origin on a multiple of 0.192 um in x keeps every pin on a chip track. The pin positions are given for the block placed R0.

Pins
----

Every signal pin stands on the south or the north edge, in groups of one interface each. Each group stands on one layer, M5 at a 0.144 um pitch or M7 at a 0.128 um pitch. The pin order document lists the layer and position of every pin and bus, written from the routed top of run T38.

.. list-table:: Pin groups of run T38, from west to east
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Group
     - Layer
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M5
   * - South
     - ``range2_``
     - M7
   * - South
     - ``range0_``
     - M7
   * - South
     - ``doppler_out_data[127:0]``
     - M5
   * - South
     - ``clk``, ``rst_n``, ``doppler_out_valid``
     - M5
   * - South
     - ``doppler_out_data[255:128]``
     - M7
   * - South
     - ``range1_``
     - M5
   * - South
     - ``range3_``
     - M7
   * - South
     - ``mbist_done``, ``mbist_en``, ``mbist_fail``, ``status_error``
     - M7
   * - North
     - ``cube2_``
     - M7
   * - North
     - ``cube0_``
     - M7
   * - North
     - ``doppler_in_data[127:0]``
     - M7
   * - North
     - ``doppler_in_valid``
     - M7
   * - North
     - ``doppler_in_data[255:128]``
     - M5
   * - North
     - ``cube1_``
     - M5
   * - North
     - ``cube3_``
     - M5

Each stream group holds ``tdata`` from bit 0 upward, then ``tlast``, ``tready``, ``tuser`` and ``tvalid``. The range streams sit on the side of the partitions that they feed, so ``range2_`` and ``range0_`` are west of the middle and ``range1_`` and ``range3_`` east of it, and the cube streams likewise. The Doppler bus is split around the spine. Its two register stages stand at the north and south ends, joined by M7 wires over the partitions.

Supply and static IR drop
-------------------------

The supply pins are the M9 straps of the mesh: 51 VDD and 51 VSS straps, 1.6 um wide, each net at a 5.4 um pitch, running from y = 1.071 to 326.169 um (T38, pin order document). Connect the chip's grid to all of them.

The static drop was measured on the final databases with the project's own script (``make ir_drop``), which takes 1.6 mW for each active 128x64 macro and 0.8 mW for each 64x64 macro as the specification gives, toggles every signal in one cycle of five and feeds each rail at its own supply pins alone (M9 at the top, M6 in the partition), held at 0.63 V. Your grid's drop to the pins comes on top of these figures.

.. list-table:: Static IR drop, worst point of each rail
   :header-rows: 1
   :widths: 26 12 14 14 14 20

   * - Level
     - Mode
     - VDD
     - VSS
     - Limit
     - Run
   * - Partition
     - ``func``
     - 0.78%
     - 0.71%
     - 1%
     - B7
   * - Partition
     - ``mbist``
     - 0.78%
     - 0.71%
     - 1%
     - B7
   * - Top
     - ``func``
     - 0.91%
     - 1.06%
     - 2%
     - T38
   * - Top
     - ``mbist``
     - 0.91%
     - 0.83%
     - 2%
     - T38
   * - Both levels
     - ``func``
     - 1.69%
     - 1.77%
     - 3%
     - B7 and T38
   * - Both levels
     - ``mbist``
     - 1.69%
     - 1.54%
     - 3%
     - B7 and T38

These are the figures of R9's own ``ir_drop`` step. The top's worst VDD point is a filler cell in the spine at (138.62, 86.67), its worst VSS point in ``func`` is on the supply pins of ``u_channel2``, and that in ``mbist`` is a clock buffer in the spine at (139.05, 241.38). Both ``mbist`` sessions give the same drop at each level.

The sign-off counts each copy of the partition at its power budget of 46.6 mW, stated under ``[power.macro_mw]`` in ``signoff/rochelle_im.toml`` and derived in the port budgets document (Power budget of the partition). Without it, the sign-off counted each copy at its own run's 114.2 mW, in which the kit's fake macro Liberty adds 6.18 mW a macro to the specification's figures, and read 2.36% on the top's VSS (S27). With each copy at 45.9 mW the top's sign-off read 0.92% on VDD and 0.95% on VSS (S35, run R11), and 0.92% and 0.96% at 46.6 mW (S36). The partition's IR script fails when the partition draws more than the budget, and read 42.3 mW in ``func`` on B10 (R11).

Clock
-----

``clk`` enters in the middle of the south edge, beside ``rst_n``. The period is 889 ps in ``func`` and ``mbist`` and 10 ns in ``shift``, with 27 ps of setup and 8 ps of hold uncertainty. The top's tree feeds its own registers and, through one branch each up the spine, the four partition clock pins. The branches are balanced so that each partition pin plus the partition's own insertion delay comes at the mean arrival at the top's registers (``block_clock_offset`` in ``flow/settings_top.tcl``), within one trim buffer. In flat timing F19 (run R12) the copies' registers are reached at a mean of 494.4 to 512.1 ps late and 429.4 to 445.6 ps early at SS, against 466.8 ps, the mean at the top's registers.

.. list-table:: Clock arrival after the ``clk`` pin, in ps
   :header-rows: 1
   :widths: 40 16 16 16 12

   * - Point
     - SS
     - TT
     - FF
     - Run
   * - Partition clock pins, four branches
     - 230.2 to 267.5
     -
     - 120.4 to 148.2
     - T38
   * - Inside a partition, from its clock pin (min to max)
     - 193.6 to 280.2
     - 143.8 to 220.5
     - 117.1 to 186.8
     - B7 views
   * - Top's registers, mean
     - 454.3
     - 355.4
     - 299.4
     - S27

The partition clock pins were read on T38's final database with its extraction and the ``func`` constraints, their 5% derate included, as the latest arrival at SS and the earliest at FF that the clock tree stage's group report gives (``flow/report_clock_groups.tcl``). The pins of ``u_channel0``, ``u_channel1``, ``u_channel2`` and ``u_channel3`` are reached at 230.9, 230.2, 240.7 and 267.5 ps at SS and at 120.6, 120.4, 132.9 and 148.2 ps at FF, so ``u_channel3`` is clocked about 37 ps after the south pair at SS. T38's branches are balanced to the insertion delay of B7's views, 236.9 ps at SS, the midpoint of 193.6 and 280.2 ps. Before routing, on estimated wires, the clock tree stage put each pin plus that insertion delay at 467.1, 467.5, 459.6 and 482.7 ps at SS, against a mean of 450.1 ps at the top's registers.

The partition's figures are the rising minimum and maximum clock tree paths of its timing views (``rochelle_channel_slow.lib``, ``_typical.lib`` and ``_fast.lib``), so the clock pins inside a partition spread over 86.6 ps at SS, and the latest of them is a sample buffer macro's clock pin. The top's mean is the one that the sign-off's clocks check gives at each corner, the same in all three modes (S27), and the register nearest it at each corner (``u_stream_egress1.output_data[56]`` at SS) is the point from which every port budget below counts. Read like the partition pins above, with the derate, the top's registers are reached at 461.6 to 505.1 ps at SS, with a mean of 487.0 ps (T38). Balance the neighbors' registers to that point of your tree.

Reset and test controls
-----------------------

The reset and the test controls arrive from the chip without a clock relation. ``rst_n`` is synchronized inside the block on both edges and must stay low for at least three cycles. ``mbist_en`` also passes a synchronizer. ``test_mode`` and ``scan_en`` are quasi-static: set them before a test and hold them for its whole length, since the constraints hold them by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 28

   * - Pin
     - Kind
     - ``func``, ``mbist``
     - ``shift``
     - Budget
   * - ``rst_n``
     - Asynchronous, active low
     - synchronized
     - bypassed by ``test_mode``
     - 400 ps of wire, 4,000 ps in ``shift``
   * - ``test_mode``
     - Quasi-static
     - 0
     - 1
     - case analysis
   * - ``scan_en``
     - Quasi-static
     - 0
     - 1
     - case analysis
   * - ``mbist_en``
     - Asynchronous
     - 0 in function, 1 for MBIST
     -
     - 400 ps of wire

In ``shift`` the tester drives ``rst_n`` like a scan input, because ``test_mode`` takes the synchronizer out of its path.

Scan chains
-----------

The block has 36 chains, shifted at 100 MHz with ``scan_en`` high. ``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it. Chains 0 to 3 are the top's own, and chains 4+8C to 11+8C are chains 0 to 7 of channel C, whose flip-flops lie under ``u_channelC``. Every scan flip-flop drives the next one from its inverting output, so a chain with an odd number of flip-flops inverts the shifted data. The full order of every chain is written by ``make top-scan_shift`` beside its simulation.

.. list-table:: Scan chains of the top T38 and the partition B7, first flip-flop next to ``scan_in``
   :header-rows: 1
   :widths: 12 10 8 10 30 30

   * - Pins
     - Chain
     - Flops
     - Output
     - First flip-flop
     - Last flip-flop
   * - 0
     - top 0
     - 441
     - inverted
     - ``u_stream_ingress2.skid_beat[0]``
     - ``u_stream_ingress0.output_beat[30]``
   * - 1
     - top 1
     - 440
     - true
     - ``u_stream_ingress0.skid_beat[36]``
     - ``u_doppler_stage2.valid``
   * - 2
     - top 2
     - 440
     - true
     - ``u_doppler_stage2.data[128]``
     - ``u_stream_ingress1.skid_beat[42]``
   * - 3
     - top 3
     - 440
     - true
     - ``u_stream_ingress1.skid_beat[48]``
     - ``error_register[1]``
   * - 4+8C
     - channel C, 0
     - 591
     - inverted
     - ``u_history.u_collar3.read_word[0]``
     - ``u_magnitude.reduced_low[49]``
   * - 5+8C
     - channel C, 1
     - 590
     - true
     - ``u_magnitude.reduced_low[82]``
     - ``u_magnitude.reduced_low[16]``
   * - 6+8C
     - channel C, 2
     - 590
     - true
     - ``u_ingest.data_register[24]``
     - ``u_mbist_port.addr[1]``
   * - 7+8C
     - channel C, 3
     - 590
     - true
     - ``u_ingest.data_register[50]``
     - ``u_mbist_port.expected_issue[0]``
   * - 8+8C
     - channel C, 4
     - 590
     - true
     - ``u_magnitude.reduced_high[52]``
     - ``u_output_fifo.out_entry[23]``
   * - 9+8C
     - channel C, 5
     - 590
     - true
     - ``u_output_fifo.out_entry[47]``
     - ``u_output_fifo.out_entry[66]``
   * - 10+8C
     - channel C, 6
     - 590
     - true
     - ``u_output_fifo.out_entry[36]``
     - ``u_output_fifo.g_entry[12].value[44]``
   * - 11+8C
     - channel C, 7
     - 590
     - true
     - ``u_output_fifo.g_entry[13].value[49]``
     - ``u_sample_buffer.u_collar5.read_word[63]``

The top's chains hold 1,761 flip-flops (T38) and each partition's 4,721 (B7), with lengths within 0.2% at each level against the 10% allowed. A load or unload takes 591 shift cycles. The two flip-flops of the reset synchronizer are on no chain. The chains were traced on the final databases of T38 and B7. In R9 the shift simulation passes on the partition's 8 chains of B7 and on all 36 chains of T38's routed netlist with B7's netlist linked four times.

MBIST
-----

``mbist_en`` rising starts MBIST, also in the middle of traffic. Each channel first ends its frame: it stops taking input, pads the chirp in progress, emits the chirps it still holds and drains its pipeline, so every beat that the channel took before it stopped reaches the cube memory in a complete chirp. Up to two later beats wait in the top's ingress until the test ends (interface document, Where requests meet). It then hands its macros to the collars. Once all four channels are ready, the controller runs two sessions of March C- at speed, with a masked-write element on top, and raises ``mbist_done``. The fail bits in ``mbist_fail`` are cleared at the start, are final when ``mbist_done`` rises and stay until the next start or reset. ``mbist_done`` stays high until ``mbist_en`` falls. Lower ``mbist_en`` to return to function, and start every channel again with a configuration packet, since the channels discard beats until a valid packet. MBIST leaves ``status_error`` unchanged.

.. list-table:: MBIST schedule
   :header-rows: 1
   :widths: 12 38 10 10 30

   * - Session
     - Macros
     - Macros in all
     - Cycles
     - Macro power
   * - A
     - Sample buffer 0 to 3 and history 0 and 1 of every channel, marks of channels 0 and 1
     - 26
     - 3,072
     - 10.4 mW in channels 0 and 1, 9.6 mW in channels 2 and 3, 40 mW in all
   * - B
     - Sample buffer 4 to 7 and history 2 and 3 of every channel, marks of channels 2 and 3
     - 26
     - 3,072
     - 9.6 mW in channels 0 and 1, 10.4 mW in channels 2 and 3, 40 mW in all

Each session takes 2,560 cycles of March C- on solid and checkerboard data and 512 cycles of masked writes. The macro power is the specification's 1.6 mW for each active 128x64 macro and 0.8 mW for each 64x64 macro. In ``func`` all 52 macros are active, 20 mW in each partition.

When a channel's flush has not ended 2,048 cycles after the start, because the cube memory holds ``cubeC_tready`` low, the channel hands its macros to the test anyway. The beats that it has already read from its macros leave with their data, and every later beat of the held chirps leaves as zero samples with both marks set and its normal ``tlast``, so the framing at ``cubeC_`` is kept and MBIST ends within 8,300 cycles.

If ``mbist_en`` falls before ``mbist_done``, the test stops and the fail bits keep their value. A channel that is still ending its frame finishes its flush first and then discards beats like the others. A new rise of ``mbist_en`` starts a test only once every partition has released its macros (interface document, Where requests meet). A reset stops a running test and clears the fail bits and ``mbist_done``, and MBIST starts again after the reset if ``mbist_en`` is still high.

.. list-table:: Cycles from the synchronized rise of ``mbist_en`` to ``mbist_done``, bench of run S26
   :header-rows: 1
   :widths: 46 14 14 26

   * - Case
     - Cycles
     - Limit
     - Bench run
   * - Started in mid-traffic, with the channels at 256, 64, 66 and 128 bins a chirp
     - 6,775
     - 10,000
     - ``mbist``
   * - Started with every channel discarding after reset (the reference)
     - 6,174
     - 10,000
     - ``mbist_stall``
   * - Started with the cube memory holding ``cubeC_tready`` low, so the flush times out
     - 8,204
     - 10,000
     - ``mbist_stall``
   * - Stopped by ``mbist_en`` falling 2,200 cycles after it rose, past the flush time-out
     - no ``mbist_done``
     -
     - ``mbist_stall``
   * - Raised again two beats before the end of channel 3's flush after the stopped test
     - 6,174
     - at least the reference
     - ``mbist_stall``
   * - Started with planted faults, each run setting exactly its faulty macros' fail bits
     - 6,174
     - 10,000
     - ``mbist_fault``

These are the runs of the RTL testbench in the partition's sign-off S26 of run R9 (commit 84cc305), with every fail bit clear outside the planted runs. In the restarted test channel 3 meets the request in its first cycle of discarding and takes exactly one of the beats that wait at its input. The same sign-off's gate-level runs, with B7's netlist in the four partition instances of the RTL top and four different starting states, give the same counts.

``make mbist_gatesim`` runs the bench's ``mbist`` and ``mbist_stall`` runs and one planted-fault run in Icarus on the routed top with the routed partition's netlist in its four instances. It judges every MBIST of a run. The longest must end within 10,000 cycles, no fail bit of any of them may be set, and the bench's own checks must pass. The planted run holds bit 17 of word 21 of sample buffer macro 5 in ``u_channel2`` at one and must set fail bit 31 alone. In run R9 it passes on T38's routed netlist with B7's netlist in all four partitions, in 487 s with its three runs in parallel:

.. list-table:: MBIST on the routed netlists of run R9
   :header-rows: 1
   :widths: 30 40 30

   * - Bench run
     - Cycles to ``mbist_done``
     - ``mbist_fail``
   * - ``mbist``
     - 6,775
     - all clear
   * - ``mbist_stall``
     - 6,174, 8,204 and 6,174 (reference, flush time-out, restart)
     - all clear
   * - Planted fault
     - 6,174
     - bit 31 alone

Port budgets
------------

Every stream and Doppler budget is the specification's, and the others are the project's. A budget counts from the mean clock arrival at the top's registers, in ps at SS, 0.63 V, 100 C. An input budget is the time the neighbor may take to bring data to the pin, and an output budget is the time the neighbor may take from the pin to its own register. Every minimum delay is 0. Every port is taken as driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table:: Port budgets of the top level
   :header-rows: 1
   :widths: 44 14 14 28

   * - Ports
     - ``func``, ``mbist``
     - ``shift``
     - Other end
   * - ``rangeC_tdata``, ``tuser``, ``tlast``, ``tvalid``
     - 400 in
     - 400 in
     - Range FFT buffer
   * - ``rangeC_tready``
     - 445 out
     - 445 out
     - Range FFT buffer
   * - ``cubeC_tdata``, ``tuser``, ``tlast``, ``tvalid``
     - 445 out
     - 445 out
     - Radar cube memory
   * - ``cubeC_tready``
     - 400 in
     - 400 in
     - Radar cube memory
   * - ``doppler_in_data``, ``doppler_in_valid``
     - 490 in
     - 490 in
     - Doppler engine, north
   * - ``doppler_out_data``, ``doppler_out_valid``
     - 445 out
     - 445 out
     - Doppler engine, south
   * - ``scan_in``
     - 200 in
     - 4,000 in
     - Test controller
   * - ``scan_out``
     - 200 out
     - 4,000 out
     - Test controller
   * - ``mbist_done``
     - 445 out
     - 445 out
     - Test controller
   * - ``mbist_fail``, ``status_error``
     - 200 out
     - 200 out
     - Test controller or software

``rst_n``, ``mbist_en``, ``test_mode`` and ``scan_en`` are in the previous section. The port budgets document gives the reason for each budget and the part of each partition budget that the top leaves unused. Flat timing of B7 and T38 across both levels (F13) passes in every mode at SS and FF, with +2.3 ps of setup at SS and +7.1 ps of hold at FF at worst.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/rochelle_channel/`` and ``build/handoff/rochelle_im/``, from the final databases in ``build/`` and the partition's views, and lists each file with its size in ``build/handoff/files.txt``. It starts no flow stage, so run ``make channel-views`` and ``make top-finish`` first. It removes the last hand-off before it starts, so no earlier view outlives a failed run. It fails and names the cause when a final database or a partition view is missing or empty, when the partition's views were written from another ``final.odb`` (as its ``views.stamp`` records), when a session fails, when an SDC does not read back as described below, or when a file of the list is missing or empty. The logs of its sessions are in ``build/handoff/logs/``. ``make signoff`` runs it as its last step. In R9 it passed in 403 s and gave the views of B7 and T38, 12 files for each level.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File of each level
     - Contents
   * - ``rochelle_channel.gds``
     - The routed layout from finish. The top's GDS has the partition's layout merged in. The kit's ``fakeregfile_128x64`` and ``fakeregfile_64x64`` have no layout, so both GDS files hold them as empty cells
   * - ``rochelle_channel.v``
     - The routed Verilog netlist from finish, without fillers and taps
   * - ``rochelle_channel.lef``
     - Abstract of the routed design with its outline, pins and obstructions, the occupied layers bloated. The partition's is the one that ``make channel-views`` writes, and the top's is written from its final database
   * - ``rochelle_channel_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in an OpenROAD session with that one corner loaded and with no driving cell on any port. The partition's are those of ``make channel-views``, which also limit the slew at every data input to 80 ps. OpenROAD's timing model leaves out the constraints' on-chip variation derate, so each view's setup and hold constraint at a data input gets the difference between that input's worst path inside timed with the 5% derate (10% on the macros) and without it (``flow/view_derate.tcl``): up to 29 ps of setup at SS on the partition's stream inputs. Derate the views' delay arcs with your own cell derate, as the top does with the partition's, but not their check arcs, which already hold it. The top's (``flow/handoff_views.tcl``) link each partition as its view of the same corner
   * - ``rochelle_channel_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - The parasitics that finish extracted. The kit has one OpenRCX rule set, which the sign-off uses at every corner, so the three files hold that one extraction
   * - ``rochelle_channel_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - The constraints of each mode as the timer holds them on the final database (``flow/handoff_sdc.tcl``, write_sdc). A file needs neither ``SIGNOFF_MODE`` nor the sign-off's own Tcl, because every port budget names as its reference pin the register nearest the mean clock arrival at all three corners

The names of the top's files start with ``rochelle_im``. Each SDC is read back in OpenSTA from the hand-off folder and the kit alone, and must give the setup and hold slack at SS that the session which wrote it gave, with no warning on the file. The top's SDC times each partition as its view and holds no macro derate, which is in the partition's SDC.

Open items
----------

The top's sign-off S27 (T38) ends in SIGNOFF OPEN with 28 checks passed, and only the static IR drop stays open. Setup is +0.9 ps at SS in ``func`` and ``mbist``, on the path from ``u_stream_egress1.ready`` to ``u_channel1/out_tready``, and hold is +7.1 ps at FF in every mode. These items stay open, each with the figure of the run named:

.. list-table::
   :header-rows: 1
   :widths: 24 58 18

   * - Item
     - Figure
     - Run
   * - Detailed routing of the top
     - 41.3 ps lost from global route (+0.4 ps at SS, no failing endpoint) to detailed route (-40.9 ps on 17 endpoints, worst from ``range0_tdata[23]`` into ``u_stream_ingress0.output_beat[63]``) in 3,172 s. One round of route repair reached +1.4 ps at SS and +7.1 ps of hold at FF, and the ECO stage left +0.9 ps. Earlier builds lost 23.5 to 58 ps (T32, T27, R2, T28)
     - T38
   * - Static IR drop in the top's sign-off, a fault of the sign-off command
     - 2.36% on VSS against 2%, with each partition counted at 114.2 mW, about 2.7 times its 42 mW with the specification's macro power, because the partition's own sign-off adds that macro power to the fake macros' own 6.18 mW a macro. VDD passes at 1.69%. The project's own script with the specification's macro power reads 1.06% at worst on the top (VSS in ``func``) and 1.77% with the partition, against 2% and 3%
     - S27, T38
