Rochelle-IM implementation plan
===============================

Rochelle-IM removes chirp-to-chirp interference from the range FFT output of the four receive channels of a corner radar. It is built in ASAP7 at 1.125 GHz (889 ps) as four copies of the hardened partition ``rochelle_channel`` around a spine in the top level ``rochelle_im``. This plan is the specification of the design: the function and the ports are in the interface document, and this document gives the structure, the pipeline, the memories, the test logic, the clocking and the floorplan of both levels. Every target is taken at SS, 0.63 V, 100 C, with hold also at FF.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Function
   * - ``rochelle_im``
     - Top level: four partitions, port registers, decoders, MBIST controller, reset, Doppler feedthrough
   * - ``stream_ingress``
     - Skid register on ``rangeC_``, packet check, register towards the partition
   * - ``stream_egress``
     - Skid register on ``cubeC_``
   * - ``doppler_stage``
     - One pipeline stage of the Doppler cube read bus, used twice
   * - ``mbist_controller``
     - March C- sequencer, sessions A and B, command bus to the partitions
   * - ``rochelle_channel``
     - Partition: one receive channel
   * - ``channel_ingest``
     - Input register, bin and chirp counters, framing, packets, padding, flush, settings, error flag
   * - ``channel_magnitude``
     - Two squarer pipelines per bin and the 8-bit log
   * - ``channel_history``
     - Magnitude history: four macros, slot valid bits, masked writes
   * - ``channel_detector``
     - Two W-input sorting networks, k-th select, offset compare
   * - ``sorting_network``
     - Pipelined W-input sorting network of 8-bit values
   * - ``channel_marks``
     - Marks macro: 4-bit pair writes, the odd last beat, reads for the interpolators
   * - ``channel_sample_buffer``
     - Sample buffer: eight macros, one written and seven read each beat
   * - ``channel_interpolator``
     - One bin: choice of i and j, weighted sum, division by i+j, rounding. Used twice
   * - ``channel_output_fifo``
     - Output FIFO with a skid register, and the credit that drives ``in_tready``
   * - ``channel_mbist_port``
     - Partition side of the MBIST command bus: registers, pattern expansion, collar select
   * - ``mbist_collar``
     - Input multiplexer, registered read word, registered compare and sticky fail bit of one macro
   * - ``sram_2p_128x64``, ``sram_2p_64x64``
     - Wrappers of ``fakeregfile_128x64`` and ``fakeregfile_64x64``
   * - ``clock_gate``
     - Wrapper of ICGx1_ASAP7_75t_R: enable ORed with reset, test enable on ``scan_en``
   * - ``synchronizer``, ``reset_synchronizer``
     - Two-stage synchronizers

The order-statistic window W is a parameter of ``rochelle_channel`` and of ``stream_ingress`` with the value 16. The top instantiates the partition with no parameter override.

Pipeline
--------

Cycle k below is the cycle after the k-th rising edge that follows the transfer of a beat at ``rangeC_``. Each stage carries a valid bit and advances every cycle, so a gap at the input travels as a bubble and the datapath never stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Interpolation path
     - Detection path
   * - 1
     - Top ingress register, packet check
     -
   * - 2
     - Partition input register, read and write addresses of all 13 macros
     - Same register
   * - 3
     - Macro read, sample buffer write
     - Squarer partial products, history read
   * - 4
     - Read data registers at the macro pins
     - Squares added, history read data registered
   * - 5
     - Slot rotation, choice of i and j
     - Log magnitude, slot rotation of the history word
   * - 6
     - Weighted sum
     - History write of L, sorting network stages
   * - 7
     - Division by i+j: partial products and select
     - Sorting network
   * - 8
     - Division: carry add, rounding, sign, output FIFO
     - Sorting network
   * - 9
     - Top egress register on ``cubeC_``
     - k-th select, compare, mark
   * - 10 to 11
     -
     - Marks word assembled and written

A corrected bin thus leaves 9 cycles after the same bin of chirp m + 4 enters, against the limit of 10. The detection path from the partition input register to the marks write must stay below 30 cycles (see Memories).

Internal interface of the ingest
--------------------------------

