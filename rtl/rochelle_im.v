// Rochelle-IM top level
module rochelle_im (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [63:0]  range0_tdata,
    input  wire         range0_tuser,
    input  wire         range0_tlast,
    input  wire         range0_tvalid,
    output wire         range0_tready,
    input  wire [63:0]  range1_tdata,
    input  wire         range1_tuser,
    input  wire         range1_tlast,
    input  wire         range1_tvalid,
    output wire         range1_tready,
    input  wire [63:0]  range2_tdata,
    input  wire         range2_tuser,
    input  wire         range2_tlast,
    input  wire         range2_tvalid,
    output wire         range2_tready,
    input  wire [63:0]  range3_tdata,
    input  wire         range3_tuser,
    input  wire         range3_tlast,
    input  wire         range3_tvalid,
    output wire         range3_tready,
    output wire [63:0]  cube0_tdata,
    output wire [1:0]   cube0_tuser,
    output wire         cube0_tlast,
    output wire         cube0_tvalid,
    input  wire         cube0_tready,
    output wire [63:0]  cube1_tdata,
    output wire [1:0]   cube1_tuser,
    output wire         cube1_tlast,
    output wire         cube1_tvalid,
    input  wire         cube1_tready,
    output wire [63:0]  cube2_tdata,
    output wire [1:0]   cube2_tuser,
    output wire         cube2_tlast,
    output wire         cube2_tvalid,
    input  wire         cube2_tready,
    output wire [63:0]  cube3_tdata,
    output wire [1:0]   cube3_tuser,
    output wire         cube3_tlast,
    output wire         cube3_tvalid,
    input  wire         cube3_tready,
    input  wire [255:0] doppler_in_data,
    input  wire         doppler_in_valid,
    output wire [255:0] doppler_out_data,
    output wire         doppler_out_valid,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out,
    input  wire         mbist_en,
    output wire         mbist_done,
    output wire [51:0]  mbist_fail,
    output wire [3:0]   status_error
);

    // Synchronize the reset
    wire sync_rst_n;

    reset_synchronizer u_reset_synchronizer (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (sync_rst_n)
    );

    // Register the reset once per partition. The keep attribute stops synthesis from merging the four
    // registers, so that each can be placed beside its own partition.
    reg channel0_rst_n;
    reg channel1_rst_n;
    reg channel2_rst_n;
    reg channel3_rst_n;

    (* keep *)
    always @(posedge clk) begin
        channel0_rst_n <= sync_rst_n;
    end

    (* keep *)
    always @(posedge clk) begin
        channel1_rst_n <= sync_rst_n;
    end

    (* keep *)
    always @(posedge clk) begin
        channel2_rst_n <= sync_rst_n;
    end

    (* keep *)
    always @(posedge clk) begin
        channel3_rst_n <= sync_rst_n;
    end

    // Synchronize the MBIST enable
    wire mbist_enable;

    synchronizer u_mbist_enable_synchronizer (
        .clk      (clk),
        .rst_n    (sync_rst_n),
        .async_in (mbist_en),
        .sync_out (mbist_enable)
    );

    // Run MBIST
    wire        mbist_req;
    wire [11:0] mbist_select;
    wire        mbist_write;
    wire        mbist_read;
    wire [6:0]  mbist_addr;
    wire        mbist_checker;
    wire [1:0]  mbist_wcode;
    wire [1:0]  mbist_mask;
    wire [1:0]  mbist_ecode;
    wire [3:0]  mbist_ready;

    mbist_controller u_mbist_controller (
        .clk           (clk),
        .rst_n         (sync_rst_n),
        .scan_en       (scan_en),
        .mbist_enable  (mbist_enable),
        .mbist_ready   (mbist_ready),
        .mbist_req     (mbist_req),
        .mbist_select  (mbist_select),
        .mbist_write   (mbist_write),
        .mbist_read    (mbist_read),
        .mbist_addr    (mbist_addr),
        .mbist_checker (mbist_checker),
        .mbist_wcode   (mbist_wcode),
        .mbist_mask    (mbist_mask),
        .mbist_ecode   (mbist_ecode),
        .mbist_done    (mbist_done)
    );

    // Register the fail bits and error flags twice: beside each partition's
    // pins in the spine, and beside the top's pins at the east end of the
    // south edge. In one stage the wire from the north-west partition to
    // those pins, about 340 um, missed setup by 147 ps at SS after the top's
    // clock tree on the 50% outline (fail_register[38]). The second stage
    // delays a fail bit by one cycle: it reaches its pin seven cycles after
    // its command leaves the MBIST controller, within the eight cycles that
    // the controller waits before raising done.
    wire [51:0] channel_fail;
    wire [3:0]  channel_error;
    reg  [12:0] fail_near0;
    reg  [12:0] fail_near1;
    reg  [12:0] fail_near2;
    reg  [12:0] fail_near3;
    reg  [3:0]  error_near;
    reg  [51:0] fail_register;
    reg  [3:0]  error_register;

    always @(posedge clk) begin
        if (!sync_rst_n) begin
            fail_near0     <= 13'd0;
            fail_near1     <= 13'd0;
            fail_near2     <= 13'd0;
            fail_near3     <= 13'd0;
            error_near     <= 4'd0;
            fail_register  <= 52'd0;
            error_register <= 4'd0;
        end else begin
            fail_near0     <= channel_fail[12:0];
            fail_near1     <= channel_fail[25:13];
            fail_near2     <= channel_fail[38:26];
            fail_near3     <= channel_fail[51:39];
            error_near     <= channel_error;
            fail_register  <= {fail_near3, fail_near2, fail_near1, fail_near0};
            error_register <= error_near;
        end
    end

    assign mbist_fail   = fail_register;
    assign status_error = error_register;

    // Channel 0
    wire [63:0] channel0_in_tdata;
    wire        channel0_in_tuser;
    wire        channel0_in_tlast;
    wire        channel0_in_tvalid;
    wire        channel0_in_tready;
    wire [63:0] channel0_out_tdata;
    wire [1:0]  channel0_out_tuser;
    wire        channel0_out_tlast;
    wire        channel0_out_tvalid;
    wire        channel0_out_tready;
    wire        ingress0_tready;
    wire        egress0_tvalid;

    stream_ingress u_stream_ingress0 (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .range_tdata    (range0_tdata),
        .range_tuser    (range0_tuser),
        .range_tlast    (range0_tlast),
        .range_tvalid   (range0_tvalid),
        .range_tready   (ingress0_tready),
        .channel_tdata  (channel0_in_tdata),
        .channel_tuser  (channel0_in_tuser),
        .channel_tlast  (channel0_in_tlast),
        .channel_tvalid (channel0_in_tvalid),
        .channel_tready (channel0_in_tready)
    );

    rochelle_channel u_channel0 (
        .clk           (clk),
        .rst_n         (channel0_rst_n),
        .in_tdata      (channel0_in_tdata),
        .in_tuser      (channel0_in_tuser),
        .in_tlast      (channel0_in_tlast),
        .in_tvalid     (channel0_in_tvalid),
        .in_tready     (channel0_in_tready),
        .out_tdata     (channel0_out_tdata),
        .out_tuser     (channel0_out_tuser),
        .out_tlast     (channel0_out_tlast),
        .out_tvalid    (channel0_out_tvalid),
        .out_tready    (channel0_out_tready),
        .mbist_req     (mbist_req),
        .mbist_ready   (mbist_ready[0]),
        .mbist_select  (mbist_select[2:0]),
        .mbist_write   (mbist_write),
        .mbist_read    (mbist_read),
        .mbist_addr    (mbist_addr),
        .mbist_checker (mbist_checker),
        .mbist_wcode   (mbist_wcode),
        .mbist_mask    (mbist_mask),
        .mbist_ecode   (mbist_ecode),
        .mbist_fail    (channel_fail[12:0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:4]),
        .scan_out      (scan_out[11:4]),
        .status_error  (channel_error[0])
    );

    stream_egress u_stream_egress0 (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .channel_tdata  (channel0_out_tdata),
        .channel_tuser  (channel0_out_tuser),
        .channel_tlast  (channel0_out_tlast),
        .channel_tvalid (channel0_out_tvalid),
        .channel_tready (channel0_out_tready),
        .cube_tdata     (cube0_tdata),
        .cube_tuser     (cube0_tuser),
        .cube_tlast     (cube0_tlast),
        .cube_tvalid    (egress0_tvalid),
        .cube_tready    (cube0_tready)
    );

    // Channel 1
    wire [63:0] channel1_in_tdata;
    wire        channel1_in_tuser;
    wire        channel1_in_tlast;
    wire        channel1_in_tvalid;
    wire        channel1_in_tready;
    wire [63:0] channel1_out_tdata;
    wire [1:0]  channel1_out_tuser;
    wire        channel1_out_tlast;
    wire        channel1_out_tvalid;
    wire        channel1_out_tready;
    wire        ingress1_tready;
    wire        egress1_tvalid;

    stream_ingress u_stream_ingress1 (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .range_tdata    (range1_tdata),
        .range_tuser    (range1_tuser),
        .range_tlast    (range1_tlast),
        .range_tvalid   (range1_tvalid),
        .range_tready   (ingress1_tready),
        .channel_tdata  (channel1_in_tdata),
        .channel_tuser  (channel1_in_tuser),
        .channel_tlast  (channel1_in_tlast),
        .channel_tvalid (channel1_in_tvalid),
        .channel_tready (channel1_in_tready)
    );

    rochelle_channel u_channel1 (
        .clk           (clk),
        .rst_n         (channel1_rst_n),
        .in_tdata      (channel1_in_tdata),
        .in_tuser      (channel1_in_tuser),
        .in_tlast      (channel1_in_tlast),
        .in_tvalid     (channel1_in_tvalid),
        .in_tready     (channel1_in_tready),
        .out_tdata     (channel1_out_tdata),
        .out_tuser     (channel1_out_tuser),
        .out_tlast     (channel1_out_tlast),
        .out_tvalid    (channel1_out_tvalid),
        .out_tready    (channel1_out_tready),
        .mbist_req     (mbist_req),
        .mbist_ready   (mbist_ready[1]),
        .mbist_select  (mbist_select[5:3]),
        .mbist_write   (mbist_write),
        .mbist_read    (mbist_read),
        .mbist_addr    (mbist_addr),
        .mbist_checker (mbist_checker),
        .mbist_wcode   (mbist_wcode),
        .mbist_mask    (mbist_mask),
        .mbist_ecode   (mbist_ecode),
        .mbist_fail    (channel_fail[25:13]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[19:12]),
        .scan_out      (scan_out[19:12]),
        .status_error  (channel_error[1])
    );

    stream_egress u_stream_egress1 (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .channel_tdata  (channel1_out_tdata),
        .channel_tuser  (channel1_out_tuser),
        .channel_tlast  (channel1_out_tlast),
        .channel_tvalid (channel1_out_tvalid),
        .channel_tready (channel1_out_tready),
        .cube_tdata     (cube1_tdata),
        .cube_tuser     (cube1_tuser),
        .cube_tlast     (cube1_tlast),
        .cube_tvalid    (egress1_tvalid),
        .cube_tready    (cube1_tready)
    );

    // Channel 2
    wire [63:0] channel2_in_tdata;
    wire        channel2_in_tuser;
    wire        channel2_in_tlast;
    wire        channel2_in_tvalid;
    wire        channel2_in_tready;
    wire [63:0] channel2_out_tdata;
    wire [1:0]  channel2_out_tuser;
    wire        channel2_out_tlast;
    wire        channel2_out_tvalid;
    wire        channel2_out_tready;
    wire        ingress2_tready;
    wire        egress2_tvalid;

    stream_ingress u_stream_ingress2 (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .range_tdata    (range2_tdata),
        .range_tuser    (range2_tuser),
        .range_tlast    (range2_tlast),
        .range_tvalid   (range2_tvalid),
        .range_tready   (ingress2_tready),
        .channel_tdata  (channel2_in_tdata),
        .channel_tuser  (channel2_in_tuser),
        .channel_tlast  (channel2_in_tlast),
        .channel_tvalid (channel2_in_tvalid),
        .channel_tready (channel2_in_tready)
    );

    rochelle_channel u_channel2 (
        .clk           (clk),
        .rst_n         (channel2_rst_n),
        .in_tdata      (channel2_in_tdata),
        .in_tuser      (channel2_in_tuser),
        .in_tlast      (channel2_in_tlast),
        .in_tvalid     (channel2_in_tvalid),
        .in_tready     (channel2_in_tready),
        .out_tdata     (channel2_out_tdata),
        .out_tuser     (channel2_out_tuser),
        .out_tlast     (channel2_out_tlast),
        .out_tvalid    (channel2_out_tvalid),
        .out_tready    (channel2_out_tready),
        .mbist_req     (mbist_req),
        .mbist_ready   (mbist_ready[2]),
        .mbist_select  (mbist_select[8:6]),
        .mbist_write   (mbist_write),
        .mbist_read    (mbist_read),
        .mbist_addr    (mbist_addr),
        .mbist_checker (mbist_checker),
        .mbist_wcode   (mbist_wcode),
        .mbist_mask    (mbist_mask),
        .mbist_ecode   (mbist_ecode),
        .mbist_fail    (channel_fail[38:26]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[27:20]),
        .scan_out      (scan_out[27:20]),
        .status_error  (channel_error[2])
    );

    stream_egress u_stream_egress2 (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .channel_tdata  (channel2_out_tdata),
        .channel_tuser  (channel2_out_tuser),
        .channel_tlast  (channel2_out_tlast),
        .channel_tvalid (channel2_out_tvalid),
        .channel_tready (channel2_out_tready),
        .cube_tdata     (cube2_tdata),
        .cube_tuser     (cube2_tuser),
        .cube_tlast     (cube2_tlast),
        .cube_tvalid    (egress2_tvalid),
        .cube_tready    (cube2_tready)
    );

    // Channel 3
    wire [63:0] channel3_in_tdata;
    wire        channel3_in_tuser;
    wire        channel3_in_tlast;
    wire        channel3_in_tvalid;
    wire        channel3_in_tready;
    wire [63:0] channel3_out_tdata;
    wire [1:0]  channel3_out_tuser;
    wire        channel3_out_tlast;
    wire        channel3_out_tvalid;
    wire        channel3_out_tready;
    wire        ingress3_tready;
    wire        egress3_tvalid;

    stream_ingress u_stream_ingress3 (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .range_tdata    (range3_tdata),
        .range_tuser    (range3_tuser),
        .range_tlast    (range3_tlast),
        .range_tvalid   (range3_tvalid),
        .range_tready   (ingress3_tready),
        .channel_tdata  (channel3_in_tdata),
        .channel_tuser  (channel3_in_tuser),
        .channel_tlast  (channel3_in_tlast),
        .channel_tvalid (channel3_in_tvalid),
        .channel_tready (channel3_in_tready)
    );

    rochelle_channel u_channel3 (
        .clk           (clk),
        .rst_n         (channel3_rst_n),
        .in_tdata      (channel3_in_tdata),
        .in_tuser      (channel3_in_tuser),
        .in_tlast      (channel3_in_tlast),
        .in_tvalid     (channel3_in_tvalid),
        .in_tready     (channel3_in_tready),
        .out_tdata     (channel3_out_tdata),
        .out_tuser     (channel3_out_tuser),
        .out_tlast     (channel3_out_tlast),
        .out_tvalid    (channel3_out_tvalid),
        .out_tready    (channel3_out_tready),
        .mbist_req     (mbist_req),
        .mbist_ready   (mbist_ready[3]),
        .mbist_select  (mbist_select[11:9]),
        .mbist_write   (mbist_write),
        .mbist_read    (mbist_read),
        .mbist_addr    (mbist_addr),
        .mbist_checker (mbist_checker),
        .mbist_wcode   (mbist_wcode),
        .mbist_mask    (mbist_mask),
        .mbist_ecode   (mbist_ecode),
        .mbist_fail    (channel_fail[51:39]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[35:28]),
        .scan_out      (scan_out[35:28]),
        .status_error  (channel_error[3])
    );

    stream_egress u_stream_egress3 (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .channel_tdata  (channel3_out_tdata),
        .channel_tuser  (channel3_out_tuser),
        .channel_tlast  (channel3_out_tlast),
        .channel_tvalid (channel3_out_tvalid),
        .channel_tready (channel3_out_tready),
        .cube_tdata     (cube3_tdata),
        .cube_tuser     (cube3_tuser),
        .cube_tlast     (cube3_tlast),
        .cube_tvalid    (egress3_tvalid),
        .cube_tready    (cube3_tready)
    );

    // Hold the handshakes low while the logic behind the ports is in reset
    assign range0_tready = ingress0_tready & sync_rst_n;
    assign range1_tready = ingress1_tready & sync_rst_n;
    assign range2_tready = ingress2_tready & sync_rst_n;
    assign range3_tready = ingress3_tready & sync_rst_n;
    assign cube0_tvalid  = egress0_tvalid & sync_rst_n;
    assign cube1_tvalid  = egress1_tvalid & sync_rst_n;
    assign cube2_tvalid  = egress2_tvalid & sync_rst_n;
    assign cube3_tvalid  = egress3_tvalid & sync_rst_n;

    // Pass the Doppler bus through two stages
    wire [255:0] doppler_stage1_data;
    wire         doppler_stage1_valid;
    wire         doppler_stage2_valid;

    doppler_stage u_doppler_stage1 (
        .clk       (clk),
        .rst_n     (sync_rst_n),
        .scan_en   (scan_en),
        .in_data   (doppler_in_data),
        .in_valid  (doppler_in_valid),
        .out_data  (doppler_stage1_data),
        .out_valid (doppler_stage1_valid)
    );

    doppler_stage u_doppler_stage2 (
        .clk       (clk),
        .rst_n     (sync_rst_n),
        .scan_en   (scan_en),
        .in_data   (doppler_stage1_data),
        .in_valid  (doppler_stage1_valid),
        .out_data  (doppler_out_data),
        .out_valid (doppler_stage2_valid)
    );

    assign doppler_out_valid = doppler_stage2_valid & sync_rst_n;

    // Tie the top chains until scan insertion
    assign scan_out[3:0] = 4'b0000;

endmodule
