Rochelle-IM interface
=====================

Rochelle-IM sits between the four range FFT output streams of the radar and the radar cube memory. Each receive channel has one copy of the partition ``rochelle_channel``. The top level ``rochelle_im`` adds the port registers, one configuration packet decoder for each channel, the MBIST controller, the reset synchronizer and two pipeline stages of the Doppler engine's cube read bus. You can see the design only at the ports of these two levels and through the settings that the configuration packets hold. There is one clock, and every port is sampled or changes at the rising edge of ``clk``.

Top level ports
---------------

Channel ``C`` runs from 0 to 3. All stream ports follow AXI4-Stream: a beat is transferred on a rising edge where both ``tvalid`` and ``tready`` are high.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - Core clock, 889 ps in function and MBIST, 10 ns in scan shift
   * - ``rst_n``
     - in
     - Reset, active low, asynchronous to ``clk``. Both edges are synchronized, so it must be held low for at least three clock cycles
   * - ``rangeC_tdata[63:0]``
     - in
     - Bin 2p in bits 31:0 and bin 2p+1 in bits 63:32, each with I in the low and Q in the high 16 bits, two's complement. A configuration packet when ``rangeC_tuser`` is set
   * - ``rangeC_tuser``
     - in
     - The beat is a configuration packet
   * - ``rangeC_tlast``
     - in
     - Last beat of a chirp. Ignored on a packet
   * - ``rangeC_tvalid``
     - in
     - Beat valid
   * - ``rangeC_tready``
     - out
     - Registered. Low during reset and whenever the channel cannot take a beat
   * - ``cubeC_tdata[63:0]``
     - out
     - Corrected samples, in the input's format
   * - ``cubeC_tuser[1:0]``
     - out
     - Marks: bit 0 for bin 2p, bit 1 for bin 2p+1. A set mark means the bin was detected as interference
   * - ``cubeC_tlast``
     - out
     - Last beat of a chirp
   * - ``cubeC_tvalid``
     - out
     - Registered. Low during reset
   * - ``cubeC_tready``
     - in
     - Back-pressure from the radar cube memory
   * - ``doppler_in_data[255:0]``
     - in
     - Cube read bus of the Doppler engine
   * - ``doppler_in_valid``
     - in
     - Cube read bus valid
   * - ``doppler_out_data[255:0]``
     - out
     - ``doppler_in_data`` two cycles later. Outside reset it holds its last value while not valid
   * - ``doppler_out_valid``
     - out
     - ``doppler_in_valid`` two cycles later. Low during reset
   * - ``test_mode``
     - in
     - Quasi-static. High for scan test: bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - Quasi-static. Scan shift enable, also the test enable of every clock gate
   * - ``scan_in[35:0]``
     - in
     - Scan chain inputs: bits 0 to 3 for the top's chains, bits 4+8C to 11+8C for channel C
   * - ``scan_out[35:0]``
     - out
     - Scan chain outputs, numbered as ``scan_in``. The RTL ties them low, and the flow connects them when it stitches the chains
   * - ``mbist_en``
     - in
     - Quasi-static, asynchronous. A rising edge starts MBIST, a falling edge returns to function
   * - ``mbist_done``
     - out
     - MBIST has finished. Stays high until ``mbist_en`` falls
   * - ``mbist_fail[51:0]``
     - out
     - One sticky fail bit for each macro: bits 13C to 13C+12 for channel C, ordered as in the partition. Registered twice, so a bit reaches its pin two cycles after the partition's
   * - ``status_error[3:0]``
     - out
     - Sticky framing and packet error flag of each channel. Registered twice, two cycles after the partition's

The port budgets of both levels are in the port budgets document. The Doppler bus has no back-pressure and no reset of its data.

Configuration packet
--------------------

A beat with ``rangeC_tuser`` set is a configuration packet. It is one beat long.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Valid values
   * - 4:0
     - ``order_index``
     - k, 1 to W (W = 16)
   * - 7:5
     - reserved
     - 0
   * - 15:8
     - ``threshold_offset``
     - 0 to 255
   * - 24:16
     - ``bins_per_chirp``
     - 64 to 256, even
   * - 31:25
     - reserved
     - 0
   * - 32
     - ``bypass``
     - 0 or 1
   * - 33
     - ``clear_error``
     - 0 or 1
   * - 63:34
     - reserved
     - 0