``channel_ingest`` decides in cycle 1, from the partition's input ports and its own state, which beat enters the pipeline, and drives these signals combinationally (``issue_``) and as registers loaded at the start of cycle 2 (``beat_``). The memory controllers load their macro-facing registers from the ``issue_`` signals, so every macro input is driven from a register or the collar's multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``valid``
     - A beat enters: stored data, padding or a flush beat
   * - ``store``
     - The beat is stored: sample buffer, history and marks are written
   * - ``pad``
     - Padding beat: sample zero, L = 255, both bins marked
   * - ``data[63:0]``
     - Samples (zero unless the beat is stored data)
   * - ``pair[6:0]``
     - Bin pair index p
   * - ``chirp[3:0]``
     - Chirp number n modulo 16. Sample buffer macro n mod 8, marks slot n mod 16
   * - ``slot[3:0]``
     - History slot, n mod W counted since the history was emptied
   * - ``last``
     - Last beat of its chirp by the bin count
   * - ``emit``
     - The beat sends one output beat, of chirp m = n - 4
   * - ``prev_avail[2:0]``
     - Bit i-1: chirp m - i is in the frame
   * - ``next_avail[2:0]``
     - Bit j-1: chirp m + j is in the frame
   * - ``bypass``
     - Bypass setting of the frame
   * - ``zero_fill``
     - The output beat leaves as zero samples with both marks set (MBIST after the flush timeout)

The settings ``order_index`` and ``threshold_offset`` are held in the ingest and stay constant during a frame. ``history_clear`` is a one-cycle registered pulse that empties the history. ``channel_output_fifo`` gives ``credit_ok`` to the ingest, which then issues at most one emitted beat for each credit, in_tready included.

Flush beats run through the pipeline like stored beats but write nothing. A frame whose last chirp is N and that holds h chirps (h at most 4) is flushed by h chirps numbered N + 5 - h to N + 4, each of ``bins_per_chirp``/2 beats. The sample buffer and marks chirp counter then continues at N + 1, and the history slot counts only stored chirps.

Memories
--------

Every macro word is 64 bits. A beat carries bin pair p.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Memory
     - Macros
     - Layout
   * - Sample buffer
     - 8 x 128x64
     - Macro s holds chirps with n mod 8 = s. Address p, bits 31:0 bin 2p, bits 63:32 bin 2p+1, as at the port
   * - History
     - 4 x 128x64
     - Macro h holds slots 4h to 4h+3. Address p. Slot 4h+l, bin 2p+b is in bits 16l+8b+7 to 16l+8b
   * - Marks
     - 1 x 64x64
     - Address p/2. Slot s, bin 4(p/2)+c (c = 0 to 3) is bit 4s+c

Each beat reads all seven sample buffer macros that it does not write, all four history macros, and on an even p or on the last beat of a chirp the marks macro. The sample buffer is written in cycle 3 at the address of the reads, in the one macro that is not read. The history is written with a 16-bit mask a few cycles later, and the marks with a 4-bit mask once two beats are complete, or a 2-bit mask for the last beat of a chirp with an odd beat count.

At 64 bins a chirp has 32 beats and 16 marks words. The history word p of chirp n is next read by beat p of chirp n + 1, at least 32 cycles later, so a write that follows its read by less than 30 cycles cannot meet a read of the same word. The marks word p/2 of chirp n is written less than 30 cycles after beat p, and read again by chirp n + 1 at the earliest 31 cycles after beat p when p is the last beat. Gaps in the input only lengthen these distances, since the pipeline keeps moving while the input waits.

MBIST
-----

The controller is in the top level, and each partition has ``channel_mbist_port`` and one ``mbist_collar`` per macro. The command bus is registered at the controller and again at the partition's port, where the pattern codes are expanded into the 64-bit write data, write mask and expected word shared by all collars. Each collar multiplexes its macro's inputs between function and test, registers the read word beside the macro pins, compares it with the expected word in the next cycle, registers the mismatch and keeps a sticky fail bit. A collar of a 64-word macro suppresses the read, the write and the compare at addresses 64 and above.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Phase
     - Cycles at 256 bins
     - Note
   * - Synchronizer and request to the partitions
     - 4
     -
   * - Pad the chirp in progress
     - up to 128
     - 127 beats and one cycle to start the flush
   * - Emit four held chirps
     - 512
     - 4 x 128 beats
   * - Drain the pipeline
     - 16
     -
   * - Session A: March C- solid and checkerboard
     - 2,560
     - 2 x 10 x 128
   * - Session A: masked write
     - 512
     - 4 x 128
   * - Session B
     - 3,072
     -
   * - Total
     - about 6,800
     - limit 10,000

A flush that has not ended 2,048 cycles after the request because of back-pressure is completed without the macros, so the total stays below 8,300 cycles.

