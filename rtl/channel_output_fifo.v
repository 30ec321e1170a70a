// Output FIFO and credit
module channel_output_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        beat_emit,
    output wire        credit_ok,
    input  wire        write_valid,
    input  wire [63:0] write_data,
    input  wire [1:0]  write_user,
    input  wire        write_last,
    output wire [63:0] out_tdata,
    output wire [1:0]  out_tuser,
    output wire        out_tlast,
    output wire        out_tvalid,
    input  wire        out_tready
);

    // The credit counts 16 beats, the output and skid registers among them. The store grows
    // only while both are full, so it holds 14.
    localparam STORE_LAST = 4'd13;

    reg       out_valid;
    reg       skid_valid;

    // Reservations
    reg [4:0] reserved;
    reg       room_for_two;
    reg       room_for_three;
    reg       left;

    wire       leaving;
    wire [4:0] reserved_next;

    assign leaving       = out_valid & out_tready;
    assign reserved_next = reserved + {4'd0, beat_emit} - {4'd0, left};

    // Count a beat from its cycle 2 until the cycle after it leaves. The beat issued in the
    // cycle before is still in beat_emit, so it is taken off the room combinationally. A beat
    // is freed one cycle late so that out_tready reaches only registers and clock gates.
    always @(posedge clk) begin
        if (!rst_n) begin
            reserved       <= 5'd0;
            room_for_two   <= 1'b1;
            room_for_three <= 1'b1;
            left           <= 1'b0;
        end else begin
            reserved       <= reserved_next;
            room_for_two   <= (reserved_next <= 5'd14);
            room_for_three <= (reserved_next <= 5'd13);
            left           <= leaving;
        end
    end

    assign credit_ok = beat_emit ? room_for_three : room_for_two;

    // Store pointers and count
    reg [3:0] write_pointer;
    reg [3:0] read_pointer;
    reg [3:0] stored;

    wire store_empty;
    wire out_free;
    wire bypass;
    wire store_write;
    wire store_read;
    wire incoming;
    wire skid_load;

    // A beat moves to the output while the skid register is empty
    assign store_empty = (stored == 4'd0);
    assign out_free    = ~skid_valid;
    assign bypass      = write_valid & out_free & store_empty;
    assign store_write = write_valid & ~bypass;
    assign store_read  = out_free & ~store_empty;
    assign incoming    = out_free & (write_valid | ~store_empty);
    assign skid_load   = incoming & out_valid & ~out_tready;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid     <= 1'b0;
            skid_valid    <= 1'b0;
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            stored        <= 4'd0;
        end else begin
            if (~out_valid | out_tready) begin
                out_valid <= skid_valid | incoming;
            end

            if (skid_valid) begin
                skid_valid <= ~out_tready;
            end else begin
                skid_valid <= skid_load;
            end

            if (store_write) begin
                write_pointer <= (write_pointer == STORE_LAST) ? 4'd0 : write_pointer + 4'd1;
            end

            if (store_read) begin
                read_pointer <= (read_pointer == STORE_LAST) ? 4'd0 : read_pointer + 4'd1;
            end

            stored <= stored + {3'd0, store_write} - {3'd0, store_read};
        end
    end

    // Store entries, each behind its own clock gate
    wire [66:0]   write_entry;
    wire [66:0]   head_entry;
    wire [937:0]  entries;

    assign write_entry = {write_last, write_user, write_data};
    assign head_entry  = entries[67 * read_pointer +: 67];

    genvar entry;
    generate
        for (entry = 0; entry < 14; entry = entry + 1) begin : g_entry
            wire       entry_clk;
            reg [66:0] value;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (store_write & (write_pointer == entry)),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= write_entry;
            end

            assign entries[67 * entry +: 67] = value;
        end
    endgenerate

    // Skid register, loaded when a beat arrives while the output stalls
    wire       skid_clk;
    wire [66:0] next_entry;
    reg  [66:0] skid_entry;

    assign next_entry = store_empty ? write_entry : head_entry;

    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_entry <= next_entry;
    end

    // Output register, refilled from the skid register first
    wire out_clk;
    wire out_load;

    assign out_load = (~out_valid | out_tready) & (skid_valid | incoming);

    clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_load),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    reg [66:0] out_entry;

    always @(posedge out_clk) begin
        out_entry <= skid_valid ? skid_entry : next_entry;
    end

    assign out_tdata  = out_entry[63:0];
    assign out_tuser  = out_entry[65:64];
    assign out_tlast  = out_entry[66];
    assign out_tvalid = out_valid;

endmodule
