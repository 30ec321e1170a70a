Design review findings
======================

The plan was reviewed before design work by working concrete cases through it, and again later from the plan and the requirements alone. Each finding below changed the plan as stated. The last column gives the status of the test or run that covers it, from the latest run that ran it at the commits named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 25 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - serious
     - Both feedthrough stages gated by ``doppler_in_valid``: after the last beat of a burst stage 2 is not loaded, so a beat leaves twice and the last one is lost
     - Stage 1 data gated by ``doppler_in_valid``, stage 2 data by stage 1's valid, both valid bits ungated and reset
     - Bench: one- and two-beat bursts with gaps, checked two cycles later. Placed timing at SS
     - passes: bench, every run; routed setup at SS in the top's sign-off S38
   * - R2
     - serious
     - Every packet emptied the history, so with W = 16 and k = 12 nothing was marked in the first 12 chirps of a frame
     - History kept across packets, emptied only after reset, after every MBIST entry and when the bins per chirp change
     - Model test and bench case: interferer in chirp 5 after a packet that keeps the bins
     - passes: model, bench detection
   * - R3
     - serious
     - Framing by count alone: one short chirp, a reset mid-chirp at the source or a rejected packet misframed every later chirp
     - A chirp ends at ``tlast`` or the count. Short chirps padded, long ones dropped to ``tlast``, both flagged. Discard until a valid packet after reset, MBIST and an invalid packet
     - Bench: short chirp, long chirp, reset while the source is mid-chirp, invalid then valid packet
     - passes: bench framing, reset
   * - R4
     - serious
     - MBIST entry discarded the pipeline, so the cube memory got a chirp without ``tlast``
     - MBIST entry ends the frame as a packet does, and the channel discards until a valid packet afterwards. The cycle count includes the flush
     - Bench: MBIST in mid-traffic, every output chirp complete, ``mbist_cycles`` at most 10,000
     - passes: bench mbist, 6,775 cycles
   * - R5
     - serious
     - Clock gates closed during reset left synchronously reset registers unknown
     - The gate's enable is ORed with the reset. Valid bits, state machines and fail bits on ungated clocks
     - Four-state Icarus simulation: no control output unknown after reset
     - passes: four-state check on the RTL, on B11's routed netlist and on T44's routed netlist with B11's in all four instances (R12)
   * - R6
     - serious
     - A 128-address sweep aliases on the 64-word macro, and the kit's macro models have other ports and write by OR
     - Collar suppresses addresses 64 and above. Own two-port models with the LEF's pins, the mask and plain overwrite
     - MBIST on RTL and netlists with every fail bit clear. Planted fault sets exactly its bit
     - passes on RTL and on the partition's netlists (S39), and on T44's routed netlist with B11's in all four instances (R12)
   * - R7
     - serious
     - Division by 3, 5 or 6 with rounding in one stage needs about 1.0 to 1.1 ns at SS
     - Division over two stages. Latency 9 of 10 cycles
     - Placed timing at SS. ``latency_cycles`` at most 10
     - passes: latency 9, routed setup +20.5 ps at SS (S39)
   * - R8
     - serious
     - A 40 um spine is a 40 um gap between partitions, against the 12 um limit
     - Every gap at most 12 um. Long vertical top wires on M7 over the partitions
     - Floorplan check in CI. Global route of the top without overflow
     - passes: floorplan check, and no overflow in T44's global route
   * - R9
     - minor
     - A marked sample with an unmarked chirp on one side only was zeroed
     - Replaced by the one available sample
     - Model and bench: four-chirp burst, marked samples in the last three chirps of a frame
     - passes: model, bench config
   * - R10
     - minor
     - March C- writes whole words, so a write-mask bit stuck enabled passes MBIST
     - Masked-write element on the masked macros
     - Bench: planted stuck mask bit sets that macro's fail bit
     - passes: bench mask fault runs
   * - R11
     - minor
     - With 66 bins the last beat of a chirp has no partner, so its marks were never written
     - The last beat writes its two bits alone
     - Bench at 66 bins
     - passes: bench config
   * - R12
     - minor
     - A flush after reset or after back-to-back packets emitted four chirps of stale data
     - Only the chirps held are emitted, at most four
     - Bench: back-to-back packets, frames of one to three chirps
     - passes: bench config
   * - R13
     - minor
     - ``rst_n`` falling mid-cycle left the registered ready high at the edge where the ingress register resets, so a beat was accepted and lost
     - Port ready and valid gated by the reset synchronizer's output
     - Bench: no handshake completes during reset
     - passes: bench reset
   * - R14
     - minor
     - An outline at exactly 50% before hold buffers and routing growth routes at 54 to 61%
     - Partition sized for the routed cell area
     - Utilization of the routed partition against 50%
     - passes: 50.3% on the routed partition B11 (R12)
   * - R15
     - minor
     - A 104 um width is not a multiple of 0.432 um, so the mirrored copy leaves the site and track grid
     - Width a multiple of 0.432 um, every origin on the 0.432 um grid
     - Floorplan check in CI
     - passes: floorplan check
   * - R16
     - serious
     - With ``cubeC_tready`` held low the flush before MBIST never ends, so ``mbist_done`` never comes, and the partition had no output saying that its macros were free
     - ``mbist_ready`` output of the partition. After 2,048 cycles the macros are handed over, and the flush beats not yet read from them leave as marked zeros
     - Bench: MBIST with ``cubeC_tready`` held low, framing kept and ``mbist_done`` within 10,000 cycles
     - passes: bench mbist_stall, 8,204 cycles
   * - R17
     - serious
     - An asynchronous assertion of ``rst_n`` dropped ``rangeC_tready`` and ``cubeC_tvalid`` at any time, inside the neighbours' setup window
     - The reset synchronizer samples both edges, so the gated port signals change only on clock edges
     - Crossing check of ``rst_n`` as a two-stage synchronizer. Bench reset runs
     - passes: bench reset, and the top's crossings check with ``rst_n`` declared as a reset (S9, S17, S27, S35, S38)
   * - R18
     - minor
     - The single masked element wrote with the even mask only, so a stuck-enabled even mask bit was written on purpose and passed
     - A second masked write with the complementary mask and data that differs from the stored bits
     - Bench: stuck-enabled mask fault on an even and on an odd bit
     - passes: bench, mask bits 10 and 33
   * - R19
     - serious
     - The top's global router gives the layer just above a block's highest obstruction no capacity anywhere over the block. With the partition's obstructions on M6, M7 had no track over any partition, so every vertical wire of the top had to pass the spine or the east and west margins (runs T3 to T5). An earlier scratch test had seemed to show the same with the obstructions removed, but its session had not removed them
     - The top reads the partition's abstract without its M6 obstructions (``flow/top_abstract.py``), and global routing puts them back as obstructions of the top's own block over each copy, 0.256 um short of the pins so that the detailed router can reach them (``flow/partition_obstructions.tcl``), so M6 stays closed and M7 keeps its tracks. The Doppler feedthrough then runs on M7 straight over the partitions from stage 1 at the north end to stage 2 at the south end, through a repeater per bit in the stack gap beside the spine (run T6). The east and west margins of 5.184 um, widened in run T4 for the feedthrough, are kept
     - Global routing of the top with no overflow, as for R8
     - passes: no overflow in T44's global route
   * - R20
     - serious
     - The north pair stood at y = 175.392 um, on the 0.432 um grid but half an M6 pitch off the top's M6 tracks, so the partitions' M6 pins there lay between tracks and the detailed router found no path to some of them (DRT-0255 at ``u_channel2``, run T8)
     - Every partition origin on a multiple of 1.728 um in y, on both the 0.432 um grid and the 0.064 um M6 grid: the north pair at 176.256 um, 6.912 um above the south pair
     - Detailed routing of the top with no router violation
     - passes: no router violation after T44's detailed routing, route repair and ECO
   * - R21
     - minor
     - With the skid register beside the output register, the store grows only while both are full, so the 16 credits leave at most 14 beats in the store and one of its 15 entries (67 flip-flops and a clock gate) is never used. Back-pressure runs peak at 14 stored
     - Store of 14 entries, and the FIFO's comment says that the credit counts the output and skid registers
     - Bench: backpressure, backpressure_framing and mbist_stall with the 14-entry store
     - passes: bench, every run
   * - R22
     - minor
     - The budget text said that ``out_tready`` reaches only the two valid bits and two clock-gate enables, but it also reaches the credit's ``left`` register. The partition's sign-off configuration still stated 310 ps for ``out_tready``
     - The text names ``left``, and the configuration states 400 ps as the constraints do
     - Partition sign-off, port budgets
     - fixed in text and configuration, and the partition's sign-off passes with it (S30, S34, S39)
   * - R23
     - none
     - Back-pressure starting and ending with the output register empty or full, the skid register empty or full, the store empty or not and ``write_valid`` high or low, and reset in mid-traffic: no beat is lost, duplicated or reordered, no write meets a full store, and the latency stays 9 cycles. The MBIST-again case's lead of 1 beat meets the first discarding cycle, and a lead of 2 does not
     - None needed
     - Bench: every run, and the check of MBIST again in mbist_stall
     - passes: bench, every run