Every entry drains the pipeline before the channel reports ``mbist_ready``, also when the channel was discarding and nothing is in flight. A request that returns while the channel is still in the drain of a stopped entry is answered at the end of that drain, without a drain of its own, since nothing is issued during a drain. A channel whose flush has timed out, and that has not yet gone back to discarding, reports it at once.

Clocking and reset
------------------

There is one clock, ``clk``. Valid bits, state machines, counters and fail bits are on the free-running clock. Each datapath stage is clocked through a ``clock_gate`` enabled by that stage's input valid, the MBIST logic through one enabled while MBIST runs, and the Doppler stages through gates enabled by ``doppler_in_valid`` and by stage 1's valid. The gate's enable is ORed with the reset, so every register behind it is clocked during reset, and its test enable is ``scan_en``.

Every flip-flop is scanned except the two of ``reset_synchronizer``. No ASAP7 scan flip-flop has an asynchronous reset, so every register resets synchronously, and only control state is reset. The reset synchronizer samples ``rst_n`` on both edges and is bypassed by ``test_mode``. One register stage after it drives the four partitions' ``rst_n``. The top's ``rangeC_tready``, ``cubeC_tvalid`` and ``doppler_out_valid`` are gated by the synchronizer's output.

The partition's clock tree is built on its registers with the clock wires estimated on M5. The macros' clock pins are taken off the clock before the tree is built, and each macro then gets its own clock buffer on the register tree, so the macros' clock arrives close to their registers'. The top's tree is built for its own registers alone, with the four partition clock pins taken off the clock first. Each partition pin then gets a branch of its own from the clock port, a tree buffer at most every 60 um up the middle of the spine and the last one beside the pin. A delay at the root of the registers' tree, in the south margin, and trim buffers ahead of the partition pins bring every partition pin plus the midpoint of the minimum and maximum insertion delay that the partition's Liberty view gives (271.9 ps at SS and 171.5 ps at FF in the views of run B3) to the mean latency of the top's registers at both corners, within one trim buffer. The top's flow times each copy on the partition's budget views, on which the paths out of a partition bind: clocked 15 ps after the mean in T43, every failing path of the flow came out of a partition. Balanced to the latest insertion instead, the tree builder would delay the top's registers through a chain of about 50 buffers in the spine. Before that, the registers on port paths, which the specification holds within 5% of the period of their mean at each level, are balanced against their mean (``flow/clock_tree.tcl``). Each move is timed and undone unless it brings the register farthest from the mean closer or lowers the sum of the distances beyond a limit (15 ps in the partition, 20 ps at the top): a delay buffer that the tree builder put above a late register is taken out, a late leaf is driven from the net above its parent, a late register is hung on its leaf's parent net, and an early register gets a buffer of its own or its leaf a delay buffer. In the partition the gated leaves of the ingest and magnitude data registers stood 40 ps early and the free leaves up to 40 ps late at SS (run B3). At the top the Doppler stage's valid register and the fail stages of ``u_channel2`` stood 62 ps early on upper nets of the tree (run T24), and each now has a buffer of its own. After each tree the constraints are read again with the clock propagated, and setup and hold are repaired at SS and FF together.

Size and the window W
---------------------

The first synthesis of the partition at W = 16 gave 41,340 cells, 39,798 without buffers and ties, with 4,541 flip-flops and 51 clock gates (4,795 um² of cells). A synthesis at W = 12 gave 36,282 cells (34,845 without buffers and ties). Once the collars' read registers were clock gated, W = 16 gave 39,362 cells (37,903 without buffers and ties), 4,721 flip-flops and 64 clock gates. No window from 12 to 16 comes near the estimate of about 24,000 cells, because the interpolators, the magnitude pipelines, the output FIFO and the 13 collars already need about 25,000 cells in ASAP7. W = 12 would come nearest, but it would leave history macro 3 without a function and use 12 of the 16 chirps that the history holds, so W stays at 16. The specification's planned size for the partition is 48,000 cells.

The top's own logic synthesizes to 4,902 cells (4,245 without buffers and ties), with 1,653 flip-flops and 19 clock gates, well below the estimate of about 12,000. Nothing is added to reach a size.

Floorplan of the partition
--------------------------

