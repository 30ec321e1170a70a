// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module four_state_tb;

    parameter integer JUDGE_SCAN_OUT = 1;

    localparam integer RESET_CYCLES = 8;
    localparam integer CHIRP_BEATS = 32;
    localparam integer CHIRPS = 2;
    localparam integer IDLE_CYCLES = 80;
    localparam integer CONTROL_BITS = 114;

    // Clock
    reg clk;

    initial begin
        clk = 1'b0;
        forever #0.4445 clk = ~clk;
    end

    // Ports
    reg          rst_n;
    reg  [255:0] range_tdata;
    reg  [3:0]   range_tuser;
    reg  [3:0]   range_tlast;
    reg  [3:0]   range_tvalid;
    wire [3:0]   range_tready;
    wire [255:0] cube_tdata;
    wire [7:0]   cube_tuser;
    wire [3:0]   cube_tlast;
    wire [3:0]   cube_tvalid;
    reg  [3:0]   cube_tready;
    reg  [255:0] doppler_in_data;
    reg          doppler_in_valid;
    wire [255:0] doppler_out_data;
    wire         doppler_out_valid;
    reg          test_mode;
    reg          scan_en;
    reg  [35:0]  scan_in;
    wire [35:0]  scan_out;
    reg          mbist_en;
    wire         mbist_done;
    wire [51:0]  mbist_fail;
    wire [3:0]   status_error;

    rochelle_im dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .range0_tdata      (range_tdata[63:0]),
        .range0_tuser      (range_tuser[0]),
        .range0_tlast      (range_tlast[0]),
        .range0_tvalid     (range_tvalid[0]),
        .range0_tready     (range_tready[0]),
        .range1_tdata      (range_tdata[127:64]),
        .range1_tuser      (range_tuser[1]),
        .range1_tlast      (range_tlast[1]),
        .range1_tvalid     (range_tvalid[1]),
        .range1_tready     (range_tready[1]),
        .range2_tdata      (range_tdata[191:128]),
        .range2_tuser      (range_tuser[2]),
        .range2_tlast      (range_tlast[2]),
        .range2_tvalid     (range_tvalid[2]),
        .range2_tready     (range_tready[2]),
        .range3_tdata      (range_tdata[255:192]),
        .range3_tuser      (range_tuser[3]),
        .range3_tlast      (range_tlast[3]),
        .range3_tvalid     (range_tvalid[3]),
        .range3_tready     (range_tready[3]),
        .cube0_tdata       (cube_tdata[63:0]),
        .cube0_tuser       (cube_tuser[1:0]),
        .cube0_tlast       (cube_tlast[0]),
        .cube0_tvalid      (cube_tvalid[0]),
        .cube0_tready      (cube_tready[0]),
        .cube1_tdata       (cube_tdata[127:64]),
        .cube1_tuser       (cube_tuser[3:2]),
        .cube1_tlast       (cube_tlast[1]),
        .cube1_tvalid      (cube_tvalid[1]),
        .cube1_tready      (cube_tready[1]),
        .cube2_tdata       (cube_tdata[191:128]),
        .cube2_tuser       (cube_tuser[5:4]),
        .cube2_tlast       (cube_tlast[2]),
        .cube2_tvalid      (cube_tvalid[2]),
        .cube2_tready      (cube_tready[2]),
        .cube3_tdata       (cube_tdata[255:192]),
        .cube3_tuser       (cube_tuser[7:6]),
        .cube3_tlast       (cube_tlast[3]),
        .cube3_tvalid      (cube_tvalid[3]),
        .cube3_tready      (cube_tready[3]),
        .doppler_in_data   (doppler_in_data),
        .doppler_in_valid  (doppler_in_valid),
        .doppler_out_data  (doppler_out_data),
        .doppler_out_valid (doppler_out_valid),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .mbist_en          (mbist_en),
        .mbist_done        (mbist_done),
        .mbist_fail        (mbist_fail),
        .status_error      (status_error)
    );

    wire [CONTROL_BITS-1:0] control;
    wire [CONTROL_BITS-1:0] judged;
    assign control = {range_tready, cube_tvalid, cube_tlast, cube_tuser, doppler_out_valid, mbist_done, mbist_fail,
                      status_error, scan_out};
    assign judged = JUDGE_SCAN_OUT ? control : {control[CONTROL_BITS-1:36], 36'd0};

    // Name the first unknown bit of the judged outputs
    task name_unknown;
        integer position;
        integer found;
        begin
            found = 0;
            for (position = 0; position < CONTROL_BITS; position = position + 1) begin
                if (found == 0 && judged[position] !== 1'b0 && judged[position] !== 1'b1) begin
                    found = 1;
                    if (position < 36)
                        $display("  scan_out[%0d] is %b", position, judged[position]);
                    else if (position < 40)
                        $display("  status_error[%0d] is %b", position - 36, judged[position]);
                    else if (position < 92)
                        $display("  mbist_fail[%0d] is %b", position - 40, judged[position]);
                    else if (position == 92)
                        $display("  mbist_done is %b", judged[position]);
                    else if (position == 93)
                        $display("  doppler_out_valid is %b", judged[position]);
                    else if (position < 102)
                        $display("  cube%0d_tuser[%0d] is %b", (position - 94) / 2, (position - 94) % 2,
                                 judged[position]);
                    else if (position < 106)
                        $display("  cube%0d_tlast is %b", position - 102, judged[position]);
                    else if (position < 110)
                        $display("  cube%0d_tvalid is %b", position - 106, judged[position]);
                    else
                        $display("  range%0d_tready is %b", position - 110, judged[position]);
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
        if (cube_tvalid[0] === 1'b1)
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

    // Stream helpers
    function [63:0] packet;
        input [4:0] order_index;
        input [7:0] threshold_offset;
        input [8:0] bins_per_chirp;
        begin
            packet = {31'd0, 1'b0, 7'd0, bins_per_chirp, threshold_offset, 3'd0, order_index};
        end
    endfunction

    // Present one beat on every channel and wait for its transfer
    task send_all;
        input [63:0] data;
        input        user;
        input        last;
        begin
            @(negedge clk);
            range_tdata = {4{data}};
            range_tuser = {4{user}};
            range_tlast = {4{last}};
            range_tvalid = 4'b1111;
            while (range_tready !== 4'b1111) begin
                @(negedge clk);
            end
            @(posedge clk);
        end
    endtask

    // Return the range buses to idle
    task stop_all;
        begin
            @(negedge clk);
            range_tvalid = 4'b0000;
            range_tdata = {256{1'bx}};
            range_tuser = 4'bxxxx;
            range_tlast = 4'bxxxx;
        end
    endtask

    // Doppler bursts of one to three beats with gaps
    reg doppler_run;
    integer doppler_step;

    always @(negedge clk) begin
        if (doppler_run) begin
            doppler_step = doppler_step + 1;
            doppler_in_valid = (doppler_step % 5) < (1 + doppler_step % 3);
            doppler_in_data = doppler_in_valid ? {8{$random}} : {256{1'bx}};
        end else begin
            doppler_in_valid = 1'b0;
            doppler_in_data = {256{1'bx}};
        end
    end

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
        doppler_run = 1'b0;
        doppler_step = 0;

        // Hold the buses idle with unknown data and mbist_en low
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 36'd0;
        mbist_en = 1'b0;
        range_tvalid = 4'b0000;
        range_tdata = {256{1'bx}};
        range_tuser = 4'bxxxx;
        range_tlast = 4'bxxxx;
        cube_tready = 4'b1111;
        doppler_in_valid = 1'b0;
        doppler_in_data = {256{1'bx}};

        $display("four_state: reset for %0d cycles with the Doppler bus idle and mbist_en low", RESET_CYCLES);
        if (!JUDGE_SCAN_OUT)
            $display("four_state: scan_out is counted but not judged");
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        checking = 1'b1;
        $display("four_state: reset released at cycle %0d, checking every cycle from now", cycle);

        // Send a packet and two chirps on every channel, then a packet that flushes them
        repeat (4) @(posedge clk);
        doppler_run = 1'b1;
        send_all(packet(5'd3, 8'd4, 9'd64), 1'b1, 1'b0);
        for (chirp = 0; chirp < CHIRPS; chirp = chirp + 1) begin
            for (beat = 0; beat < CHIRP_BEATS; beat = beat + 1) begin
                send_all({$random, $random}, 1'b0, beat == CHIRP_BEATS - 1);
            end
        end
        send_all(packet(5'd3, 8'd4, 9'd64), 1'b1, 1'b0);
        stop_all;
        $display("four_state: traffic sent by cycle %0d", cycle);
        doppler_run = 1'b0;
        repeat (IDLE_CYCLES) @(posedge clk);

        $display("four_state: %0d output beats on channel 0, %0d expected", output_beats, CHIRPS * CHIRP_BEATS);
        $display("four_state: %0d cycles checked, %0d with an unknown control output", checked, failures);
        $display("four_state: %0d cycles with an unknown scan_out bit", scan_out_unknown);
        if (failures == 0 && checked > 0 && output_beats == CHIRPS * CHIRP_BEATS)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL");
        $finish;
    end

endmodule
