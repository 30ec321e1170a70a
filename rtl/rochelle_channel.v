// Rochelle-IM channel partition
module rochelle_channel #(
    parameter W = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] in_tdata,
    input  wire        in_tuser,
    input  wire        in_tlast,
    input  wire        in_tvalid,
    output wire        in_tready,
    output wire [63:0] out_tdata,
    output wire [1:0]  out_tuser,
    output wire        out_tlast,
    output wire        out_tvalid,
    input  wire        out_tready,
    input  wire        mbist_req,
    output wire        mbist_ready,
    input  wire [2:0]  mbist_select,
    input  wire        mbist_write,
    input  wire        mbist_read,
    input  wire [6:0]  mbist_addr,
    input  wire        mbist_checker,
    input  wire [1:0]  mbist_wcode,
    input  wire [1:0]  mbist_mask,
    input  wire [1:0]  mbist_ecode,
    output wire [12:0] mbist_fail,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    output wire        status_error
);

    // Scan chains are stitched by the flow after placement.
    assign scan_out = 8'd0;

    // MBIST command port
    wire        mbist_request;
    wire        macros_free;
    wire        test_active;
    wire        test_select_a;
    wire        test_select_b;
    wire        test_select_marks;
    wire        test_read;
    wire        test_write;
    wire [6:0]  test_addr;
    wire [63:0] test_write_data;
    wire [63:0] test_write_mask;
    wire [63:0] test_expected;
    wire        test_clear;

    channel_mbist_port u_mbist_port (
        .clk               (clk),
        .rst_n             (rst_n),
        .mbist_req         (mbist_req),
        .mbist_select      (mbist_select),
        .mbist_write       (mbist_write),
        .mbist_read        (mbist_read),
        .mbist_addr        (mbist_addr),
        .mbist_checker     (mbist_checker),
        .mbist_wcode       (mbist_wcode),
        .mbist_mask        (mbist_mask),
        .mbist_ecode       (mbist_ecode),
        .mbist_ready       (mbist_ready),
        .mbist_request     (mbist_request),
        .macros_free       (macros_free),
        .test_active       (test_active),
        .test_select_a     (test_select_a),
        .test_select_b     (test_select_b),
        .test_select_marks (test_select_marks),
        .test_read         (test_read),
        .test_write        (test_write),
        .test_addr         (test_addr),
        .test_write_data   (test_write_data),
        .test_write_mask   (test_write_mask),
        .test_expected     (test_expected),
        .test_clear        (test_clear)
    );

    // Ingest and framing
    wire        credit_ok;
    wire [4:0]  order_index;
    wire [7:0]  threshold_offset;
    wire        history_clear;
    wire        issue_valid;
    wire        issue_store;
    wire        issue_pad;
    wire [6:0]  issue_pair;
    wire [3:0]  issue_chirp;
    wire [3:0]  issue_slot;
    wire        issue_last;
    wire        issue_emit;
    wire        beat_valid;
    wire        beat_store;
    wire        beat_pad;
    wire [63:0] beat_data;
    wire [6:0]  beat_pair;
    wire [3:0]  beat_chirp;
    wire [3:0]  beat_slot;
    wire        beat_last;
    wire        beat_emit;
    wire [2:0]  beat_prev_avail;
    wire [2:0]  beat_next_avail;
    wire        beat_bypass;
    wire        beat_zero_fill;

    channel_ingest #(.W(W)) u_ingest (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .in_tdata         (in_tdata),
        .in_tuser         (in_tuser),
        .in_tlast         (in_tlast),
        .in_tvalid        (in_tvalid),
        .in_tready        (in_tready),
        .credit_ok        (credit_ok),
        .mbist_request    (mbist_request),
        .macros_free      (macros_free),
        .status_error     (status_error),
        .order_index      (order_index),
        .threshold_offset (threshold_offset),
        .history_clear    (history_clear),
        .issue_valid      (issue_valid),
        .issue_store      (issue_store),
        .issue_pad        (issue_pad),
        .issue_pair       (issue_pair),
        .issue_chirp      (issue_chirp),
        .issue_slot       (issue_slot),
        .issue_last       (issue_last),
        .issue_emit       (issue_emit),
        .beat_valid       (beat_valid),
        .beat_store       (beat_store),
        .beat_pad         (beat_pad),
        .beat_data        (beat_data),
        .beat_pair        (beat_pair),
        .beat_chirp       (beat_chirp),
        .beat_slot        (beat_slot),
        .beat_last        (beat_last),
        .beat_emit        (beat_emit),
        .beat_prev_avail  (beat_prev_avail),
        .beat_next_avail  (beat_next_avail),
        .beat_bypass      (beat_bypass),
        .beat_zero_fill   (beat_zero_fill)
    );

    // Detection path
    wire           log_valid;
    wire           log_pad;
    wire [15:0]    log_value;
    wire [6:0]     log_pair;
    wire [3:0]     log_chirp;
    wire [3:0]     log_slot;
    wire           log_last;
    wire           history_valid;
    wire [8*W-1:0] history_low;
    wire [8*W-1:0] history_high;
    wire           mark_valid;
    wire [1:0]     mark_bits;
    wire [6:0]     mark_pair;
    wire [3:0]     mark_chirp;
    wire           mark_last;

    channel_magnitude u_magnitude (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_store (beat_store),
        .beat_pad   (beat_pad),
        .beat_data  (beat_data),
        .beat_pair  (beat_pair),
        .beat_chirp (beat_chirp),
        .beat_slot  (beat_slot),
        .beat_last  (beat_last),
        .log_valid  (log_valid),
        .log_pad    (log_pad),
        .log_value  (log_value),
        .log_pair   (log_pair),
        .log_chirp  (log_chirp),
        .log_slot   (log_slot),
        .log_last   (log_last)
    );

    channel_history #(.W(W)) u_history (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .history_clear   (history_clear),
        .issue_store     (issue_store),
        .issue_pair      (issue_pair),
        .beat_store      (beat_store),
        .beat_slot       (beat_slot),
        .beat_last       (beat_last),
        .log_valid       (log_valid),
        .log_value       (log_value),
        .log_pair        (log_pair),
        .log_slot        (log_slot),
        .history_valid   (history_valid),
        .history_low     (history_low),
        .history_high    (history_high),
        .test_active     (test_active),
        .test_select_a   (test_select_a),
        .test_select_b   (test_select_b),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (mbist_fail[11:8])
    );

    channel_detector #(.W(W)) u_detector (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .order_index      (order_index),
        .threshold_offset (threshold_offset),
        .history_valid    (history_valid),
        .history_low      (history_low),
        .history_high     (history_high),
        .log_valid        (log_valid),
        .log_pad          (log_pad),
        .log_value        (log_value),
        .log_pair         (log_pair),
        .log_chirp        (log_chirp),
        .log_last         (log_last),
        .mark_valid       (mark_valid),
        .mark_bits        (mark_bits),
        .mark_pair        (mark_pair),
        .mark_chirp       (mark_chirp),
        .mark_last        (mark_last)
    );

    wire [63:0] marks_word;

    channel_marks u_marks (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .issue_valid     (issue_valid),
        .issue_pair      (issue_pair),
        .issue_last      (issue_last),
        .mark_valid      (mark_valid),
        .mark_bits       (mark_bits),
        .mark_pair       (mark_pair),
        .mark_chirp      (mark_chirp),
        .mark_last       (mark_last),
        .marks_word      (marks_word),
        .test_active     (test_active),
        .test_select     (test_select_marks),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (mbist_fail[12])
    );

    // Sample buffer
    wire [511:0] sample_words;

    channel_sample_buffer u_sample_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .issue_valid     (issue_valid),
        .issue_store     (issue_store),
        .issue_emit      (issue_emit),
        .issue_chirp     (issue_chirp),
        .beat_pair       (beat_pair),
        .beat_data       (beat_data),
        .sample_words    (sample_words),
        .test_active     (test_active),
        .test_select_a   (test_select_a),
        .test_select_b   (test_select_b),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_write_data (test_write_data),
        .test_write_mask (test_write_mask),
        .test_expected   (test_expected),
        .test_clear      (test_clear),
        .fail            (mbist_fail[7:0])
    );

    // Interpolators: bin 2p from the low half of every word, bin 2p+1 from the high half
    wire [255:0] halves_low;
    wire [255:0] halves_high;

    assign halves_low  = {sample_words[479:448], sample_words[415:384], sample_words[351:320], sample_words[287:256],
                          sample_words[223:192], sample_words[159:128], sample_words[95:64],   sample_words[31:0]};
    assign halves_high = {sample_words[511:480], sample_words[447:416], sample_words[383:352], sample_words[319:288],
                          sample_words[255:224], sample_words[191:160], sample_words[127:96],  sample_words[63:32]};

    wire        low_valid;
    wire [31:0] low_data;
    wire        low_mark;
    wire        low_last;
    wire        high_valid;
    wire [31:0] high_data;
    wire        high_mark;
    wire        high_last;

    channel_interpolator #(.BIN(0)) u_interpolator_low (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .beat_emit       (beat_emit),
        .beat_chirp      (beat_chirp),
        .beat_odd        (beat_pair[0]),
        .beat_last       (beat_last),
        .beat_prev_avail (beat_prev_avail),
        .beat_next_avail (beat_next_avail),
        .beat_bypass     (beat_bypass),
        .beat_zero_fill  (beat_zero_fill),
        .sample_halves   (halves_low),
        .marks_word      (marks_word),
        .sample_valid    (low_valid),
        .sample_data     (low_data),
        .sample_mark     (low_mark),
        .sample_last     (low_last)
    );

    channel_interpolator #(.BIN(1)) u_interpolator_high (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .beat_emit       (beat_emit),
        .beat_chirp      (beat_chirp),
        .beat_odd        (beat_pair[0]),
        .beat_last       (beat_last),
        .beat_prev_avail (beat_prev_avail),
        .beat_next_avail (beat_next_avail),
        .beat_bypass     (beat_bypass),
        .beat_zero_fill  (beat_zero_fill),
        .sample_halves   (halves_high),
        .marks_word      (marks_word),
        .sample_valid    (high_valid),
        .sample_data     (high_data),
        .sample_mark     (high_mark),
        .sample_last     (high_last)
    );

    // Output FIFO
    channel_output_fifo u_output_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .beat_emit   (beat_emit),
        .credit_ok   (credit_ok),
        .write_valid (low_valid),
        .write_data  ({high_data, low_data}),
        .write_user  ({high_mark, low_mark}),
        .write_last  (low_last),
        .out_tdata   (out_tdata),
        .out_tuser   (out_tuser),
        .out_tlast   (out_tlast),
        .out_tvalid  (out_tvalid),
        .out_tready  (out_tready)
    );

endmodule