The top's decoder accepts a packet as valid when every field holds a valid value and every reserved bit is zero. It passes every packet to the partition and sets bit 63 of the forwarded beat when the packet is invalid.

Settings
--------

The settings are held in each partition and are written only by a valid packet. They take effect from the first chirp after the packet.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Setting
     - Reset value
     - Use
   * - ``order_index``
     - 1
     - k: the threshold is the k-th smallest log magnitude
   * - ``threshold_offset``
     - 0
     - Added to the threshold before the compare
   * - ``bins_per_chirp``
     - 256
     - Chirp length used for framing. A change empties the magnitude history
   * - ``bypass``
     - 0
     - Samples leave unchanged, marks are still reported
   * - ``status_error``
     - 0
     - Sticky error flag, read at the port. Cleared by reset and by a valid packet with ``clear_error`` set

Chirps and frames
-----------------

Chirps are grouped in frames, and every packet ends the current frame. A beat that is not a packet belongs to the chirp in progress. Inside a frame, a chirp ends at ``tlast`` or at ``bins_per_chirp``/2 beats, whichever comes first.

The channel is in one of three input states.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Beats that are not packets
   * - discarding
     - Accepted and dropped. Entered after reset, after MBIST and after an invalid packet. Left by a valid packet
   * - in frame
     - Stored as chirps
   * - dropping to ``tlast``
     - Accepted and dropped up to and including the next beat with ``tlast``. Entered when a chirp reaches its bin count on a beat without ``tlast``

These events end a frame:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Outcome
   * - Valid packet
     - A chirp in progress is padded and the error flag is set. The held chirps are emitted. The settings are then applied, and ``clear_error`` then clears the flag, including an error that the padding of this frame raised. The next beat starts a new frame
   * - Invalid packet
     - As for a valid packet, but the settings are kept, the error flag is set and the channel is left discarding
   * - MBIST entry
     - A chirp in progress is padded without setting the flag. The held chirps are emitted and MBIST runs. The channel is then left discarding with the settings kept
   * - Packet while discarding
     - A valid packet applies its settings and starts a frame. An invalid one sets the flag again

A chirp that ends at ``tlast`` before its bin count is padded to the bin count with bins that are stored as marked, with log magnitude 255 and sample zero, and the error flag is set. Padding beats release output beats of chirp n - 4 exactly as stored beats do. When a chirp reaches its bin count on a beat without ``tlast``, the following beats are dropped up to the next ``tlast``, and the first dropped beat sets the error flag. A packet or MBIST entry ends the dropping, and sets no flag if no beat was dropped. While a chirp is padded or held chirps are emitted, ``rangeC_tready`` is low.

Held chirps are the last four chirps of the frame, or fewer when the frame is shorter. They are emitted as if the frame had four more chirps that are not available to the interpolator, so every chirp of a frame leaves exactly once, in order. Back-to-back packets and a frame without chirps emit nothing.

The magnitude history is kept across packets. It is emptied after reset, after every MBIST entry, also one that ``mbist_en`` stops before ``mbist_done``, and when a packet changes ``bins_per_chirp``. The interpolator never uses a chirp of another frame.

Detection
---------

For each bin, P = I² + Q². The log magnitude L is 8e + f, where e is the position of the leading one of P and f the three bits below it, taken as zero where P has fewer bits (L = 0 when P = 0). For example, P = 1 gives L = 0, P = 2 gives 8, P = 3 gives 12, P = 13 (1101) gives 8·3 + 5 = 29, and P = 2³¹ gives 248.

The threshold T of a bin is the k-th smallest L of the same bin over the W chirps before it (W = 16). Chirp n is stored in history slot n mod W, counting the chirps stored since the history was last emptied. A slot that has not been written since the history was emptied reads as 255. Padded bins count as written, with L = 255. The bin is marked when L > T + ``threshold_offset``, compared in 9 bits, and a padded bin is always marked. This follows the ordered-statistic threshold of "Design And Implementation Of The Signal Processor For FM-CW Based Collision Avoidance Sensor For Unmanned Ground Vehicle", Section V.

