// Four-state check of the partition's control outputs after reset
`timescale 1ns/1ps

module four_state_channel_tb;

    parameter integer JUDGE_SCAN_OUT = 1;

    localparam integer RESET_CYCLES = 8;
    localparam integer CHIRP_BEATS = 32;
    localparam integer CHIRPS = 2;
    localparam integer IDLE_CYCLES = 80;
    localparam integer CONTROL_BITS = 28;

    // Clock
    reg clk;

    initial begin
        clk = 1'b0;
        forever #0.4445 clk = ~clk;
    end

    // Ports
    reg         rst_n;
    reg  [63:0] in_tdata;
    reg         in_tuser;
    reg         in_tlast;
    reg         in_tvalid;
    wire        in_tready;
    wire [63:0] out_tdata;
    wire [1:0]  out_tuser;
    wire        out_tlast;
    wire        out_tvalid;
    reg         out_tready;
    reg         test_mode;
    reg         scan_en;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;
    wire        mbist_ready;
    wire [12:0] mbist_fail;
    wire        status_error;

    rochelle_channel dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_tdata      (in_tdata),
        .in_tuser      (in_tuser),
        .in_tlast      (in_tlast),
        .in_tvalid     (in_tvalid),
        .in_tready     (in_tready),
        .out_tdata     (out_tdata),
        .out_tuser     (out_tuser),
        .out_tlast     (out_tlast),
        .out_tvalid    (out_tvalid),
        .out_tready    (out_tready),
        .mbist_req     (1'b0),
        .mbist_ready   (mbist_ready),
        .mbist_select  (3'd0),
        .mbist_write   (1'b0),
        .mbist_read    (1'b0),
        .mbist_addr    (7'd0),
        .mbist_checker (1'b0),
        .mbist_wcode   (2'd0),
        .mbist_mask    (2'd0),
        .mbist_ecode   (2'd0),
        .mbist_fail    (mbist_fail),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .status_error  (status_error)
    );

    // Judge out_tlast and out_tuser only with out_tvalid, because they come from an output FIFO entry, which
    // reset does not clear. The top's egress register clears them at the top's ports.
    wire [CONTROL_BITS-1:0] control;
    wire [CONTROL_BITS-1:0] judged;
    assign control = {in_tready, out_tvalid, out_tlast & out_tvalid, out_tuser & {2{out_tvalid}}, mbist_ready, mbist_fail,
                      status_error, scan_out};
    assign judged = JUDGE_SCAN_OUT ? control : {control[CONTROL_BITS-1:8], 8'd0};

    // Name the first unknown bit of the judged outputs
    task name_unknown;
        integer position;
        integer found;
        begin
            found = 0;
            for (position = 0; position < CONTROL_BITS; position = position + 1) begin
                if (found == 0 && judged[position] !== 1'b0 && judged[position] !== 1'b1) begin
                    found = 1;
                    if (position < 8)
                        $display("  scan_out[%0d] is %b", position, judged[position]);
                    else if (position == 8)
                        $display("  status_error is %b", judged[position]);
                    else if (position < 22)
                        $display("  mbist_fail[%0d] is %b", position - 9, judged[position]);
                    else if (position == 22)
                        $display("  mbist_ready is %b", judged[position]);
                    else if (position < 25)
                        $display("  out_tuser[%0d] is %b", position - 23, judged[position]);
                    else if (position == 25)
                        $display("  out_tlast is %b", judged[position]);
                    else if (position == 26)
                        $display("  out_tvalid is %b", judged[position]);
                    else
                        $display("  in_tready is %b", judged[position]);
                end
            end
        end
    endtask

    // Check every cycle once reset has been released
    reg     checking;
    integer cycle;
    integer checked;
    integer failures;
    integer output_beats;
    integer scan_out_unknown;

    always @(negedge clk) begin
        cycle = cycle + 1;
        if (out_tvalid === 1'b1)
            output_beats = output_beats + 1;
        if (checking) begin
            checked = checked + 1;
            if ((^scan_out) !== 1'b0 && (^scan_out) !== 1'b1)
                scan_out_unknown = scan_out_unknown + 1;
            if ((^judged) !== 1'b0 && (^judged) !== 1'b1) begin
                failures = failures + 1;
                if (failures <= 5) begin
                    $display("cycle %0d: control output unknown", cycle);
                    name_unknown;
                end
            end
        end
    end

    // Configuration packet, valid, so bit 63 is clear
    function [63:0] packet;
        input [4:0] order_index;
        input [7:0] threshold_offset;
        input [8:0] bins_per_chirp;
        begin
            packet = {31'd0, 1'b0, 7'd0, bins_per_chirp, threshold_offset, 3'd0, order_index};
        end
    endfunction

    // Present one beat and wait for its transfer
    task send;
        input [63:0] data;
        input        user;
        input        last;
        begin
            @(negedge clk);
            in_tdata = data;
            in_tuser = user;
            in_tlast = last;
            in_tvalid = 1'b1;
            while (in_tready !== 1'b1) begin
                @(negedge clk);
            end
            @(posedge clk);
        end
    endtask

    // Return the input to idle
    task stop;
        begin
            @(negedge clk);
            in_tvalid = 1'b0;
            in_tdata = {64{1'bx}};
            in_tuser = 1'bx;
            in_tlast = 1'bx;
        end
    endtask

    // Sequence
    integer chirp;
    integer beat;

    initial begin
        cycle = 0;
        output_beats = 0;
        checked = 0;
        failures = 0;
        scan_out_unknown = 0;
        checking = 1'b0;

        // Hold the input idle with unknown data and the MBIST command bus idle
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;
        in_tvalid = 1'b0;
        in_tdata = {64{1'bx}};
        in_tuser = 1'bx;
        in_tlast = 1'bx;
        out_tready = 1'b1;

        $display("four_state: partition reset for %0d cycles with the input and the MBIST command bus idle",
                 RESET_CYCLES);
        if (!JUDGE_SCAN_OUT)
            $display("four_state: scan_out is counted but not judged");
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        checking = 1'b1;
        $display("four_state: reset released at cycle %0d, checking every cycle from now", cycle);

        // Send a packet and two chirps, then a packet that flushes them
        repeat (4) @(posedge clk);
        send(packet(5'd3, 8'd4, 9'd64), 1'b1, 1'b0);
        for (chirp = 0; chirp < CHIRPS; chirp = chirp + 1) begin
            for (beat = 0; beat < CHIRP_BEATS; beat = beat + 1) begin
                send({$random, $random}, 1'b0, beat == CHIRP_BEATS - 1);
            end
        end
        send(packet(5'd3, 8'd4, 9'd64), 1'b1, 1'b0);
        stop;
        $display("four_state: traffic sent by cycle %0d", cycle);
        repeat (IDLE_CYCLES) @(posedge clk);

        $display("four_state: %0d output beats, %0d expected", output_beats, CHIRPS * CHIRP_BEATS);
        $display("four_state: %0d cycles checked, %0d with an unknown control output", checked, failures);
        $display("four_state: %0d cycles with an unknown scan_out bit", scan_out_unknown);
        if (failures == 0 && checked > 0 && output_beats == CHIRPS * CHIRP_BEATS)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL");
        $finish;
    end

endmodule
