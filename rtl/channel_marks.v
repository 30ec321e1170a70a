// Marks memory of the last 16 chirps
module channel_marks (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        issue_valid,
    input  wire [6:0]  issue_pair,
    input  wire        issue_last,
    input  wire        mark_valid,
    input  wire [1:0]  mark_bits,
    input  wire [6:0]  mark_pair,
    input  wire [3:0]  mark_chirp,
    input  wire        mark_last,
    output wire [63:0] marks_word,
    input  wire        test_active,
    input  wire        test_select,
    input  wire        test_read,
    input  wire        test_write,
    input  wire [6:0]  test_addr,
    input  wire [63:0] test_write_data,
    input  wire [63:0] test_write_mask,
    input  wire [63:0] test_expected,
    input  wire        test_clear,
    output wire        fail
);

    // Read a word on each even pair and on the last beat
    reg read_register;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_register <= 1'b0;
        end else begin
            read_register <= issue_valid & (~issue_pair[0] | issue_last);
        end
    end

    wire read_clk;

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (issue_valid),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    reg [5:0] read_address;

    always @(posedge read_clk) begin
        read_address <= issue_pair[6:1];
    end

    // Write both beats of a word together, or the last beat of an odd chirp alone
    reg write_register;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_register <= 1'b0;
        end else begin
            write_register <= mark_valid & (mark_pair[0] | mark_last);
        end
    end

    wire write_clk;

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (mark_valid),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    reg [1:0]  even_bits;
    reg [5:0]  write_address;
    reg [63:0] write_data;
    reg [63:0] write_mask;

    wire [3:0]  nibble;
    wire [63:0] nibble_mask;

    assign nibble      = mark_pair[0] ? {mark_bits, even_bits} : {2'b00, mark_bits};
    assign nibble_mask = {60'd0, mark_pair[0], mark_pair[0], 2'b11} << {mark_chirp, 2'b00};

    always @(posedge write_clk) begin
        even_bits     <= mark_pair[0] ? even_bits : mark_bits;
        write_address <= mark_pair[6:1];
        write_data    <= {16{nibble}};
        write_mask    <= nibble_mask;
    end

    mbist_collar #(
        .ADDR_BITS (6)
    ) u_collar (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_register),
        .func_read_addr  ({1'b0, read_address}),
        .func_write      (write_register),
        .func_write_addr ({1'b0, write_address}),
        .func_write_data (write_data),
        .func_write_mask (write_mask),
        .read_data       (marks_word),
        .test_active     (test_active),
        .test_select     (test_select),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail)
    );

endmodule