Interpolation
-------------

The output runs four chirps behind the input. When bin b of chirp n is stored, bin b of chirp m = n - 4 of the same frame leaves, and the held chirps leave at the end of the frame. Reading one bin across chirps is the corner turn of the same paper, Section III.

An unmarked sample leaves unchanged. For a marked sample, i is the smallest of 1 to 3 for which chirp m - i is in the frame and its sample of bin b is unmarked, and j likewise for m + j. While a frame ends, the held chirps stay in the frame and serve one another, and only the chirps after its last chirp are unavailable. A padded bin is interpolated like any other marked bin.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Replacement, for I and Q each
   * - i and j found
     - (j·x(m-i) + i·x(m+j)) / (i+j), rounded to nearest, ties away from zero
   * - only i found
     - x(m-i)
   * - only j found
     - x(m+j)
   * - neither
     - 0

For example, x(m-1) = 100, x(m+2) = -3, i = 1 and j = 2 give (2·100 + 1·(-3)) / 3 = 65.67, which leaves as 66, and a quotient of -2.5 leaves as -3. In bypass every sample leaves unchanged. The marks in ``cubeC_tuser`` are those of chirp m in every case.

Output and back-pressure
------------------------

Each output chirp has ``bins_per_chirp``/2 beats and ``tlast`` on its last beat. With ``cubeC_tready`` high, each accepted input beat of a chirp n with at least four earlier chirps in its frame gives one output beat. A corrected bin leaves 9 cycles after the same bin of chirp m + 4 is accepted at ``rangeC_``, counted between the two transfers. A packet stops the input for two cycles while its settings are applied, and padding and flushing stop it for one cycle a beat. A packet that pads a chirp in progress stops it for one cycle more. The top's ingress can still take two beats when such a stop begins, and they wait there, so the 9 cycles apply to the other beats. The throughput of two bins a cycle holds for every chirp of a frame after the first.

Each partition buffers its output in a FIFO and asserts ``in_tready`` only while a FIFO entry can be reserved for every beat that can still arrive. Back-pressure at ``cubeC_tready`` therefore stops the input without losing a beat. During a flush the emitted beats wait in the same way, beat by beat, and the order of the output never changes.

Reset
-----

``rst_n`` passes the ``reset_synchronizer``, which synchronizes both its assertion and its release with two flip-flops, so no output changes except on a clock edge. The top's own registers take the synchronized reset. One register stage then drives the synchronous reset of each partition, so a partition enters and leaves reset one cycle after the top. Reset clears every valid bit, state machine, counter, setting, error flag, MBIST fail bit and the magnitude history, and leaves every channel discarding. ``cubeC_tlast`` and ``cubeC_tuser`` read zero until the first output beat. Reset does not clear the macros or other datapath registers, so ``cubeC_tdata`` and ``doppler_out_data`` are unknown until their first beat. The clock gates are open during reset, so the registers behind them see the reset.

``rangeC_tready``, ``cubeC_tvalid`` and ``doppler_out_valid`` are low from the clock edge at which the synchronized reset falls until the first edge after it rises. No handshake completes in that time. A beat transferred in the cycle before the synchronized reset falls is lost, and so is every output beat not yet transferred at ``cubeC_``. A beat presented in the first cycle after the reset ends is accepted and discarded, since the channel waits for a valid packet. There is only one clock domain, so a reset of the whole block is the only reset.

Reset stops a running MBIST and clears the fail bits and ``mbist_done``. If ``mbist_en`` is still high when the reset ends, MBIST starts again as on a rising edge.

MBIST
-----

MBIST tests all 52 macros with March C- at speed, in two sessions of 26 macros each.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Session
     - Macros
   * - A
     - Sample buffer macros 0 to 3 and history macros 0 and 1 of every channel, the marks macros of channels 0 and 1
   * - B
     - Sample buffer macros 4 to 7 and history macros 2 and 3 of every channel, the marks macros of channels 2 and 3