R19 and R20 come from runs of the flow, not from a review, and these changes of the top's floorplan have not been reviewed yet. R21 to R23 come from a review of the output FIFO's skid register against the requirements and the interface, read by a reviewer who had no part in the change. It worked each back-pressure case cycle by cycle, ran the bench on the old and new RTL, and drove the FIFO alone with a producer that keeps to the credit, pipeline delays of 1 to 10 cycles and seven patterns of ``out_tready``.

Known weaknesses
----------------

These mutants of the RTL survive the bench, and each was judged unobservable at the ports of the top, so no test can catch them. They are listed here, and neither the design nor the draw was changed because of them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason it cannot be seen
   * - ``clock_gate``: the reset term of the enable stuck at 0 or inverted, in datapath gates
     - No register behind a clock gate has a reset, so the term only changes when datapath registers load, which no output shows. The four-state check passes with the term removed from every gate
   * - ``channel_interpolator``: ``valid_4`` stuck at 1 in the high copy
     - That valid chain drives only the high copy's clock gates, and the FIFO writes on the low copy's valid, so only power changes
   * - ``mbist_collar``: the read register's load enable stuck at 1
     - The register then loads every cycle, but the macro model holds its read data between reads, so it reloads the same word
   * - ``mbist_collar``: ``test_active`` stuck at 1 in the history collar's test access
     - It matters only while the collars do not own the macros, and then the partition's MBIST port holds the select and read low, also across reset
   * - ``channel_ingest``: the drain before ``mbist_ready`` cut from 16 cycles to 1
     - A drain follows either an empty frame or a flush of at least 32 beats, which outlasts the detector's last writes, so only the cycle of ``mbist_done`` moves
   * - ``channel_ingest``: the timed-out flush flag kept one cycle longer after an aborted MBIST
     - It matters only if ``mbist_en`` rises again in exactly that cycle, and then only ``mbist_done`` comes a few cycles earlier
