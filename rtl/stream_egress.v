// Cube stream egress
module stream_egress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [63:0] channel_tdata,
    input  wire [1:0]  channel_tuser,
    input  wire        channel_tlast,
    input  wire        channel_tvalid,
    output wire        channel_tready,
    output wire [63:0] cube_tdata,
    output wire [1:0]  cube_tuser,
    output wire        cube_tlast,
    output wire        cube_tvalid,
    input  wire        cube_tready
);

    wire [66:0] beat;
    assign beat = {channel_tlast, channel_tuser, channel_tdata};

    // Control of the output and skid registers
    reg ready;
    reg output_valid;
    reg skid_valid;

    wire accept;
    wire output_free;
    wire output_load;
    wire skid_load;
    assign accept      = channel_tvalid & ready;
    assign output_free = ~output_valid | cube_tready;
    assign output_load = output_free & (skid_valid | accept);
    // The skid register loads every accepted beat, and is read only when the
    // output register was not free, so its gate's enable does not wait for
    // cube_tready, an input port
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
            output_valid <= (skid_valid | accept) | (output_valid & ~cube_tready);
            skid_valid   <= skid_valid_next;
        end
    end

    // Load the data registers on gated clocks: the skid register through one
    // gate, the output register through one gate for each of four groups of
    // bits, so that each gate stands beside its registers with a shallow
    // subtree and its enable, which waits for cube_tready, an input port,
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

    reg [66:0] skid_beat;
    reg [2:0]  output_control;
    reg [63:0] output_data;

    always @(posedge skid_clk) begin
        skid_beat <= beat;
    end

    genvar g;
    generate
        for (g = 0; g < GATES; g = g + 1) begin : g_output
            localparam LOW  = g * 64 / GATES;
            localparam HIGH = (g + 1) * 64 / GATES - 1;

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
                    output_data[HIGH:LOW] <= skid_beat[HIGH:LOW];
                end else begin
                    output_data[HIGH:LOW] <= beat[HIGH:LOW];
                end
            end

            // Reset tlast and the marks, so that no control output is unknown
            // after reset. They go with the last group.
            if (g == GATES - 1) begin : g_control
                always @(posedge output_clk) begin
                    if (!rst_n) begin
                        output_control <= 3'd0;
                    end else if (skid_valid) begin
                        output_control <= skid_beat[66:64];
                    end else begin
                        output_control <= beat[66:64];
                    end
                end
            end
        end
    endgenerate

    assign channel_tready = ready;
    assign cube_tvalid    = output_valid;
    assign cube_tlast     = output_control[2];
    assign cube_tuser     = output_control[1:0];
    assign cube_tdata     = output_data;

endmodule