Each session runs, at every address from 0 to 127, one operation a cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Step
     - Elements
     - Cycles
   * - March C-, solid
     - ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)
     - 1,280
   * - March C-, checkerboard
     - the same, on the checkerboard background
     - 1,280
   * - Masked write
     - ⇑(w~B under the even mask, r, w(B xor odd) under the odd mask, r)
     - 512

Data 0 is the background B, which is all zeros (solid) or ``5555_5555_5555_5555`` at even and ``AAAA_AAAA_AAAA_AAAA`` at odd addresses (checkerboard), and data 1 is its inverse. The masked element starts from the checkerboard background and writes with alternate mask bits, then with the complementary ones, so a write-mask bit stuck enabled changes a stored bit on one of the two writes and is read back as a failure. A 64-word macro ignores every access to addresses 64 to 127.

A rising edge of ``mbist_en``, after its synchronizer, ends each channel's frame. Each channel stops its input, pads the chirp in progress and emits its held chirps, then hands its macros to the collars. The controller starts session A once all four channels are ready, then runs session B and raises ``mbist_done``. The fail bits are cleared when MBIST starts and hold their value until the next start or reset. From the synchronized rise of ``mbist_en`` to ``mbist_done`` takes about 6,800 cycles at 256 bins without back-pressure: up to 660 for the flush and 6,144 for the two sessions.

If a channel has not finished its flush 2,048 cycles after MBIST starts, because ``cubeC_tready`` is held low, it hands over its macros anyway. The beats that the channel has already read from its macros leave with their data, and every later beat of the flush leaves as zero samples with both marks set and its normal ``tlast``, which needs no macro. The output framing is kept, and MBIST then ends within 8,300 cycles. MBIST leaves ``status_error`` unchanged.

Every fail bit is final at its pin when ``mbist_done`` rises, because the controller waits eight cycles after its last command and a fail bit reaches the top's pin seven cycles after its command leaves the controller. When ``mbist_en`` falls, ``mbist_done`` falls one cycle after the synchronizer's output and the channels return to function, discarding beats until a valid packet. A fall of ``mbist_en`` before ``mbist_done`` stops the test. A channel that is still ending its frame then finishes the flush and goes to discarding as after a complete test. A new rising edge of ``mbist_en`` starts a test only once every partition has released its macros.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit of the partition
     - Macro
   * - 0 to 7
     - Sample buffer macros 0 to 7
   * - 8 to 11
     - History macros 0 to 3
   * - 12
     - Marks macro

Scan test
---------

``test_mode`` and ``scan_en`` come from the chip's test controller. They are quasi-static and must be stable before a test starts and for its whole length. Both are low in function and MBIST, and both are high while the chains shift.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Control
     - Effect when high
   * - ``test_mode``
     - Bypasses the reset synchronizer, so ``rst_n`` drives the top's reset directly and each partition's through its one register stage
   * - ``scan_en``
     - Every scan flip-flop takes its scan input, and every clock gate is open

