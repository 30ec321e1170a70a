Design review findings
======================

The plan was reviewed before design work by working concrete cases through it, and again later from the plan and the requirements alone. Each finding below changed the plan as stated. The last column says whether the test or run that covers it exists and passes at the commit named in the README.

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
     - open
   * - R2
     - serious
     - Every packet emptied the history, so with W = 16 and k = 12 nothing was marked in the first 12 chirps of a frame
     - History kept across packets, emptied only after reset, after MBIST and when the bins per chirp change
     - Model test and bench case: interferer in chirp 5 after a packet that keeps the bins
     - open
   * - R3
     - serious
     - Framing by count alone: one short chirp, a reset mid-chirp at the source or a rejected packet misframed every later chirp
     - A chirp ends at ``tlast`` or the count. Short chirps padded, long ones dropped to ``tlast``, both flagged. Discard until a valid packet after reset, MBIST and an invalid packet
     - Bench: short chirp, long chirp, reset while the source is mid-chirp, invalid then valid packet
     - open
   * - R4
     - serious
     - MBIST entry discarded the pipeline, so the cube memory got a chirp without ``tlast``
     - MBIST entry ends the frame as a packet does, and the channel discards until a valid packet afterwards. The cycle count includes the flush
     - Bench: MBIST in mid-traffic, every output chirp complete, ``mbist_cycles`` at most 10,000
     - open
   * - R5
     - serious
     - Clock gates closed during reset left synchronously reset registers unknown
     - The gate's enable is ORed with the reset. Valid bits, state machines and fail bits on ungated clocks
     - Four-state Icarus simulation: no control output unknown after reset
     - open
   * - R6
     - serious
     - A 128-address sweep aliases on the 64-word macro, and the kit's macro models have other ports and write by OR
     - Collar suppresses addresses 64 and above. Own two-port models with the LEF's pins, the mask and plain overwrite
     - MBIST on RTL and netlists with every fail bit clear. Planted fault sets exactly its bit
     - open
   * - R7
     - serious
     - Division by 3, 5 or 6 with rounding in one stage needs about 1.0 to 1.1 ns at SS
     - Division over two stages. Latency 9 of 10 cycles
     - Placed timing at SS. ``latency_cycles`` at most 10
     - open
   * - R8
     - serious
     - A 40 um spine is a 40 um gap between partitions, against the 12 um limit
     - Every gap at most 12 um. Long vertical top wires on M7 over the partitions
     - Floorplan check in CI. Global route of the top without overflow
     - open
   * - R9
     - minor
     - A marked sample with an unmarked chirp on one side only was zeroed
     - Replaced by the one available sample
     - Model and bench: four-chirp burst, marked samples in the last three chirps of a frame
     - open
   * - R10
     - minor
     - March C- writes whole words, so a write-mask bit stuck enabled passes MBIST
     - Masked-write element on the masked macros
     - Bench: planted stuck mask bit sets that macro's fail bit
     - open
   * - R11
     - minor
     - With 66 bins the last beat of a chirp has no partner, so its marks were never written
     - The last beat writes its two bits alone
     - Bench at 66 bins
     - open
   * - R12
     - minor
     - A flush after reset or after back-to-back packets emitted four chirps of stale data
     - Only the chirps held are emitted, at most four
     - Bench: back-to-back packets, frames of one to three chirps
     - open
   * - R13
     - minor
     - ``rst_n`` falling mid-cycle left the registered ready high at the edge where the ingress register resets, so a beat was accepted and lost
     - Port ready and valid gated by the reset synchronizer's output
     - Bench: no handshake completes during reset
     - open
   * - R14
     - minor
     - An outline at exactly 50% before hold buffers and routing growth routes at 54 to 61%
     - Partition sized for the routed cell area
     - Utilization of the routed partition against 50%
     - open
   * - R15
     - minor
     - A 104 um width is not a multiple of 0.432 um, so the mirrored copy leaves the site and track grid
     - Width a multiple of 0.432 um, every origin on the 0.432 um grid
     - Floorplan check in CI
     - open
   * - R16
     - serious
     - With ``cubeC_tready`` held low the flush before MBIST never ends, so ``mbist_done`` never comes, and the partition had no output saying that its macros were free
     - ``mbist_ready`` output of the partition. After 2,048 cycles the macros are handed over and the rest of the flush leaves as marked zeros
     - Bench: MBIST with ``cubeC_tready`` held low, framing kept and ``mbist_done`` within 10,000 cycles
     - open
   * - R17
     - serious
     - An asynchronous assertion of ``rst_n`` dropped ``rangeC_tready`` and ``cubeC_tvalid`` at any time, inside the neighbours' setup window
     - The reset synchronizer samples both edges, so the gated port signals change only on clock edges
     - Crossing check of ``rst_n`` as a two-stage synchronizer. Bench reset runs
     - open
   * - R18
     - minor
     - The single masked element wrote with the even mask only, so a stuck-enabled even mask bit was written on purpose and passed
     - A second masked write with the complementary mask and data that differs from the stored bits
     - Bench: stuck-enabled mask fault on an even and on an odd bit
     - open
