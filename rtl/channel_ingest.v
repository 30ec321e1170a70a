// Channel ingest and framing
module channel_ingest #(
    parameter W = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [63:0] in_tdata,
    input  wire        in_tuser,
    input  wire        in_tlast,
    input  wire        in_tvalid,
    output wire        in_tready,
    input  wire        credit_ok,
    input  wire        mbist_request,
    output wire        macros_free,
    output wire        status_error,
    output wire [4:0]  order_index,
    output wire [7:0]  threshold_offset,
    output wire        history_clear,
    output wire        issue_valid,
    output wire        issue_store,
    output wire        issue_pad,
    output wire [6:0]  issue_pair,
    output wire [3:0]  issue_chirp,
    output wire [3:0]  issue_slot,
    output wire        issue_last,
    output wire        issue_emit,
    output wire        beat_valid,
    output wire        beat_store,
    output wire        beat_pad,
    output wire [63:0] beat_data,
    output wire [6:0]  beat_pair,
    output wire [3:0]  beat_chirp,
    output wire [3:0]  beat_slot,
    output wire        beat_last,
    output wire        beat_emit,
    output wire [2:0]  beat_prev_avail,
    output wire [2:0]  beat_next_avail,
    output wire        beat_bypass,
    output wire        beat_zero_fill
);

    localparam DISCARD = 3'd0;
    localparam FRAME   = 3'd1;
    localparam PAD     = 3'd2;
    localparam FLUSH   = 3'd3;
    localparam APPLY   = 3'd4;
    localparam DRAIN   = 3'd5;
    localparam HOLD    = 3'd6;

    // The drain covers the detector's 10 cycles from issue to the marks write.
    localparam DRAIN_LAST   = 4'd15;
    localparam TIMEOUT_LAST = 11'd2047;
    localparam [3:0] SLOT_LAST = W - 1;

    // Control state
    reg [2:0]  state;
    reg        dropping;
    reg        end_pending;
    reg        end_mbist;
    reg        mbist_entry;
    reg        filling;
    reg [6:0]  pair;
    reg [3:0]  chirp;
    reg [3:0]  slot;
    reg [2:0]  frame_count;
    reg [2:0]  flush_remaining;
    reg [2:0]  flush_index;
    reg [3:0]  flush_chirp;
    reg [3:0]  drain_count;
    reg [10:0] timeout_count;
    reg        ready_register;
    reg        free_register;
    reg        clear_register;
    reg        error_register;

    // Settings
    reg [4:0]  order_register;
    reg [7:0]  offset_register;
    reg [6:0]  last_pair;
    reg        bypass_register;

    // Packet waiting for the end of its frame
    reg [4:0]  pending_order;
    reg [7:0]  pending_offset;
    reg [6:0]  pending_last_pair;
    reg        pending_bypass;
    reg        pending_clear;
    reg        pending_invalid;

    // Decode the input beat
    wire accepted;
    wire packet_accepted;
    wire data_accepted;
    wire packet_invalid;

    assign accepted        = in_tvalid & ready_register;
    assign packet_accepted = accepted & in_tuser;
    assign data_accepted   = accepted & ~in_tuser;
    assign packet_invalid  = in_tdata[63];

    wire in_frame;
    wire at_last;
    wire chirp_open;
    wire padding;
    wire flushing;
    wire frame_emits;

    assign in_frame    = (state == FRAME);
    assign at_last     = (pair == last_pair);
    assign chirp_open  = in_frame & ~dropping & (pair != 7'd0);
    assign padding     = (state == PAD);
    assign flushing    = (state == FLUSH);
    assign frame_emits = frame_count[2];

    // Choose the beat that enters the pipeline
    wire data_stored;
    wire generated_emit;
    wire generated_go;

    assign data_stored    = data_accepted & in_frame & ~dropping;
    assign generated_emit = flushing | frame_emits;
    assign generated_go   = (padding | flushing) & (credit_ok | ~generated_emit);

    assign issue_valid = data_stored | generated_go;
    assign issue_store = data_stored | (generated_go & padding);
    assign issue_pad   = generated_go & padding;
    assign issue_pair  = pair;
    assign issue_chirp = flushing ? flush_chirp : chirp;
    assign issue_slot  = slot;
    assign issue_last  = at_last;
    assign issue_emit  = flushing | frame_emits;

    // Count chirps
    wire       chirp_complete;
    wire [3:0] chirp_increment;
    wire [3:0] slot_increment;
    wire [2:0] frame_count_increment;

    assign chirp_complete        = issue_store & at_last;
    assign chirp_increment       = chirp + 4'd1;
    assign slot_increment        = (slot == SLOT_LAST) ? 4'd0 : slot + 4'd1;
    assign frame_count_increment = (frame_count == 3'd7) ? 3'd7 : frame_count + 3'd1;

    // Time out the flush after MBIST entry
    wire timeout_reached;

    assign timeout_reached = mbist_request & (timeout_count == TIMEOUT_LAST);

    // Next state
    reg [2:0] state_next;
    reg       dropping_next;
    reg       end_pending_next;
    reg       end_mbist_next;
    reg       mbist_entry_next;
    reg       filling_next;
    reg       error_next;
    reg       clear_next;
    reg       settings_load;
    reg       slot_reset;
    reg       frame_reset;
    reg       flush_step;
    reg [6:0] pair_next;

    always @* begin
        state_next       = state;
        dropping_next    = dropping;
        end_pending_next = end_pending;
        end_mbist_next   = end_mbist;
        mbist_entry_next = mbist_entry | mbist_request;
        filling_next     = filling | (timeout_reached & (state != HOLD));
        error_next       = error_register;
        clear_next       = 1'b0;
        settings_load    = 1'b0;
        slot_reset       = 1'b0;
        frame_reset      = 1'b0;
        flush_step       = 1'b0;
        pair_next        = pair;

        case (state)
            DISCARD: begin
                if (packet_accepted) begin
                    end_pending_next = 1'b1;
                    end_mbist_next   = 1'b0;
                    if (packet_invalid) begin
                        error_next = 1'b1;
                    end
                end else if (end_pending) begin
                    end_pending_next = 1'b0;
                    state_next       = end_mbist ? DRAIN : APPLY;
                end else if (mbist_entry | mbist_request) begin
                    end_pending_next = 1'b1;
                    end_mbist_next   = 1'b1;
                end
            end

            FRAME: begin
                if (packet_accepted) begin
                    end_pending_next = 1'b1;
                    end_mbist_next   = 1'b0;
                    if (packet_invalid | chirp_open) begin
                        error_next = 1'b1;
                    end
                end else if (data_accepted) begin
                    if (dropping) begin
                        error_next = 1'b1;
                        if (in_tlast) begin
                            dropping_next = 1'b0;
                        end
                    end else if (at_last) begin
                        pair_next = 7'd0;
                        if (!in_tlast) begin
                            dropping_next = 1'b1;
                        end
                    end else begin
                        pair_next = pair + 7'd1;
                        if (in_tlast) begin
                            error_next = 1'b1;
                            state_next = PAD;
                        end
                    end
                end else if (end_pending) begin
                    if (chirp_open) begin
                        state_next = PAD;
                    end else if (frame_count != 3'd0) begin
                        state_next = FLUSH;
                    end else begin
                        end_pending_next = 1'b0;
                        state_next       = end_mbist ? DRAIN : APPLY;
                    end
                end else if (mbist_entry | mbist_request) begin
                    end_pending_next = 1'b1;
                    end_mbist_next   = 1'b1;
                end
            end

            PAD: begin
                if (generated_go) begin
                    if (at_last) begin
                        pair_next  = 7'd0;
                        state_next = FRAME;
                    end else begin
                        pair_next = pair + 7'd1;
                    end
                end
            end

            FLUSH: begin
                if (generated_go) begin
                    if (at_last) begin
                        pair_next  = 7'd0;
                        flush_step = 1'b1;
                        if (flush_remaining == 3'd1) begin
                            end_pending_next = 1'b0;
                            state_next       = end_mbist ? DRAIN : APPLY;
                        end
                    end else begin
                        pair_next = pair + 7'd1;
                    end
                end
            end

            APPLY: begin
                dropping_next = 1'b0;
                frame_reset   = 1'b1;
                if (pending_invalid) begin
                    state_next = DISCARD;
                end else begin
                    state_next    = FRAME;
                    settings_load = 1'b1;
                    if (pending_clear) begin
                        error_next = 1'b0;
                    end
                    if (pending_last_pair != last_pair) begin
                        clear_next = 1'b1;
                        slot_reset = 1'b1;
                    end
                end
            end

            DRAIN: begin
                dropping_next = 1'b0;
                if (drain_count == DRAIN_LAST) begin
                    if (mbist_request) begin
                        state_next = HOLD;
                    end else begin
                        state_next       = DISCARD;
                        mbist_entry_next = 1'b0;
                        filling_next     = 1'b0;
                        clear_next       = 1'b1;
                        slot_reset       = 1'b1;
                    end
                end
            end

            default: begin
                if (!mbist_request) begin
                    state_next       = DISCARD;
                    mbist_entry_next = 1'b0;
                    filling_next     = 1'b0;
                    clear_next       = 1'b1;
                    slot_reset       = 1'b1;
                end
            end
        endcase
    end

    // Accept input only in a frame or while discarding, with a credit held for it
    wire accept_next;
    wire free_next;

    assign accept_next = ((state_next == DISCARD) | (state_next == FRAME)) & ~end_pending_next & ~mbist_entry_next;
    assign free_next   = mbist_request & ((state_next == HOLD) | filling_next);

    // Update control state
    always @(posedge clk) begin
        if (!rst_n) begin
            state          <= DISCARD;
            dropping       <= 1'b0;
            end_pending    <= 1'b0;
            end_mbist      <= 1'b0;
            mbist_entry    <= 1'b0;
            filling        <= 1'b0;
            error_register <= 1'b0;
            clear_register <= 1'b1;
            ready_register <= 1'b0;
            free_register  <= 1'b0;
            pair           <= 7'd0;
        end else begin
            state          <= state_next;
            dropping       <= dropping_next;
            end_pending    <= end_pending_next;
            end_mbist      <= end_mbist_next;
            mbist_entry    <= mbist_entry_next;
            filling        <= filling_next;
            error_register <= error_next;
            clear_register <= clear_next;
            ready_register <= credit_ok & accept_next;
            free_register  <= free_next;
            pair           <= pair_next;
        end
    end

    // Count chirps, history slots and chirps of the frame
    always @(posedge clk) begin
        if (!rst_n) begin
            chirp       <= 4'd0;
            slot        <= 4'd0;
            frame_count <= 3'd0;
        end else begin
            if (chirp_complete) begin
                chirp <= chirp_increment;
            end

            if (slot_reset) begin
                slot <= 4'd0;
            end else if (chirp_complete) begin
                slot <= slot_increment;
            end

            if (frame_reset) begin
                frame_count <= 3'd0;
            end else if (chirp_complete) begin
                frame_count <= frame_count_increment;
            end
        end
    end

    // Track the held chirps until the flush starts
    always @(posedge clk) begin
        if (!rst_n) begin
            flush_remaining <= 3'd0;
            flush_index     <= 3'd0;
            flush_chirp     <= 4'd0;
        end else if (!flushing) begin
            if (frame_count[2]) begin
                flush_remaining <= 3'd4;
                flush_index     <= {1'b0, frame_count[1:0]};
                flush_chirp     <= chirp;
            end else begin
                flush_remaining <= frame_count;
                flush_index     <= 3'd0;
                flush_chirp     <= chirp + 4'd4 - {1'b0, frame_count};
            end
        end else if (flush_step) begin
            flush_remaining <= flush_remaining - 3'd1;
            flush_index     <= flush_index + 3'd1;
            flush_chirp     <= flush_chirp + 4'd1;
        end
    end

    // Count the drain and the MBIST timeout
    always @(posedge clk) begin
        if (!rst_n) begin
            drain_count   <= 4'd0;
            timeout_count <= 11'd0;
        end else begin
            if (state == DRAIN) begin
                drain_count <= drain_count + 4'd1;
            end else begin
                drain_count <= 4'd0;
            end

            if (!mbist_request) begin
                timeout_count <= 11'd0;
            end else if (!timeout_reached) begin
                timeout_count <= timeout_count + 11'd1;
            end
        end
    end

    // Hold the packet until its frame has ended
    always @(posedge clk) begin
        if (packet_accepted) begin
            pending_order     <= in_tdata[4:0];
            pending_offset    <= in_tdata[15:8];
            pending_last_pair <= in_tdata[23:17] - 7'd1;
            pending_bypass    <= in_tdata[32];
            pending_clear     <= in_tdata[33];
            pending_invalid   <= packet_invalid;
        end
    end

    // Apply the settings
    always @(posedge clk) begin
        if (!rst_n) begin
            order_register  <= 5'd1;
            offset_register <= 8'd0;
            last_pair       <= 7'd127;
            bypass_register <= 1'b0;
        end else if (settings_load) begin
            order_register  <= pending_order;
            offset_register <= pending_offset;
            last_pair       <= pending_last_pair;
            bypass_register <= pending_bypass;
        end
    end

    assign in_tready        = ready_register;
    assign macros_free      = free_register;
    assign status_error     = error_register;
    assign history_clear    = clear_register;
    assign order_index      = order_register;
    assign threshold_offset = offset_register;

    // Availability of the chirps around the emitted one
    wire [2:0] prev_avail;
    wire [2:0] next_avail;
    wire [2:0] frame_prev_avail;
    wire [2:0] flush_prev_avail;
    wire [2:0] flush_next_avail;

    assign frame_prev_avail[0] = frame_count[2] & (frame_count[1] | frame_count[0]);
    assign frame_prev_avail[1] = frame_count[2] & frame_count[1];
    assign frame_prev_avail[2] = &frame_count;

    assign flush_prev_avail[0] = (flush_index >= 3'd1);
    assign flush_prev_avail[1] = (flush_index >= 3'd2);
    assign flush_prev_avail[2] = (flush_index >= 3'd3);

    assign flush_next_avail[0] = (flush_remaining >= 3'd2);
    assign flush_next_avail[1] = (flush_remaining >= 3'd3);
    assign flush_next_avail[2] = (flush_remaining >= 3'd4);

    assign prev_avail = flushing ? flush_prev_avail : frame_prev_avail;
    assign next_avail = flushing ? flush_next_avail : 3'b111;

    // Beat valid bits
    reg beat_valid_register;
    reg beat_store_register;
    reg beat_emit_register;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid_register <= 1'b0;
            beat_store_register <= 1'b0;
            beat_emit_register  <= 1'b0;
        end else begin
            beat_valid_register <= issue_valid;
            beat_store_register <= issue_store;
            beat_emit_register  <= issue_valid & issue_emit;
        end
    end

    // Partition input register
    wire beat_clk;

    clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (issue_valid),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    reg        pad_register;
    reg [63:0] data_register;
    reg [6:0]  pair_register;
    reg [3:0]  chirp_register;
    reg [3:0]  slot_register;
    reg        last_register;
    reg [2:0]  prev_avail_register;
    reg [2:0]  next_avail_register;
    reg        bypass_beat_register;
    reg        zero_fill_register;

    always @(posedge beat_clk) begin
        pad_register         <= issue_pad;
        data_register        <= data_stored ? in_tdata : 64'd0;
        pair_register        <= issue_pair;
        chirp_register       <= issue_chirp;
        slot_register        <= issue_slot;
        last_register        <= issue_last;
        prev_avail_register  <= prev_avail;
        next_avail_register  <= next_avail;
        bypass_beat_register <= bypass_register;
        zero_fill_register   <= filling;
    end

    assign beat_valid      = beat_valid_register;
    assign beat_store      = beat_store_register;
    assign beat_emit       = beat_emit_register;
    assign beat_pad        = pad_register;
    assign beat_data       = data_register;
    assign beat_pair       = pair_register;
    assign beat_chirp      = chirp_register;
    assign beat_slot       = slot_register;
    assign beat_last       = last_register;
    assign beat_prev_avail = prev_avail_register;
    assign beat_next_avail = next_avail_register;
    assign beat_bypass     = bypass_beat_register;
    assign beat_zero_fill  = zero_fill_register;

endmodule
