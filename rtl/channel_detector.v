// Ordered-statistic detector of a bin pair
module channel_detector #(
    parameter W = 16
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire [4:0]     order_index,
    input  wire [7:0]     threshold_offset,
    input  wire           history_valid,
    input  wire [8*W-1:0] history_low,
    input  wire [8*W-1:0] history_high,
    input  wire           log_valid,
    input  wire           log_pad,
    input  wire [15:0]    log_value,
    input  wire [6:0]     log_pair,
    input  wire [3:0]     log_chirp,
    input  wire           log_last,
    output wire           mark_valid,
    output wire [1:0]     mark_bits,
    output wire [6:0]     mark_pair,
    output wire [3:0]     mark_chirp,
    output wire           mark_last
);

    // Sort the history of both bins, cycles 5 to 9
    wire [8*W-1:0] sorted_low;
    wire [8*W-1:0] sorted_high;

    sorting_network #(
        .W (W)
    ) u_sort_low (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (history_valid),
        .in_values  (history_low),
        .out_valid  (),
        .out_values (sorted_low)
    );

    sorting_network #(
        .W (W)
    ) u_sort_high (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (history_valid),
        .in_values  (history_high),
        .out_valid  (),
        .out_values (sorted_high)
    );

    // Position of the k-th smallest value
    reg [3:0] select;

    always @(posedge clk) begin
        if (!rst_n) begin
            select <= 4'd0;
        end else begin
            select <= order_index[3:0] - 4'd1;
        end
    end

    // Subtract the offset from L while the history sorts
    // L > T + offset is tested as L - offset > T, which moves the add off the select path.
    reg [4:0] stage_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 5'd0;
        end else begin
            stage_valid <= {stage_valid[3:0], log_valid};
        end
    end

    wire [9:0] difference_low;
    wire [9:0] difference_high;

    assign difference_low  = {2'b00, log_value[7:0]} - {2'b00, threshold_offset};
    assign difference_high = {2'b00, log_value[15:8]} - {2'b00, threshold_offset};

    // Delay L and the beat to the sorted history
    wire [4*33-1:0] delay_chain;
    wire [32:0]     delay_in;
    wire [3:0]      delay_enable;

    assign delay_in     = {log_pad, log_pair, log_chirp, log_last, difference_high, difference_low};
    assign delay_enable = {stage_valid[2:0], log_valid};

    genvar stage;

    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : g_delay
            wire stage_clk;
            reg [32:0] stage_data;

            clock_gate u_delay_gate (
                .clk       (clk),
                .enable    (delay_enable[stage]),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (stage_clk)
            );

            if (stage == 0) begin : g_first
                always @(posedge stage_clk) begin
                    stage_data <= delay_in;
                end
            end else begin : g_next
                always @(posedge stage_clk) begin
                    stage_data <= delay_chain[33*(stage-1) +: 33];
                end
            end

            assign delay_chain[33*stage +: 33] = stage_data;
        end
    endgenerate

    wire [32:0] aligned;
    wire        aligned_pad;
    wire [6:0]  aligned_pair;
    wire [3:0]  aligned_chirp;
    wire        aligned_last;
    wire [9:0]  aligned_high;
    wire [9:0]  aligned_low;

    assign aligned       = delay_chain[33*3 +: 33];
    assign aligned_pad   = aligned[32];
    assign aligned_pair  = aligned[31:25];
    assign aligned_chirp = aligned[24:21];
    assign aligned_last  = aligned[20];
    assign aligned_high  = aligned[19:10];
    assign aligned_low   = aligned[9:0];

    // Less-than as a tree of bit pairs
    function less_than;
        input [15:0] left;
        input [15:0] right;
        reg   [15:0] below;
        reg   [15:0] equal;
        integer level;
        integer i;
        begin
            below = ~left & right;
            equal = ~(left ^ right);
            for (level = 1; level < 16; level = level * 2) begin
                for (i = 0; i < 16; i = i + 2 * level) begin
                    below[i] = below[i+level] | (equal[i+level] & below[i]);
                    equal[i] = equal[i+level] & equal[i];
                end
            end
            less_than = below[0];
        end
    endfunction

    // Pick the k-th smallest and compare, cycle 9
    wire [7:0] threshold_low;
    wire [7:0] threshold_high;
    wire       exceeds_low;
    wire       exceeds_high;

    assign threshold_low  = sorted_low[8*select +: 8];
    assign threshold_high = sorted_high[8*select +: 8];
    assign exceeds_low    = ~aligned_low[9] & less_than({8'd0, threshold_low}, {7'd0, aligned_low[8:0]});
    assign exceeds_high   = ~aligned_high[9] & less_than({8'd0, threshold_high}, {7'd0, aligned_high[8:0]});

    reg valid_register;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_register <= 1'b0;
        end else begin
            valid_register <= stage_valid[3];
        end
    end

    wire mark_clk;

    clock_gate u_mark_gate (
        .clk       (clk),
        .enable    (stage_valid[3]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (mark_clk)
    );

    reg [1:0] bits_register;
    reg [6:0] pair_register;
    reg [3:0] chirp_register;
    reg       last_register;

    always @(posedge mark_clk) begin
        bits_register[0] <= aligned_pad | exceeds_low;
        bits_register[1] <= aligned_pad | exceeds_high;
        pair_register    <= aligned_pair;
        chirp_register   <= aligned_chirp;
        last_register    <= aligned_last;
    end

    assign mark_valid = valid_register;
    assign mark_bits  = bits_register;
    assign mark_pair  = pair_register;
    assign mark_chirp = chirp_register;
    assign mark_last  = last_register;

endmodule
