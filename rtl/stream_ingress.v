// Range stream ingress and packet check
module stream_ingress #(
    parameter W = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [63:0] range_tdata,
    input  wire        range_tuser,
    input  wire        range_tlast,
    input  wire        range_tvalid,
    output wire        range_tready,
    output wire [63:0] channel_tdata,
    output wire        channel_tuser,
    output wire        channel_tlast,
    output wire        channel_tvalid,
    input  wire        channel_tready
);

    // Check the packet fields
    wire [4:0] order_index;
    wire [8:0] bins_per_chirp;
    assign order_index    = range_tdata[4:0];
    assign bins_per_chirp = range_tdata[24:16];

    wire order_ok;
    wire bins_ok;
    wire reserved_ok;
    wire packet_ok;
    assign order_ok    = (order_index != 5'd0) & (order_index <= W);
    assign bins_ok     = ~bins_per_chirp[0] & (bins_per_chirp >= 9'd64) & (bins_per_chirp <= 9'd256);
    assign reserved_ok = (range_tdata[7:5] == 3'd0) & (range_tdata[31:25] == 7'd0) & (range_tdata[63:34] == 30'd0);
    assign packet_ok   = order_ok & bins_ok & reserved_ok;

    // Mark an invalid packet in bit 63
    wire [65:0] beat;
    assign beat = {range_tlast, range_tuser, range_tdata[63] | (range_tuser & ~packet_ok), range_tdata[62:0]};

    // Control of the output and skid registers
    reg ready;
    reg output_valid;
    reg skid_valid;

    wire accept;
    wire output_free;
    wire output_load;
    wire skid_load;
    assign accept      = range_tvalid & ready;
    assign output_free = ~output_valid | channel_tready;
    assign output_load = output_free & (skid_valid | accept);
    // The skid register loads every accepted beat, and is read only when the
    // output register was not free, so its gate's enable does not wait for
    // the partition's ready
    assign skid_load   = accept;

    wire skid_valid_next;
    assign skid_valid_next = (skid_valid | accept) & ~output_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready        <= 1'b0;
            output_valid <= 1'b0;
            skid_valid   <= 1'b0;
        end else begin
            ready        <= ~skid_valid_next;
            output_valid <= (skid_valid | accept) | (output_valid & ~channel_tready);
            skid_valid   <= skid_valid_next;
        end
    end

    // Load the data registers on gated clocks: the skid register through one
    // gate, the output register through one gate for each of four groups of
    // bits, so that each gate stands beside its registers with a shallow
    // subtree and its enable, which waits for range_tvalid, an input port,
    // need not arrive far ahead of the registers' clock
    localparam GATES = 4;

    wire skid_clk;

    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    reg [65:0] skid_beat;
    reg [65:0] output_beat;

    always @(posedge skid_clk) begin
        skid_beat <= beat;
    end

    genvar g;
    generate
        for (g = 0; g < GATES; g = g + 1) begin : g_output
            localparam LOW  = g * 66 / GATES;
            localparam HIGH = (g + 1) * 66 / GATES - 1;

            wire output_clk;

            clock_gate u_output_gate (
                .clk       (clk),
                .enable    (output_load),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (output_clk)
            );

            always @(posedge output_clk) begin
                if (skid_valid) begin
                    output_beat[HIGH:LOW] <= skid_beat[HIGH:LOW];
                end else begin
                    output_beat[HIGH:LOW] <= beat[HIGH:LOW];
                end
            end
        end
    endgenerate

    assign range_tready   = ready;
    assign channel_tvalid = output_valid;
    assign channel_tlast  = output_beat[65];
    assign channel_tuser  = output_beat[64];
    assign channel_tdata  = output_beat[63:0];

endmodule
