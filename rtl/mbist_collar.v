// MBIST collar of one macro
module mbist_collar #(
    parameter ADDR_BITS = 7
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        func_read,
    input  wire [6:0]  func_read_addr,
    input  wire        func_write,
    input  wire [6:0]  func_write_addr,
    input  wire [63:0] func_write_data,
    input  wire [63:0] func_write_mask,
    output wire [63:0] read_data,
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

    // Ignore test addresses beyond a 64-word macro
    wire test_in_range;
    generate
        if (ADDR_BITS == 6) begin : g_short
            assign test_in_range = ~test_addr[6];
        end else begin : g_full
            assign test_in_range = 1'b1;
        end
    endgenerate

    wire test_access;
    assign test_access = test_active & test_select & test_in_range;

    // Select macro inputs
    wire        macro_read;
    wire [6:0]  macro_read_addr;
    wire        macro_write;
    wire [6:0]  macro_write_addr;
    wire [63:0] macro_write_data;
    wire [63:0] macro_write_mask;
    wire [63:0] macro_read_data;

    assign macro_read       = test_active ? (test_access & test_read) : func_read;
    assign macro_read_addr  = test_active ? test_addr : func_read_addr;
    assign macro_write      = test_active ? (test_access & test_write) : func_write;
    assign macro_write_addr = test_active ? test_addr : func_write_addr;
    assign macro_write_data = test_active ? test_write_data : func_write_data;
    assign macro_write_mask = test_active ? test_write_mask : func_write_mask;

    generate
        if (ADDR_BITS == 6) begin : g_ram
            sram_2p_64x64 u_ram (
                .clk        (clk),
                .read       (macro_read),
                .read_addr  (macro_read_addr[5:0]),
                .read_data  (macro_read_data),
                .write      (macro_write),
                .write_addr (macro_write_addr[5:0]),
                .write_data (macro_write_data),
                .write_mask (macro_write_mask)
            );
        end else begin : g_ram
            sram_2p_128x64 u_ram (
                .clk        (clk),
                .read       (macro_read),
                .read_addr  (macro_read_addr),
                .read_data  (macro_read_data),
                .write      (macro_write),
                .write_addr (macro_write_addr),
                .write_data (macro_write_data),
                .write_mask (macro_write_mask)
            );
        end
    endgenerate

    // Track reads and test reads to compare
    reg read_pending;
    reg compare_issued;
    reg compare_pending;
    reg mismatch;
    reg fail_flag;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending    <= 1'b0;
            compare_issued  <= 1'b0;
            compare_pending <= 1'b0;
        end else begin
            read_pending    <= macro_read;
            compare_issued  <= test_access & test_read;
            compare_pending <= compare_issued;
        end
    end

    // Register the read word beside the macro
    wire read_clk;

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_pending),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    reg [63:0] read_word;

    always @(posedge read_clk) begin
        read_word <= macro_read_data;
    end

    assign read_data = read_word;

    // Compare, then keep a sticky fail bit
    wire word_differs;
    assign word_differs = |(read_word ^ test_expected);

    always @(posedge clk) begin
        if (!rst_n) begin
            mismatch  <= 1'b0;
            fail_flag <= 1'b0;
        end else begin
            mismatch  <= compare_pending & word_differs;
            fail_flag <= ~test_clear & (fail_flag | mismatch);
        end
    end

    assign fail = fail_flag;

endmodule