The first outline, 136.08 x 155.52 um, was set from the first synthesis (an estimated 6,713 um² of routed cells) and routed at 44.5%, with empty rows on the west side of the middle band. The outline is now derived from the measured routed area: run B1 routed 9,170 um² of cells, taps and macros (3,605 um² of them macros), so 50% utilization needs a core of 18,340 um². The partition is 128.304 x 146.88 um (297 and 340 times 0.432 um; the height is also a multiple of 1.728 um, so that the stacked copies' M6 pins stay on the top's M6 tracks), with a core of 126.576 x 144.72 um = 18,318 um² inside margins of 0.864 and 1.08 um. Its area of 18,845 um² is below the specification's goal of 19,000 um². The routed utilization of the current build is in the runs table.

Both macro bands start at the core's west edge and keep their order and gaps. Each macro's pin edge stands at least 0.3 um clear of the M5 supply straps (offset 0.3 um, pitch 2.7 um): the floorplan moves a macro, or both macros of a pair, east by the least amount that clears both pin edges. A strap over a pin edge takes the M5 access to the macro's pins, and the router then reached them with M4 shapes 38 nm from the ends of the macro's M4 supply pins, against the deck's 40 nm (M4.S.2). In run B3 the north band ends 110.582 um and the south band 112.796 um from the west die edge, which leaves 16.9 um and 14.6 um of rows beside the pin edge. The middle band is 77.5 um tall. The pin bands stay at the same fractions of the height: ``in_`` from 36.7 to 66.1 um, ``clk``, ``rst_n``, MBIST, scan and status from 66.1 to 80.8 um, and ``out_`` from 80.8 to 110.2 um, all within the middle band, where the ingest and output logic stand.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - North band
     - Sample buffer macros 0 to 5 as three facing pairs, 14 um apart
   * - South band
     - Sample buffer macros 6 and 7 as a pair, the marks macro, history macros 0 and 1 and history macros 2 and 3 as pairs
   * - Middle band
     - Ingest, magnitude and output logic near the east edge, sorters above the history macros, interpolators in the center
   * - East edge
     - ``in_`` at 25 to 45% of the height, ``clk``, ``rst_n``, ``mbist_``, scan and ``status_error`` at 45 to 55%, ``out_`` at 55 to 75%, on the horizontal layers M4 and M6, whose tracks a mirrored copy keeps. In run B3 ``in_`` and the middle group stand on M6 and ``out_`` on M4, each at a 0.192 um pitch

Each macro stands upright with its pin edge toward its partner, so a pair shares one channel of about 10 um for the collars and read registers, and the channel opens into the middle band. Macros have a halo of 1.08 um. The grid has M1 and M2 rails, M5 straps at a 2.7 um pitch and M6 straps at a 5.4 um pitch over the whole core, macros included, and supply pins on M6. At 5.4 um the M5 straps gave the marks macro, 8.36 um wide, one or two straps a rail, and the partition's static drop peaked there at 1.68% against 1% (run M3, with the requirements' macro power); at 2.7 um it reads 0.82% on the clock-tree database of this outline. Signals route on M2 to M6.

Floorplan of the top
--------------------

The die follows from the partition: 2 x 128.304 + 11.664 (spine) + 2 x 5.184 (east and west margins) = 278.64 um wide, and 13.824 (south margin) + 2 x 146.88 + 6.912 (stack gap) + 12.96 (north margin) = 327.456 um tall, 91,242 um² against the specification's goal of 92,000 um² and 1.18 times taller than wide. The first outline's die was 294.192 x 344.736 um. The four copies stand as mirrored pairs: ``u_channel0`` south-west (R0), ``u_channel1`` south-east (MY), ``u_channel2`` north-west (R0) and ``u_channel3`` north-east (MY). The spine between the pairs is 11.664 um wide, the stacked copies are 6.912 um apart, the east and west margins are 5.184 um, the south margin 13.824 um and the north margin 12.96 um. Every origin is on the 0.432 um grid, and in y also on the 0.064 um M6 grid (a multiple of 1.728 um), so that the partitions' M6 pins lie on the top's M6 tracks (finding R20).

The top's global router closes the layer just above a block's highest obstruction over the whole block (finding R19). The top therefore reads the partition's abstract without its M6 obstructions, and its own block gets the partition's M6 wires and via landings as obstructions over each copy, from an abstract of the partition written without bloat and stopped 0.256 um short of the pins. M7 keeps its tracks over the partitions, and the top routes across them on the M6 tracks that the partition leaves free, most of them, since its own signal wires fill about 4% of them and its supply straps about a tenth. At the middle of the die the spine carries the input streams of the north pair and the output streams of the south pair (4 x 68 wires) and the MBIST command bus, ready, fail and status wires, resets and scan of the north pair (about 66), about 340 wires; near the south partitions' pins it carries about 480. An 11.664 um spine has 324 tracks on M3, 243 on M5 and 182 on M7, 749 in all before the supply straps. The 257 wires of the Doppler feedthrough run on M7 over the partitions instead: each stage 2 register's input gets a repeater in the rows of the stack gap beside the spine, in the order of its register's x, and the inverter and buffers before the repeater are moved to the stage 1 register, so that the wire from stage 1 at the north end runs straight down over the partitions.

