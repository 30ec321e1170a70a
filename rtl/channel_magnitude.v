// Log magnitude of a bin pair
module channel_magnitude (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        beat_valid,
    input  wire        beat_store,
    input  wire        beat_pad,
    input  wire [63:0] beat_data,
    input  wire [6:0]  beat_pair,
    input  wire [3:0]  beat_chirp,
    input  wire [3:0]  beat_slot,
    input  wire        beat_last,
    output wire        log_valid,
    output wire        log_pad,
    output wire [15:0] log_value,
    output wire [6:0]  log_pair,
    output wire [3:0]  log_chirp,
    output wire [3:0]  log_slot,
    output wire        log_last
);

    // Carry-save adder of three rows
    function [63:0] compress;
        input [31:0] first;
        input [31:0] second;
        input [31:0] third;
        reg   [31:0] sum;
        reg   [31:0] carry;
        begin
            sum      = first ^ second ^ third;
            carry    = (first & second) | (first & third) | (second & third);
            compress = {carry[30:0], 1'b0, sum};
        end
    endfunction

    // Partial product rows of a 16-bit signed square
    // The square is taken of a = x xor sign, with the term sign * (2a + 1) as a ninth row, to avoid negating x.
    // Row r of the folded squarer spans weights 2r to r + 15, so rows r and r + 8 never overlap and share one row.
    function [9*32-1:0] square_rows;
        input [15:0] x;
        reg   [14:0] magnitude;
        reg   [15*32-1:0] row;
        integer r;
        integer k;
        begin
            magnitude = x[14:0] ^ {15{x[15]}};
            for (r = 0; r < 15; r = r + 1) begin
                row[32*r +: 32] = 32'd0;
                if (magnitude[r]) begin
                    row[32*r+2*r] = 1'b1;
                    for (k = r + 1; k < 15; k = k + 1) begin
                        row[32*r+r+k+1] = magnitude[k];
                    end
                end
            end
            for (r = 0; r < 7; r = r + 1) begin
                square_rows[32*r +: 32] = row[32*r +: 32] | row[32*(r+8) +: 32];
            end
            square_rows[32*7 +: 32] = row[32*7 +: 32];
            square_rows[32*8 +: 32] = x[15] ? {16'd0, magnitude, 1'b1} : 32'd0;
        end
    endfunction

    // Stage 3: partial products of both squares, reduced to three rows
    reg [95:0] reduced_low;
    reg [95:0] reduced_high;

    function [95:0] reduce_rows;
        input [31:0] in_phase;
        input [31:0] quadrature;
        reg [18*32-1:0] rows;
        reg [12*32-1:0] level1;
        reg [8*32-1:0]  level2;
        reg [6*32-1:0]  level3;
        reg [4*32-1:0]  level4;
        reg [3*32-1:0]  level5;
        integer g;
        begin
            rows = {square_rows(quadrature[15:0]), square_rows(in_phase[15:0])};
            for (g = 0; g < 6; g = g + 1) begin
                level1[64*g +: 64] = compress(rows[96*g +: 32], rows[96*g+32 +: 32], rows[96*g+64 +: 32]);
            end
            for (g = 0; g < 4; g = g + 1) begin
                level2[64*g +: 64] = compress(level1[96*g +: 32], level1[96*g+32 +: 32], level1[96*g+64 +: 32]);
            end
            level3[0 +: 64]   = compress(level2[0 +: 32], level2[32 +: 32], level2[64 +: 32]);
            level3[64 +: 64]  = compress(level2[96 +: 32], level2[128 +: 32], level2[160 +: 32]);
            level3[128 +: 64] = level2[192 +: 64];
            level4[0 +: 64]   = compress(level3[0 +: 32], level3[32 +: 32], level3[64 +: 32]);
            level4[64 +: 64]  = compress(level3[96 +: 32], level3[128 +: 32], level3[160 +: 32]);
            level5[0 +: 64]   = compress(level4[0 +: 32], level4[32 +: 32], level4[64 +: 32]);
            level5[64 +: 32]  = level4[96 +: 32];
            reduce_rows = level5;
        end
    endfunction

    wire stage3_clk;

    clock_gate u_stage3_gate (
        .clk       (clk),
        .enable    (beat_store),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (stage3_clk)
    );

    reg       stage3_pad;
    reg [6:0] stage3_pair;
    reg [3:0] stage3_chirp;
    reg [3:0] stage3_slot;
    reg       stage3_last;

    always @(posedge stage3_clk) begin
        reduced_low  <= reduce_rows({16'd0, beat_data[15:0]}, {16'd0, beat_data[31:16]});
        reduced_high <= reduce_rows({16'd0, beat_data[47:32]}, {16'd0, beat_data[63:48]});
        stage3_pad   <= beat_pad;
        stage3_pair  <= beat_pair;
        stage3_chirp <= beat_chirp;
        stage3_slot  <= beat_slot;
        stage3_last  <= beat_last;
    end

    // Stage 4: last compression and a prefix carry add
    function [31:0] add_rows;
        input [95:0] rows;
        reg   [63:0] level6;
        reg   [31:0] generate_bits;
        reg   [31:0] propagate_bits;
        reg   [31:0] carry_generate;
        reg   [31:0] carry_propagate;
        integer span;
        integer i;
        integer j;
        begin
            level6          = compress(rows[0 +: 32], rows[32 +: 32], rows[64 +: 32]);
            generate_bits   = level6[0 +: 32] & level6[32 +: 32];
            propagate_bits  = level6[0 +: 32] ^ level6[32 +: 32];
            carry_generate  = generate_bits;
            carry_propagate = propagate_bits;
            for (span = 1; span < 32; span = span * 2) begin
                for (i = 0; i < 32; i = i + 1) begin
                    if (((i / span) % 2) == 1) begin
                        j = (i / span) * span - 1;
                        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[j]);
                        carry_propagate[i] = carry_propagate[i] & carry_propagate[j];
                    end
                end
            end
            add_rows = propagate_bits ^ {carry_generate[30:0], 1'b0};
        end
    endfunction

    reg stage3_valid;
    reg stage4_valid;
    reg stage5_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
        end else begin
            stage3_valid <= beat_valid & beat_store;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
        end
    end

    wire stage4_clk;

    clock_gate u_stage4_gate (
        .clk       (clk),
        .enable    (stage3_valid),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (stage4_clk)
    );

    reg [31:0] power_low;
    reg [31:0] power_high;
    reg        stage4_pad;
    reg [6:0]  stage4_pair;
    reg [3:0]  stage4_chirp;
    reg [3:0]  stage4_slot;
    reg        stage4_last;

    always @(posedge stage4_clk) begin
        power_low    <= add_rows(reduced_low);
        power_high   <= add_rows(reduced_high);
        stage4_pad   <= stage3_pad;
        stage4_pair  <= stage3_pair;
        stage4_chirp <= stage3_chirp;
        stage4_slot  <= stage3_slot;
        stage4_last  <= stage3_last;
    end

    // Stage 5: leading one and the three bits below it
    function [7:0] logarithm;
        input [31:0] power;
        reg   [31:0] leading;
        reg   [4:0]  exponent;
        reg   [2:0]  fraction;
        integer i;
        integer b;
        begin
            for (i = 0; i < 32; i = i + 1) begin
                if (i == 31) begin
                    leading[i] = power[i];
                end else begin
                    leading[i] = power[i] & ~(|(power >> (i + 1)));
                end
            end
            for (b = 0; b < 5; b = b + 1) begin
                exponent[b] = 1'b0;
                for (i = 0; i < 32; i = i + 1) begin
                    if (((i >> b) & 1) == 1) begin
                        exponent[b] = exponent[b] | leading[i];
                    end
                end
            end
            fraction[2] = |(leading[31:1] & power[30:0]);
            fraction[1] = |(leading[31:2] & power[29:0]);
            fraction[0] = |(leading[31:3] & power[28:0]);
            logarithm = {exponent, fraction};
        end
    endfunction

    wire stage5_clk;

    clock_gate u_stage5_gate (
        .clk       (clk),
        .enable    (stage4_valid),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (stage5_clk)
    );

    reg [15:0] value_register;
    reg        stage5_pad;
    reg [6:0]  stage5_pair;
    reg [3:0]  stage5_chirp;
    reg [3:0]  stage5_slot;
    reg        stage5_last;

    // Store padded bins at the top of the scale
    always @(posedge stage5_clk) begin
        value_register[7:0]  <= stage4_pad ? 8'hff : logarithm(power_low);
        value_register[15:8] <= stage4_pad ? 8'hff : logarithm(power_high);
        stage5_pad           <= stage4_pad;
        stage5_pair          <= stage4_pair;
        stage5_chirp         <= stage4_chirp;
        stage5_slot          <= stage4_slot;
        stage5_last          <= stage4_last;
    end

    assign log_valid = stage5_valid;
    assign log_pad   = stage5_pad;
    assign log_value = value_register;
    assign log_pair  = stage5_pair;
    assign log_chirp = stage5_chirp;
    assign log_slot  = stage5_slot;
    assign log_last  = stage5_last;

endmodule
