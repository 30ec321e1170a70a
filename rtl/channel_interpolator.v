// Interpolator of one bin
module channel_interpolator #(
    parameter BIN = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         beat_emit,
    input  wire [3:0]   beat_chirp,
    input  wire         beat_odd,
    input  wire         beat_last,
    input  wire [2:0]   beat_prev_avail,
    input  wire [2:0]   beat_next_avail,
    input  wire         beat_bypass,
    input  wire         beat_zero_fill,
    input  wire [255:0] sample_halves,
    input  wire [63:0]  marks_word,
    output wire         sample_valid,
    output wire [31:0]  sample_data,
    output wire         sample_mark,
    output wire         sample_last
);

    // Valid bits of cycles 3 to 7
    reg valid_3;
    reg valid_4;
    reg valid_5;
    reg valid_6;
    reg valid_7;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
        end else begin
            valid_3 <= beat_emit;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
        end
    end

    // Stage clocks
    wire clk_3;
    wire clk_4;
    wire clk_5;
    wire clk_6;
    wire clk_7;

    clock_gate u_gate_3 (.clk(clk), .enable(beat_emit), .rst_n(rst_n), .scan_en(scan_en), .gated_clk(clk_3));
    clock_gate u_gate_4 (.clk(clk), .enable(valid_3),   .rst_n(rst_n), .scan_en(scan_en), .gated_clk(clk_4));
    clock_gate u_gate_5 (.clk(clk), .enable(valid_4),   .rst_n(rst_n), .scan_en(scan_en), .gated_clk(clk_5));
    clock_gate u_gate_6 (.clk(clk), .enable(valid_5),   .rst_n(rst_n), .scan_en(scan_en), .gated_clk(clk_6));
    clock_gate u_gate_7 (.clk(clk), .enable(valid_6),   .rst_n(rst_n), .scan_en(scan_en), .gated_clk(clk_7));

    // Carry the beat to cycle 3
    reg [3:0] chirp_3;
    reg       odd_3;
    reg       last_3;
    reg [2:0] prev_avail_3;
    reg [2:0] next_avail_3;
    reg       bypass_3;
    reg       zero_fill_3;

    always @(posedge clk_3) begin
        chirp_3      <= beat_chirp;
        odd_3        <= beat_odd;
        last_3       <= beat_last;
        prev_avail_3 <= beat_prev_avail;
        next_avail_3 <= beat_next_avail;
        bypass_3     <= beat_bypass;
        zero_fill_3  <= beat_zero_fill;
    end

    // Carry it to cycle 4 with the word rotation that puts chirp n - 7 in slot 0, and with
    // the marks position of that chirp as a one-hot over slot and pair parity
    wire [3:0]  rotation;
    wire [31:0] mark_select;

    assign rotation    = chirp_3 + 4'd9;
    assign mark_select = 32'd1 << {rotation, odd_3};

    reg [2:0]  rotation_4;
    reg [31:0] mark_select_4;
    reg        last_4;
    reg [2:0]  prev_avail_4;
    reg [2:0]  next_avail_4;
    reg        bypass_4;
    reg        zero_fill_4;

    always @(posedge clk_4) begin
        rotation_4    <= rotation[2:0];
        mark_select_4 <= mark_select;
        last_4        <= last_3;
        prev_avail_4  <= prev_avail_3;
        next_avail_4  <= next_avail_3;
        bypass_4      <= bypass_3;
        zero_fill_4   <= zero_fill_3;
    end

    // Rotate the sample words so that slot k holds chirp m - 3 + k
    wire [511:0] halves_twice;
    wire [511:0] halves_rotated;

    assign halves_twice   = {sample_halves, sample_halves};
    assign halves_rotated = halves_twice >> {rotation_4, 5'd0};

    // Pick the marks of chirps m - 3 to m + 3 of this bin
    wire [31:0] slot_marks;
    wire [63:0] slot_marks_twice;
    wire [6:0]  marks;

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            assign slot_marks[2 * slot]     = marks_word[4 * slot + BIN];
            assign slot_marks[2 * slot + 1] = marks_word[4 * slot + 2 + BIN];
        end
    endgenerate

    assign slot_marks_twice = {slot_marks, slot_marks};

    genvar offset;
    generate
        for (offset = 0; offset < 7; offset = offset + 1) begin : g_mark
            assign marks[offset] = |(mark_select_4 & slot_marks_twice[2 * offset +: 32]);
        end
    endgenerate

    // Find the nearest unmarked chirps on each side
    wire [2:0] prev_usable;
    wire [2:0] next_usable;

    assign prev_usable[0] = prev_avail_4[0] & ~marks[2];
    assign prev_usable[1] = prev_avail_4[1] & ~marks[1];
    assign prev_usable[2] = prev_avail_4[2] & ~marks[0];
    assign next_usable[0] = next_avail_4[0] & ~marks[4];
    assign next_usable[1] = next_avail_4[1] & ~marks[5];
    assign next_usable[2] = next_avail_4[2] & ~marks[6];

    wire [2:0] prev_pick;
    wire [2:0] next_pick;
    wire       prev_found;
    wire       next_found;

    assign prev_pick[0] = prev_usable[0];
    assign prev_pick[1] = ~prev_usable[0] & prev_usable[1];
    assign prev_pick[2] = ~prev_usable[0] & ~prev_usable[1] & prev_usable[2];
    assign next_pick[0] = next_usable[0];
    assign next_pick[1] = ~next_usable[0] & next_usable[1];
    assign next_pick[2] = ~next_usable[0] & ~next_usable[1] & next_usable[2];
    assign prev_found   = |prev_usable;
    assign next_found   = |next_usable;

    // Decode the case
    wire keep;
    wire replace;
    wire both;
    wire use_prev;
    wire use_next;

    assign keep     = ~zero_fill_4 & (bypass_4 | ~marks[3]);
    assign replace  = ~zero_fill_4 & ~bypass_4 & marks[3];
    assign both     = replace & prev_found & next_found;
    assign use_prev = replace & prev_found;
    assign use_next = replace & next_found;

    // Weight the earlier sample by j and the later one by i, copies by one
    wire [1:0] prev_distance;
    wire [1:0] next_distance;
    wire [1:0] weight_a;
    wire [1:0] weight_b;

    assign prev_distance = {prev_pick[1] | prev_pick[2], prev_pick[0] | prev_pick[2]};
    assign next_distance = {next_pick[1] | next_pick[2], next_pick[0] | next_pick[2]};
    assign weight_a      = both ? next_distance : {1'b0, keep | use_prev};
    assign weight_b      = both ? prev_distance : {1'b0, use_next & ~prev_found};

    // Select the samples: chirp m or m - i, and m + j
    wire [31:0] sample_a;
    wire [31:0] sample_b;

    assign sample_a = ({32{~use_prev}}               & halves_rotated[96 +: 32])
                    | ({32{use_prev & prev_pick[0]}} & halves_rotated[64 +: 32])
                    | ({32{use_prev & prev_pick[1]}} & halves_rotated[32 +: 32])
                    | ({32{use_prev & prev_pick[2]}} & halves_rotated[0 +: 32]);
    assign sample_b = ({32{next_pick[0]}} & halves_rotated[128 +: 32])
                    | ({32{next_pick[1]}} & halves_rotated[160 +: 32])
                    | ({32{next_pick[2]}} & halves_rotated[192 +: 32]);

    // Divisor i + j, one-hot
    wire [2:0] divisor_sum;
    wire [5:0] divisor;

    assign divisor_sum = {1'b0, prev_distance} + {1'b0, next_distance};
    assign divisor[0]  = ~both;
    assign divisor[1]  = both & (divisor_sum == 3'd2);
    assign divisor[2]  = both & (divisor_sum == 3'd3);
    assign divisor[3]  = both & (divisor_sum == 3'd4);
    assign divisor[4]  = both & (divisor_sum == 3'd5);
    assign divisor[5]  = both & (divisor_sum == 3'd6);

    // Register each sample once per weight bit, zero where the bit is clear
    reg [31:0] a_once_5;
    reg [31:0] a_twice_5;
    reg [31:0] b_once_5;
    reg [31:0] b_twice_5;
    reg [5:0]  divisor_5;
    reg        mark_5;
    reg        last_5;

    always @(posedge clk_5) begin
        a_once_5  <= sample_a & {32{weight_a[0]}};
        a_twice_5 <= sample_a & {32{weight_a[1]}};
        b_once_5  <= sample_b & {32{weight_b[0]}};
        b_twice_5 <= sample_b & {32{weight_b[1]}};
        divisor_5 <= divisor;
        mark_5    <= zero_fill_4 | marks[3];
        last_5    <= last_4;
    end

    // Form the weighted sums
    reg [18:0] sum_i_6;
    reg [18:0] sum_q_6;
    reg [5:0]  divisor_6;
    reg        mark_6;
    reg        last_6;

    always @(posedge clk_6) begin
        sum_i_6   <= weighted_sum(a_once_5[15:0], a_twice_5[15:0], b_once_5[15:0], b_twice_5[15:0]);
        sum_q_6   <= weighted_sum(a_once_5[31:16], a_twice_5[31:16], b_once_5[31:16], b_twice_5[31:16]);
        divisor_6 <= divisor_5;
        mark_6    <= mark_5;
        last_6    <= last_5;
    end

    // Multiply by the reciprocal of the divisor in carry-save form
    reg [47:0] product_i_7;
    reg [47:0] product_q_7;
    reg        mark_7;
    reg        last_7;

    always @(posedge clk_7) begin
        product_i_7 <= reciprocal_rows(sum_i_6, divisor_6);
        product_q_7 <= reciprocal_rows(sum_q_6, divisor_6);
        mark_7      <= mark_6;
        last_7      <= last_6;
    end

    // Add the product rows, whose bits 35 to 20 are the rounded quotient
    wire [23:0] total_i;
    wire [23:0] total_q;

    assign total_i = product_i_7[23:0] + product_i_7[47:24];
    assign total_q = product_q_7[23:0] + product_q_7[47:24];

    assign sample_valid = valid_7;
    assign sample_data  = {total_q[23:8], total_i[23:8]};
    assign sample_mark  = mark_7;
    assign sample_last  = last_7;

    // Add three rows with full adders, carries in the upper half
    function [47:0] compress;
        input [23:0] first;
        input [23:0] second;
        input [23:0] third;
        reg   [23:0] majority;
        begin
            majority = (first & second) | (first & third) | (second & third);
            compress = {majority[22:0], 1'b0, first ^ second ^ third};
        end
    endfunction

    // Add the four weighted terms in 19 bits
    function [18:0] weighted_sum;
        input [15:0] a_once;
        input [15:0] a_twice;
        input [15:0] b_once;
        input [15:0] b_twice;
        reg   [18:0] first;
        reg   [18:0] second;
        reg   [18:0] third;
        reg   [18:0] fourth;
        reg   [18:0] sum_first;
        reg   [18:0] majority_first;
        reg   [18:0] carry_first;
        reg   [18:0] sum_second;
        reg   [18:0] majority_second;
        reg   [18:0] carry_second;
        begin
            first  = {{3{a_once[15]}}, a_once};
            second = {{2{a_twice[15]}}, a_twice, 1'b0};
            third  = {{3{b_once[15]}}, b_once};
            fourth = {{2{b_twice[15]}}, b_twice, 1'b0};

            sum_first      = first ^ second ^ third;
            majority_first = (first & second) | (first & third) | (second & third);
            carry_first    = {majority_first[17:0], 1'b0};

            sum_second      = sum_first ^ carry_first ^ fourth;
            majority_second = (sum_first & carry_first) | (sum_first & fourth) | (carry_first & fourth);
            carry_second    = {majority_second[17:0], 1'b0};

            weighted_sum = sum_second + carry_second;
        end
    endfunction

    // Take bits 35 to 12 of the sum shifted left, sign extended
    function [23:0] scaled;
        input [18:0] sum;
        input integer shift;
        reg   [35:0] extended;
        begin
            extended = {{17{sum[18]}}, sum} << shift;
            scaled   = extended[35:12];
        end
    endfunction

    // Form sum x 2^20 / divisor plus a rounding offset as two rows of product bits 35 to 12.
    // Bits below 12 are dropped from every row. The offsets absorb that loss, so the quotient
    // is exact for every sum that two 16-bit samples can give.
    function [47:0] reciprocal_rows;
        input [18:0] sum;
        input [5:0]  select;
        reg          negative;
        reg   [23:0] row_0;
        reg   [23:0] row_1;
        reg   [23:0] row_2;
        reg   [23:0] row_3;
        reg   [23:0] row_4;
        reg   [23:0] row_5;
        reg   [23:0] row_6;
        reg   [23:0] row_7;
        reg   [23:0] row_8;
        reg   [23:0] row_9;
        reg   [23:0] row_offset;
        reg   [47:0] level_a;
        reg   [47:0] level_b;
        reg   [47:0] level_c;
        reg   [47:0] level_d;
        reg   [47:0] level_e;
        reg   [47:0] level_f;
        reg   [47:0] level_g;
        reg   [47:0] level_h;
        reg   [47:0] level_i;
        begin
            negative = sum[18];

            // Select the shifted sums of each reciprocal: 2^20, 2^19, 0x55556, 2^18, 0x33333, 0x2AAAB
            row_0 = ({24{select[0]}} & scaled(sum, 20))
                  | ({24{select[1]}} & scaled(sum, 19))
                  | ({24{select[2]}} & scaled(sum, 1))
                  | ({24{select[3]}} & scaled(sum, 18))
                  | ({24{select[4] | select[5]}} & scaled(sum, 0));
            row_1 = ({24{select[2]}} & scaled(sum, 2))  | ({24{select[4] | select[5]}} & scaled(sum, 1));
            row_2 = ({24{select[2] | select[4]}} & scaled(sum, 4))  | ({24{select[5]}} & scaled(sum, 3));
            row_3 = ({24{select[2]}} & scaled(sum, 6))  | ({24{select[4] | select[5]}} & scaled(sum, 5));
            row_4 = ({24{select[2] | select[4]}} & scaled(sum, 8))  | ({24{select[5]}} & scaled(sum, 7));
            row_5 = ({24{select[2]}} & scaled(sum, 10)) | ({24{select[4] | select[5]}} & scaled(sum, 9));
            row_6 = ({24{select[2] | select[4]}} & scaled(sum, 12)) | ({24{select[5]}} & scaled(sum, 11));
            row_7 = ({24{select[2]}} & scaled(sum, 14)) | ({24{select[4] | select[5]}} & scaled(sum, 13));
            row_8 = ({24{select[2] | select[4]}} & scaled(sum, 16)) | ({24{select[5]}} & scaled(sum, 15));
            row_9 = ({24{select[2]}} & scaled(sum, 18)) | ({24{select[4] | select[5]}} & scaled(sum, 17));

            // Add one half to round, moved up or down by the sign to break ties away from zero
            row_offset = {16'd0, ({8{select[0] | select[2] | select[4]}} & 8'h80)
                               | ({8{select[1] & ~negative}} & 8'hC0)
                               | ({8{select[1] & negative}}  & 8'h40)
                               | ({8{select[3] & ~negative}} & 8'hA0)
                               | ({8{select[3] & negative}}  & 8'h60)
                               | ({8{select[5] & ~negative}} & 8'h90)
                               | ({8{select[5] & negative}}  & 8'h78)};

            // Reduce eleven rows to two
            level_a = compress(row_0, row_1, row_2);
            level_b = compress(row_3, row_4, row_5);
            level_c = compress(row_6, row_7, row_8);
            level_d = compress(level_a[23:0], level_a[47:24], level_b[23:0]);
            level_e = compress(level_b[47:24], level_c[23:0], level_c[47:24]);
            level_f = compress(level_d[23:0], level_d[47:24], level_e[23:0]);
            level_g = compress(level_e[47:24], row_9, row_offset);
            level_h = compress(level_f[23:0], level_f[47:24], level_g[23:0]);
            level_i = compress(level_h[23:0], level_h[47:24], level_g[47:24]);

            reciprocal_rows = level_i;
        end
    endfunction

endmodule