On the south edge the four ``range`` streams sit by channel across the middle 150 um with ``doppler_out_`` centered and split around the spine, ``clk``, ``rst_n`` and ``doppler_out_valid`` in the middle, scan and test pins toward the west end and MBIST and status pins toward the east end. On the north edge the ``cube`` streams and ``doppler_in_`` sit likewise, with ``doppler_in_valid`` in the middle. In run T19 each group of pins stands on one layer, M5 at a 0.144 um pitch or M7 at 0.128 um. The pin order document lists every pin's layer and position. The register behind each port is placed in the margin rows beside its pin before global placement, which covers the ingress and egress registers and both feedthrough stages, so stage 1 stands at the north end of the spine and stage 2 at its south end. The reset synchronizer is placed in the middle of the die, which its output must reach at both edges within a cycle, and the first gate of its ``test_mode`` bypass is held beside it: left to the placer, that gate followed ``test_mode`` toward the west end of the south edge, and the reset's paths to the ready and valid ports missed setup by 183 ps after the clock tree (run T21). The gates past it form the clock gates' enables all over the die and are placed with their gates. Each stream's ingress and egress module is held in its margin at the middle of its pins, and the MBIST controller in the south margin at the foot of the spine, so that a module's cells stay together: held at the middle of the spine, where the stack gap's rows cannot hold it, the controller spread along the gap and its own counters missed setup by 95 ps after the clock tree. The fail bits and error flags are registered twice, beside each partition's status pins in the spine and beside the top's pins at the east end of the south edge; in one stage the wire from the north-west partition, about 340 um, missed setup by 147 ps. Each long leg between a partition's stream pins and its module gets repeaters by script before legalization (``flow/place_leg_repeaters.tcl``): a BUFx12f beside the partition pin in the spine and one every 70 um along the wire's way up the spine and along the margin. The buffers that synthesis and global placement put on the leg are taken out first and its inverters are moved to the module's register. The wires between the repeaters are then kept from repair, which had put placement buffers back onto the legs. In run T19 the bands had moved such buffers from over a partition to the nearest band, so that one leg of the south pair ran 660 um for a distance of 260 um, and one of the north pair ended in a BUFx2 with 99 ps of slew at the pin. The scan legs between the south edge's west end and the partitions get their repeaters the same way once the ports are buffered. Cells that global placement leaves in the spine stay there, and those that it leaves over a partition or beside the partitions are moved straight into the nearest of the south margin, the stack gap and the north margin before legalization. ``scan_en`` gets a buffer tree of at most 24 loads a buffer. The top routes signals on M2 to M7. Its grid has M7 straps (0.544 um at a 10.8 um pitch) joining the partitions' M6 supply pins, an M8 and M9 mesh of 1.6 um straps at a 5.4 um pitch, and supply pins on M9. Beside the partitions it also has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, which stay off the partitions. With the mesh at 21.6 um the top's own drop read 1.84% (VDD) and 2.02% (VSS) against 2% on the placed top of this outline (``flow/ir_drop.tcl``, the requirements' macro power); halving the M7 pitch instead read 1.46% and 1.73%, the mesh at 10.8 um 1.09% and 1.27%, and the mesh at 5.4 um 0.81% and 1.03%. M8 and M9 carry no signals, so the mesh takes the density and M7 keeps its tracks for the feedthrough and the spine.

Port budgets and static IR drop
-------------------------------

The budgets of every port of both levels, and the derivation of the partition's budgets from this floorplan, are in the port budgets document. The static IR drop limit of 3% per rail is shared as 1% for the partition and 2% for the top, in ``func`` and ``mbist``, with 1.6 mW for each active 128x64 macro and 0.8 mW for each 64x64 macro. In ``func`` every macro of a partition is active, 20 mW of macro power in each. In ``mbist`` a session runs six 128x64 macros in every partition and the marks macros of two of them, so one partition has at most 10.4 mW of macro power and the die 40 mW (26 macros).
