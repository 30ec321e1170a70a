// Magnitude history of the last W chirps
module channel_history #(
    parameter W = 16
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           history_clear,
    input  wire           issue_store,
    input  wire [6:0]     issue_pair,
    input  wire           beat_store,
    input  wire [3:0]     beat_slot,
    input  wire           beat_last,
    input  wire           log_valid,
    input  wire [15:0]    log_value,
    input  wire [6:0]     log_pair,
    input  wire [3:0]     log_slot,
    output wire           history_valid,
    output wire [8*W-1:0] history_low,
    output wire [8*W-1:0] history_high,
    input  wire           test_active,
    input  wire           test_select_a,
    input  wire           test_select_b,
    input  wire           test_read,
    input  wire           test_write,
    input  wire [6:0]     test_addr,
    input  wire [63:0]    test_write_data,
    input  wire [63:0]    test_write_mask,
    input  wire [63:0]    test_expected,
    input  wire           test_clear,
    output wire [3:0]     fail
);

    // Read request beside the macros
    reg read_register;
    reg read_stage3;
    reg read_stage4;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_register <= 1'b0;
            read_stage3   <= 1'b0;
            read_stage4   <= 1'b0;
        end else begin
            read_register <= issue_store;
            read_stage3   <= read_register;
            read_stage4   <= read_stage3;
        end
    end

    wire read_clk;

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (issue_store),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    reg [6:0] read_address;

    always @(posedge read_clk) begin
        read_address <= issue_pair;
    end

    // Slot valid bits
    // A slot is marked written after the last beat of its chirp, so the chirp's own reads still see the old state.
    reg [W-1:0] slot_written;

    always @(posedge clk) begin
        if (!rst_n || history_clear) begin
            slot_written <= {W{1'b0}};
        end else if (beat_store && beat_last) begin
            slot_written[beat_slot] <= 1'b1;
        end
    end

    // Carry the slot valid bits with the read
    wire written_stage3_clk;
    wire written_stage4_clk;

    clock_gate u_written_stage3_gate (
        .clk       (clk),
        .enable    (read_register),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (written_stage3_clk)
    );

    clock_gate u_written_stage4_gate (
        .clk       (clk),
        .enable    (read_stage3),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (written_stage4_clk)
    );

    reg [W-1:0] written_stage3;
    reg [W-1:0] written_stage4;

    always @(posedge written_stage3_clk) begin
        written_stage3 <= slot_written;
    end

    always @(posedge written_stage4_clk) begin
        written_stage4 <= written_stage3;
    end

    // Write request of L beside the macros
    reg [3:0] write_register;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_register <= 4'd0;
        end else begin
            write_register[0] <= log_valid & (log_slot[3:2] == 2'd0);
            write_register[1] <= log_valid & (log_slot[3:2] == 2'd1);
            write_register[2] <= log_valid & (log_slot[3:2] == 2'd2);
            write_register[3] <= log_valid & (log_slot[3:2] == 2'd3);
        end
    end

    wire write_clk;

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (log_valid),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    reg [6:0]  write_address;
    reg [63:0] write_data;
    reg [63:0] write_mask;

    always @(posedge write_clk) begin
        write_address <= log_pair;
        write_data    <= {4{log_value}};
        write_mask    <= {48'd0, 16'hffff} << {log_slot[1:0], 4'd0};
    end

    // Macros 0 and 1 belong to MBIST group A, 2 and 3 to group B
    wire [3:0]   test_select;
    wire [255:0] read_words;

    assign test_select = {test_select_b, test_select_b, test_select_a, test_select_a};

    mbist_collar #(
        .ADDR_BITS (7)
    ) u_collar0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_register),
        .func_read_addr  (read_address),
        .func_write      (write_register[0]),
        .func_write_addr (write_address),
        .func_write_data (write_data),
        .func_write_mask (write_mask),
        .read_data       (read_words[63:0]),
        .test_active     (test_active),
        .test_select     (test_select[0]),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[0])
    );

    mbist_collar #(
        .ADDR_BITS (7)
    ) u_collar1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_register),
        .func_read_addr  (read_address),
        .func_write      (write_register[1]),
        .func_write_addr (write_address),
        .func_write_data (write_data),
        .func_write_mask (write_mask),
        .read_data       (read_words[127:64]),
        .test_active     (test_active),
        .test_select     (test_select[1]),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[1])
    );

    mbist_collar #(
        .ADDR_BITS (7)
    ) u_collar2 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_register),
        .func_read_addr  (read_address),
        .func_write      (write_register[2]),
        .func_write_addr (write_address),
        .func_write_data (write_data),
        .func_write_mask (write_mask),
        .read_data       (read_words[191:128]),
        .test_active     (test_active),
        .test_select     (test_select[2]),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[2])
    );

    mbist_collar #(
        .ADDR_BITS (7)
    ) u_collar3 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_register),
        .func_read_addr  (read_address),
        .func_write      (write_register[3]),
        .func_write_addr (write_address),
        .func_write_data (write_data),
        .func_write_mask (write_mask),
        .read_data       (read_words[255:192]),
        .test_active     (test_active),
        .test_select     (test_select[3]),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[3])
    );

    // Unwritten slots read as 255
    genvar slot;

    generate
        for (slot = 0; slot < W; slot = slot + 1) begin : g_slot
            assign history_low[8*slot +: 8]  = read_words[16*slot +: 8] | {8{~written_stage4[slot]}};
            assign history_high[8*slot +: 8] = read_words[16*slot+8 +: 8] | {8{~written_stage4[slot]}};
        end
    endgenerate

    assign history_valid = read_stage4;

endmodule
