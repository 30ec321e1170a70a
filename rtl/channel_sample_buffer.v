// Sample buffer
module channel_sample_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         issue_valid,
    input  wire         issue_store,
    input  wire         issue_emit,
    input  wire [3:0]   issue_chirp,
    input  wire [6:0]   beat_pair,
    input  wire [63:0]  beat_data,
    output wire [511:0] sample_words,
    input  wire         test_active,
    input  wire         test_select_a,
    input  wire         test_select_b,
    input  wire         test_read,
    input  wire         test_write,
    input  wire [6:0]   test_addr,
    input  wire [63:0]  test_write_data,
    input  wire [63:0]  test_write_mask,
    input  wire [63:0]  test_expected,
    input  wire         test_clear,
    output wire [7:0]   fail
);

    // Macro n mod 8 takes the beat, the other seven are read only when an output beat
    // needs them, which saves their read power in the first four chirps of a frame.
    wire [7:0] chirp_macro;

    assign chirp_macro = 8'd1 << issue_chirp[2:0];

    reg [7:0] read_enable;
    reg [7:0] write_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_enable  <= 8'd0;
            write_enable <= 8'd0;
        end else begin
            read_enable  <= {8{issue_valid & issue_emit}} & ~chirp_macro;
            write_enable <= {8{issue_valid & issue_store}} & chirp_macro;
        end
    end

    // Collars: macros 0 to 3 in group A, 4 to 7 in group B
    mbist_collar #(.ADDR_BITS(7)) u_collar0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_enable[0]),
        .func_read_addr  (beat_pair),
        .func_write      (write_enable[0]),
        .func_write_addr (beat_pair),
        .func_write_data (beat_data),
        .func_write_mask ({64{1'b1}}),
        .read_data       (sample_words[63:0]),
        .test_active     (test_active),
        .test_select     (test_select_a),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[0])
    );

    mbist_collar #(.ADDR_BITS(7)) u_collar1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_enable[1]),
        .func_read_addr  (beat_pair),
        .func_write      (write_enable[1]),
        .func_write_addr (beat_pair),
        .func_write_data (beat_data),
        .func_write_mask ({64{1'b1}}),
        .read_data       (sample_words[127:64]),
        .test_active     (test_active),
        .test_select     (test_select_a),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[1])
    );

    mbist_collar #(.ADDR_BITS(7)) u_collar2 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_enable[2]),
        .func_read_addr  (beat_pair),
        .func_write      (write_enable[2]),
        .func_write_addr (beat_pair),
        .func_write_data (beat_data),
        .func_write_mask ({64{1'b1}}),
        .read_data       (sample_words[191:128]),
        .test_active     (test_active),
        .test_select     (test_select_a),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[2])
    );

    mbist_collar #(.ADDR_BITS(7)) u_collar3 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_enable[3]),
        .func_read_addr  (beat_pair),
        .func_write      (write_enable[3]),
        .func_write_addr (beat_pair),
        .func_write_data (beat_data),
        .func_write_mask ({64{1'b1}}),
        .read_data       (sample_words[255:192]),
        .test_active     (test_active),
        .test_select     (test_select_a),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[3])
    );

    mbist_collar #(.ADDR_BITS(7)) u_collar4 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_enable[4]),
        .func_read_addr  (beat_pair),
        .func_write      (write_enable[4]),
        .func_write_addr (beat_pair),
        .func_write_data (beat_data),
        .func_write_mask ({64{1'b1}}),
        .read_data       (sample_words[319:256]),
        .test_active     (test_active),
        .test_select     (test_select_b),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[4])
    );

    mbist_collar #(.ADDR_BITS(7)) u_collar5 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_enable[5]),
        .func_read_addr  (beat_pair),
        .func_write      (write_enable[5]),
        .func_write_addr (beat_pair),
        .func_write_data (beat_data),
        .func_write_mask ({64{1'b1}}),
        .read_data       (sample_words[383:320]),
        .test_active     (test_active),
        .test_select     (test_select_b),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[5])
    );

    mbist_collar #(.ADDR_BITS(7)) u_collar6 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_enable[6]),
        .func_read_addr  (beat_pair),
        .func_write      (write_enable[6]),
        .func_write_addr (beat_pair),
        .func_write_data (beat_data),
        .func_write_mask ({64{1'b1}}),
        .read_data       (sample_words[447:384]),
        .test_active     (test_active),
        .test_select     (test_select_b),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[6])
    );

    mbist_collar #(.ADDR_BITS(7)) u_collar7 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .func_read       (read_enable[7]),
        .func_read_addr  (beat_pair),
        .func_write      (write_enable[7]),
        .func_write_addr (beat_pair),
        .func_write_data (beat_data),
        .func_write_mask ({64{1'b1}}),
        .read_data       (sample_words[511:448]),
        .test_active     (test_active),
        .test_select     (test_select_b),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (fail[7])
    );

endmodule