The top has 36 chains. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's own four chains, and bits 4+8C to 11+8C are chains 0 to 7 of channel C, which pass through the partition's ``scan_in`` and ``scan_out`` pins. The two flip-flops of the reset synchronizer are on no chain. The chain lengths and their order are set by the flow and given in the integration notes.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronous reset, active low
   * - ``in_tdata[63:0]``, ``in_tuser``, ``in_tlast``, ``in_tvalid``
     - in
     - Input stream from the top's decoder. On a packet, bit 63 marks it invalid
   * - ``in_tready``
     - out
     - Registered. Low during reset, while the channel stops its input for a packet, padding, a flush or MBIST, and while no FIFO entry can be reserved
   * - ``out_tdata[63:0]``, ``out_tuser[1:0]``, ``out_tlast``
     - out
     - Output stream, registered. Not reset, so unknown until the first output beat
   * - ``out_tvalid``
     - out
     - Registered. Low during reset
   * - ``out_tready``
     - in
     - From the top's egress register
   * - ``mbist_req``
     - in
     - High from MBIST entry until ``mbist_en`` falls
   * - ``mbist_ready``
     - out
     - Registered. The flush has ended and the collars own the macros
   * - ``mbist_select[2:0]``
     - in
     - Macros under test: bit 0 group A (sample buffer 0 to 3, history 0 and 1), bit 1 group B (sample buffer 4 to 7, history 2 and 3), bit 2 the marks macro
   * - ``mbist_write``, ``mbist_read``
     - in
     - One write or one read this cycle
   * - ``mbist_addr[6:0]``
     - in
     - Word address
   * - ``mbist_checker``
     - in
     - Background: 0 solid, 1 checkerboard
   * - ``mbist_wcode[1:0]``
     - in
     - Write data: background xor 0, the even bits, the odd bits or all ones (codes 0 to 3)
   * - ``mbist_mask[1:0]``
     - in
     - Write mask: 0 all bits, 1 even bits, 2 odd bits, 3 no bit
   * - ``mbist_ecode[1:0]``
     - in
     - Expected read data, coded as ``mbist_wcode``
   * - ``mbist_fail[12:0]``
     - out
     - Sticky fail bits, registered
   * - ``test_mode``
     - in
     - Quasi-static. Connected to nothing inside the partition
   * - ``scan_en``
     - in
     - Quasi-static. Scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs, one for each of the partition's eight chains
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Tied low in the RTL and connected by the flow's chain stitching
   * - ``status_error``
     - out
     - Sticky error flag, registered

The even bits are ``5555_5555_5555_5555`` and the odd bits ``AAAA_AAAA_AAAA_AAAA``. The command inputs are registered in the partition before they reach the collars. For a read command present at the ports in cycle c, the macro is read at the second edge, the read word is registered at the third and compared in cycle c + 3, and a mismatch sets the fail bit at the fifth edge. The fail bits clear at the second edge after ``mbist_req`` rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Packet against a chirp in progress
     - The chirp is padded, the error flag set, the held chirps emitted, then the settings applied
   * - MBIST entry against traffic
     - Every beat accepted before ``in_tready`` falls is processed, a packet among them with its flush and settings. The frame then ends as described under MBIST. The at most two beats that the top's ingress takes after ``in_tready`` falls reach the channel after the test, which discards them and processes a packet among them
   * - Read and write of one macro address
     - Never in one cycle. The sample buffer writes one macro and reads the other seven. The history and marks macros write a word less than 30 cycles after the beat that it belongs to, so the write is done before the next chirp reads that word and never meets a read of it (see the plan)
   * - Reset against a handshake
     - No handshake completes while the logic behind a port is in reset. A beat accepted before the reset takes effect is lost
   * - Back-pressure during a flush
     - The flush waits for FIFO room, beat by beat. After 2,048 cycles of MBIST entry, the beats already read from the macros leave with their data and the later ones as marked zeros
   * - Two packets in a row
     - The second ends an empty frame: nothing is emitted, and its settings replace the first's
   * - ``mbist_en`` against a packet
     - The packet is processed first if it was accepted before ``in_tready`` fell
   * - Function against the collars on one macro
     - While ``mbist_ready`` is high the collars give the macro to the test alone. The channel issues no access then, except the flush beats issued after the 2,048-cycle time-out, whose reads never reach the macro and whose samples leave as marked zeros
   * - ``mbist_en`` falls during a test
     - The controller stops issuing commands, the partitions take their macros back and the fail bits keep their value. A channel still ending its frame finishes the flush first, and every channel then discards beats until a valid packet
   * - ``mbist_en`` rises again as a stopped test's flush ends
     - A channel that has just begun to discard drains its pipeline once more before it hands over its macros. A channel still in the drain of the stopped entry hands over its macros at the end of that drain, so the test can start up to 16 cycles sooner than with every channel discarding. A channel still draining after a timed-out flush hands them over at once
   * - Reset during MBIST
     - The test stops, the fail bits and ``mbist_done`` clear, and MBIST starts again after reset if ``mbist_en`` is still high
   * - Reset against the Doppler bus
     - Both stages' valid bits clear, so the beats in the two stages are lost, and ``doppler_out_valid`` is low from the edge at which the synchronized reset falls
