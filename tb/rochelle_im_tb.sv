// Rochelle-IM top-level testbench
`timescale 1ns/1ps

module rochelle_im_tb;

  localparam integer CHANNELS = 4;
  localparam integer VECTOR_DEPTH = 65536;
  localparam integer SEGMENTS = 8;
  localparam integer CUTS = 32;
  localparam integer INPUT_DEPTH = 8192;
  localparam integer LATENCY = 9;
  localparam integer MBIST_LIMIT = 10000;
  localparam integer CYCLE_LIMIT = 40000;
  localparam integer QUIET_CYCLES = 64;
  localparam integer FAILURE_LIMIT = 12;

  // record kinds of the vector files
  localparam [3:0] KIND_SEGMENT = 4'h1;
  localparam [3:0] KIND_INPUT = 4'h2;
  localparam [3:0] KIND_OUTPUT = 4'h3;
  localparam [3:0] KIND_END = 4'h4;
  localparam [3:0] KIND_CUT = 4'h5;
  localparam [3:0] KIND_FLUSH = 4'h6;
  localparam [3:0] KIND_LAST = 4'hf;

  // segment actions
  localparam integer ACTION_PLAIN = 1;
  localparam integer ACTION_RESET = 2;
  localparam integer ACTION_MBIST = 3;
  localparam integer ACTION_MBIST_STALL = 4;
  localparam integer ACTION_MBIST_AGAIN = 5;

  // output checking modes
  localparam integer MONITOR_IDLE = 0;
  localparam integer MONITOR_EXACT = 1;
  localparam integer MONITOR_PREFIX = 2;
  localparam integer MONITOR_CUTS = 3;
  localparam integer MONITOR_LOST = 4;

  // cube_tready policies
  localparam integer READY_HIGH = 0;
  localparam integer READY_RANDOM = 1;
  localparam integer READY_LOW = 2;

  // Clock
  real period_ns;
  reg clk;

  initial begin
    period_ns = 0.889;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns, using %0.3f ns", period_ns);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  reg rst_n;
  reg test_mode;
  reg scan_en;
  reg [35:0] scan_in;
  reg mbist_en;
  reg [4*64-1:0] range_tdata;
  reg [3:0] range_tuser;
  reg [3:0] range_tlast;
  reg [3:0] range_tvalid;
  wire [3:0] range_tready;
  wire [4*64-1:0] cube_tdata;
  wire [7:0] cube_tuser;
  wire [3:0] cube_tlast;
  wire [3:0] cube_tvalid;
  reg [3:0] cube_tready;
  reg [255:0] doppler_in_data;
  reg doppler_in_valid;
  wire [255:0] doppler_out_data;
  wire doppler_out_valid;
  wire [35:0] scan_out;
  wire mbist_done;
  wire [51:0] mbist_fail;
  wire [3:0] status_error;

  rochelle_im dut (
    .clk(clk),
    .rst_n(rst_n),
    .range0_tdata(range_tdata[63:0]),
    .range0_tuser(range_tuser[0]),
    .range0_tlast(range_tlast[0]),
    .range0_tvalid(range_tvalid[0]),
    .range0_tready(range_tready[0]),
    .range1_tdata(range_tdata[127:64]),
    .range1_tuser(range_tuser[1]),
    .range1_tlast(range_tlast[1]),
    .range1_tvalid(range_tvalid[1]),
    .range1_tready(range_tready[1]),
    .range2_tdata(range_tdata[191:128]),
    .range2_tuser(range_tuser[2]),
    .range2_tlast(range_tlast[2]),
    .range2_tvalid(range_tvalid[2]),
    .range2_tready(range_tready[2]),
    .range3_tdata(range_tdata[255:192]),
    .range3_tuser(range_tuser[3]),
    .range3_tlast(range_tlast[3]),
    .range3_tvalid(range_tvalid[3]),
    .range3_tready(range_tready[3]),
    .cube0_tdata(cube_tdata[63:0]),
    .cube0_tuser(cube_tuser[1:0]),
    .cube0_tlast(cube_tlast[0]),
    .cube0_tvalid(cube_tvalid[0]),
    .cube0_tready(cube_tready[0]),
    .cube1_tdata(cube_tdata[127:64]),
    .cube1_tuser(cube_tuser[3:2]),
    .cube1_tlast(cube_tlast[1]),
    .cube1_tvalid(cube_tvalid[1]),
    .cube1_tready(cube_tready[1]),
    .cube2_tdata(cube_tdata[191:128]),
    .cube2_tuser(cube_tuser[5:4]),
    .cube2_tlast(cube_tlast[2]),
    .cube2_tvalid(cube_tvalid[2]),
    .cube2_tready(cube_tready[2]),
    .cube3_tdata(cube_tdata[255:192]),
    .cube3_tuser(cube_tuser[7:6]),
    .cube3_tlast(cube_tlast[3]),
    .cube3_tvalid(cube_tvalid[3]),
    .cube3_tready(cube_tready[3]),
    .doppler_in_data(doppler_in_data),
    .doppler_in_valid(doppler_in_valid),
    .doppler_out_data(doppler_out_data),
    .doppler_out_valid(doppler_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .status_error(status_error)
  );

  // Bench state
  reg [8*24-1:0] test_name;
  integer seed;
  integer failures;
  integer cycle;
  integer cycle_limit;
  reg latency_check;
  integer ready_mode;
  integer gap_percent;
  reg doppler_through_reset;
  reg [51:0] expected_fail;
  integer fail_rise [0:51];
  reg fail_check;
  integer mbist_idle;
  integer mbist_rise;
  integer mbist_discarding_cycles;
  integer done_segment [0:CHANNELS-1];
  integer done_index [0:CHANNELS-1];
  reg started;
  event tick;

  // Vectors and their index
  reg [95:0] vectors [0:VECTOR_DEPTH-1];
  integer segment_count;
  integer segment_action [0:SEGMENTS-1];
  integer segment_trigger_channel [0:SEGMENTS-1];
  integer segment_trigger_beat [0:SEGMENTS-1];
  integer segment_delay [0:SEGMENTS-1];
  integer segment_param [0:SEGMENTS-1];
  reg segment_reference [0:SEGMENTS-1];
  integer in_start [0:SEGMENTS*CHANNELS-1];
  integer in_count [0:SEGMENTS*CHANNELS-1];
  integer out_start [0:SEGMENTS*CHANNELS-1];
  integer out_count [0:SEGMENTS*CHANNELS-1];
  reg end_error [0:SEGMENTS*CHANNELS-1];
  reg end_check [0:SEGMENTS*CHANNELS-1];
  integer cut_count [0:SEGMENTS*CHANNELS-1];
  integer cut_index [0:SEGMENTS*CHANNELS*CUTS-1];

  // Stream state of each channel
  integer drive_segment [0:CHANNELS-1];
  integer drive_index [0:CHANNELS-1];
  integer drive_gap [0:CHANNELS-1];
  reg [CHANNELS-1:0] drive_enable;
  reg [CHANNELS-1:0] drive_presenting;
  reg [CHANNELS-1:0] drive_switch;
  integer in_edge [0:CHANNELS*INPUT_DEPTH-1];
  integer monitor_segment [0:CHANNELS-1];
  integer monitor_mode [0:CHANNELS-1];
  integer monitor_count [0:CHANNELS-1];
  integer last_output_cycle [0:CHANNELS-1];
  reg [CUTS-1:0] candidate_alive [0:CHANNELS-1];
  reg [CUTS-1:0] candidate_zero [0:CHANNELS-1];
  integer zero_start [0:CHANNELS*CUTS-1];
  reg zero_fill_allowed;
  integer active_segment;
  reg trigger_hit;

  // Figures
  integer latency_max;
  integer latency_checked;
  integer first_data_edge [0:CHANNELS-1];
  integer last_chirp_edge [0:CHANNELS-1];
  integer data_beats [0:CHANNELS-1];
  integer chirp_beats [0:CHANNELS-1];
  integer mbist_cycles_max;
  integer output_beats_total;
  integer input_beats_total;

  // Judge no output until the reset has reached the partitions, one register stage after the
  // synchronizer, because from a random start every output is meaningless before that edge.
  reg reset_partition;
  reg reset_acted;

  // Reset window as seen from the ports: the synchronizer takes two edges each way.
  reg reset_sync1;
  reg reset_sync2;
  reg reset_sync2_previous;
  reg window_previous;
  reg reset_seen;
  wire in_reset_window = !reset_sync2 || !reset_sync2_previous;
  wire first_after_reset = reset_acted && !in_reset_window && window_previous;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_sync1 <= rst_n;
    reset_sync2 <= reset_sync1;
    reset_sync2_previous <= reset_sync2;
    reset_partition <= reset_sync2;
    if (!reset_partition && !reset_acted) begin
      reset_acted <= 1'b1;
      $display("cycle %0d: reset has reached the partitions, output checks start", cycle + 1);
    end
    window_previous <= in_reset_window;
    if (reset_acted && !in_reset_window && window_previous)
      reset_seen <= 1'b1;
  end

  // Failure reporting
  task note_failure;
    begin
      failures = failures + 1;
      if (failures == FAILURE_LIMIT) begin
        $display("BENCH FAIL stopping after %0d failures", failures);
        $finish;
      end
    end
  endtask

  task finish_bench;
    begin
      $display("summary: %0d input beats, %0d output beats, %0d cycles", input_beats_total, output_beats_total, cycle);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d checks failed", failures);
      $finish;
    end
  endtask

  // Index the vector file
  task load_vectors;
    integer position;
    integer key;
    integer segment;
    integer channel;
    reg [95:0] word;
    reg done;
    begin
      for (key = 0; key < SEGMENTS * CHANNELS; key = key + 1) begin
        in_count[key] = 0;
        out_count[key] = 0;
        cut_count[key] = 0;
        end_check[key] = 1'b0;
        end_error[key] = 1'b0;
      end
      segment_count = 0;
      done = 1'b0;
      for (position = 0; position < VECTOR_DEPTH && !done; position = position + 1) begin
        word = vectors[position];
        segment = {28'd0, word[87:84]};
        channel = {30'd0, word[91:90]};
        key = segment * CHANNELS + channel;
        case (word[95:92])
          KIND_SEGMENT: begin
            segment_action[segment] = {16'd0, word[83:68]};
            segment_trigger_channel[segment] = channel;
            segment_trigger_beat[segment] = word[63:32];
            segment_delay[segment] = {16'd0, word[31:16]};
            segment_param[segment] = {16'd0, word[15:0]};
            segment_reference[segment] = word[67];
            if (segment + 1 > segment_count)
              segment_count = segment + 1;
          end
          KIND_INPUT: begin
            if (in_count[key] == 0)
              in_start[key] = position;
            in_count[key] = in_count[key] + 1;
          end
          KIND_OUTPUT: begin
            if (out_count[key] == 0)
              out_start[key] = position;
            out_count[key] = out_count[key] + 1;
          end
          KIND_END: begin
            end_error[key] = word[67];
            end_check[key] = word[65];
          end
          KIND_CUT: begin
            cut_index[key * CUTS + cut_count[key]] = position;
            cut_count[key] = cut_count[key] + 1;
          end
          KIND_FLUSH: ;
          KIND_LAST: done = 1'b1;
          default: begin
            $display("BENCH FAIL vector file unreadable at record %0d", position);
            note_failure;
            done = 1'b1;
          end
        endcase
      end
      if (segment_count == 0) begin
        $display("BENCH FAIL vector file holds no segment");
        note_failure;
      end
    end
  endtask

  // Output checks
  task show_beat;
    input [1:0] marks;
    input last;
    input [63:0] data;
    begin
      $display("    marks %b last %b data %016h", marks, last, data);
    end
  endtask

  task check_exact;
    input integer channel;
    input [1:0] marks;
    input last;
    input [63:0] data;
    integer key;
    integer position;
    integer latency;
    reg [95:0] word;
    begin
      key = monitor_segment[channel] * CHANNELS + channel;
      position = monitor_count[channel];
      if (position >= out_count[key]) begin
        $display("BENCH FAIL channel %0d segment %0d: extra output beat %0d at cycle %0d", channel,
                 monitor_segment[channel], position, cycle + 1);
        show_beat(marks, last, data);
        note_failure;
      end else begin
        word = vectors[out_start[key] + position];
        if (word[66:65] !== marks || word[64] !== last || word[63:0] !== data) begin
          $display("BENCH FAIL channel %0d segment %0d: output beat %0d at cycle %0d differs from the model",
                   channel, monitor_segment[channel], position, cycle + 1);
          $display("  expected");
          show_beat(word[66:65], word[64], word[63:0]);
          $display("  seen");
          show_beat(marks, last, data);
          note_failure;
        end

        // latency from the input beat of chirp m + 4 that released this one
        if (latency_check && word[67]) begin
          latency = cycle + 1 - in_edge[channel * INPUT_DEPTH + {16'd0, word[83:68]}];
          latency_checked = latency_checked + 1;
          if (latency > latency_max)
            latency_max = latency;
          if (latency != LATENCY) begin
            $display("BENCH FAIL channel %0d segment %0d: output beat %0d left at cycle %0d, %0d cycles after input beat %0d, specified %0d",
                     channel, monitor_segment[channel], position, cycle + 1, latency, word[83:68], LATENCY);
            note_failure;
          end
        end
      end
    end
  endtask

  // Each live candidate is one possible cut of the input at MBIST entry.
  task check_candidates;
    input integer channel;
    input [1:0] marks;
    input last;
    input [63:0] data;
    integer key;
    integer position;
    integer candidate;
    integer header;
    integer prefix;
    integer flush;
    reg [95:0] word;
    reg exists;
    reg match;
    reg zero_match;
    begin
      key = monitor_segment[channel] * CHANNELS + channel;
      position = monitor_count[channel];
      for (candidate = 0; candidate < cut_count[key]; candidate = candidate + 1) begin
        if (candidate_alive[channel][candidate]) begin
          header = cut_index[key * CUTS + candidate];
          prefix = vectors[header][31:0];
          flush = vectors[header][63:32];
          exists = 1'b1;
          if (position < prefix)
            word = vectors[out_start[key] + position];
          else if (position < prefix + flush)
            word = vectors[header + 1 + position - prefix];
          else
            exists = 1'b0;
          match = exists && word[66:65] === marks && word[64] === last && word[63:0] === data;
          zero_match = exists && zero_fill_allowed && position >= prefix && marks === 2'b11 && word[64] === last
                       && data === 64'd0;
          if (!exists)
            candidate_alive[channel][candidate] = 1'b0;
          else if (candidate_zero[channel][candidate]) begin
            if (!zero_match)
              candidate_alive[channel][candidate] = 1'b0;
          end else if (!match) begin
            if (zero_match) begin
              candidate_zero[channel][candidate] = 1'b1;
              zero_start[channel * CUTS + candidate] = position;
            end
            else
              candidate_alive[channel][candidate] = 1'b0;
          end
        end
      end
      if (candidate_alive[channel] == 0) begin
        $display("BENCH FAIL channel %0d segment %0d: output beat %0d at cycle %0d fits no cut of the input at MBIST entry",
                 channel, monitor_segment[channel], position, cycle + 1);
        show_beat(marks, last, data);
        header = cut_index[key * CUTS];
        prefix = vectors[header][31:0];
        if (position < prefix)
          word = vectors[out_start[key] + position];
        else
          word = vectors[header + 1 + position - prefix];
        $display("  expected for the first cut (after %0d input beats)", vectors[header][83:68]);
        show_beat(word[66:65], word[64], word[63:0]);
        note_failure;
        monitor_mode[channel] = MONITOR_LOST;
      end
    end
  endtask

  task take_output;
    input integer channel;
    input [1:0] marks;
    input last;
    input [63:0] data;
    begin
      case (monitor_mode[channel])
        MONITOR_EXACT, MONITOR_PREFIX: check_exact(channel, marks, last, data);
        MONITOR_CUTS: check_candidates(channel, marks, last, data);
        MONITOR_LOST: ;
        default: begin
          $display("BENCH FAIL channel %0d: output beat at cycle %0d with no stream expected", channel, cycle + 1);
          show_beat(marks, last, data);
          note_failure;
        end
      endcase
      monitor_count[channel] = monitor_count[channel] + 1;
      last_output_cycle[channel] = cycle;
      output_beats_total = output_beats_total + 1;
    end
  endtask

  // Gap before an input beat: the file's gap plus random gaps under back-pressure
  function integer next_gap;
    input integer position;
    integer extra;
    begin
      extra = 0;
      if (gap_percent > 0 && ($random(seed) & 32'h7fffffff) % 100 < gap_percent)
        extra = 1 + ($random(seed) & 32'h7fffffff) % 4;
      next_gap = {24'd0, vectors[position][75:68]} + extra;
    end
  endfunction

  task take_input;
    input integer channel;
    integer key;
    integer index;
    reg [95:0] word;
    begin
      key = drive_segment[channel] * CHANNELS + channel;
      index = drive_index[channel];
      word = vectors[in_start[key] + index];
      if (index < INPUT_DEPTH)
        in_edge[channel * INPUT_DEPTH + index] = cycle + 1;
      input_beats_total = input_beats_total + 1;

      // data beats for the throughput figure
      // the window opens at the end of the first chirp, so the packet ahead of it is not counted
      if (!word[65]) begin
        if (first_data_edge[channel] >= 0)
          data_beats[channel] = data_beats[channel] + 1;
        if (word[64] && first_data_edge[channel] < 0) begin
          first_data_edge[channel] = cycle + 1;
        end else if (word[64]) begin
          last_chirp_edge[channel] = cycle + 1;
          chirp_beats[channel] = data_beats[channel];
        end
      end

      if (drive_segment[channel] == active_segment && channel == segment_trigger_channel[active_segment]
          && index == segment_trigger_beat[active_segment])
        trigger_hit = 1'b1;

      drive_index[channel] = index + 1;
      drive_presenting[channel] = 1'b0;
      if (index + 1 < in_count[key])
        drive_gap[channel] = next_gap(in_start[key] + index + 1);
    end
  endtask

  // Streams, port checks and back-pressure, one step per cycle
  integer channel;
  integer fail_index;
  integer key;
  reg [95:0] word;

  always @(negedge clk) begin
    if (started) begin

      // port rules during and after reset
      if (reset_acted && in_reset_window) begin
        if (range_tready !== 4'b0000 || cube_tvalid !== 4'b0000 || doppler_out_valid !== 1'b0) begin
          $display("BENCH FAIL cycle %0d: a port may complete a handshake during reset (range_tready %b, cube_tvalid %b, doppler_out_valid %b)",
                   cycle + 1, range_tready, cube_tvalid, doppler_out_valid);
          note_failure;
        end
      end else if (reset_seen || first_after_reset) begin
        if ((^range_tready) === 1'bx || (^cube_tvalid) === 1'bx || doppler_out_valid === 1'bx
            || mbist_done === 1'bx || (^mbist_fail) === 1'bx || (^status_error) === 1'bx
            || (^(cube_tlast & cube_tvalid)) === 1'bx) begin
          $display("BENCH FAIL cycle %0d: control output unknown after reset", cycle);
          note_failure;
        end
        if (mbist_idle > 8 && mbist_done !== 1'b0) begin
          $display("BENCH FAIL cycle %0d: mbist_done high while mbist_en has been low for %0d cycles", cycle, mbist_idle);
          note_failure;
        end
        if (fail_check && mbist_fail !== expected_fail) begin
          $display("BENCH FAIL cycle %0d: mbist_fail %013h, expected %013h", cycle, mbist_fail, expected_fail);
          note_failure;
          fail_check = 1'b0;
        end
      end
      if (first_after_reset) begin
        $display("cycle %0d: first cycle after reset: status_error %b, mbist_done %b, mbist_fail %013h, range_tready %b",
                 cycle, status_error, mbist_done, mbist_fail, range_tready);
        if (status_error !== 4'b0000 || mbist_done !== 1'b0 || mbist_fail !== 52'd0) begin
          $display("BENCH FAIL cycle %0d: status_error, mbist_done and mbist_fail must be clear after reset", cycle);
          note_failure;
        end
        for (channel = 0; channel < CHANNELS; channel = channel + 1)
          if (drive_presenting[channel] && range_tready[channel] !== 1'b1) begin
            $display("BENCH FAIL cycle %0d: channel %0d does not accept the beat presented in the first cycle after reset",
                     cycle, channel);
            note_failure;
          end
      end

      // cycle at which each fail bit first reads high during MBIST
      for (fail_index = 0; fail_index < 52; fail_index = fail_index + 1)
        if (reset_acted && mbist_en && mbist_fail[fail_index] === 1'b1 && fail_rise[fail_index] < 0)
          fail_rise[fail_index] = cycle;

      mbist_idle = mbist_en ? 0 : mbist_idle + 1;

      // Hold cube_tready high until the reset has acted. Random back-pressure on the channels
      // before their reset leads the macro model to report a read and write collision from the
      // all-ones start, which its arming rule does not exclude.
      for (channel = 0; channel < CHANNELS; channel = channel + 1) begin
        if (!reset_acted)
          cube_tready[channel] = 1'b1;
        else if (ready_mode == READY_LOW)
          cube_tready[channel] = 1'b0;
        else if (ready_mode == READY_RANDOM)
          cube_tready[channel] = ($random(seed) & 32'h7fffffff) % 100 < 55;
        else
          cube_tready[channel] = 1'b1;
        if (reset_acted && cube_tvalid[channel] === 1'b1 && cube_tready[channel])
          take_output(channel, cube_tuser[2 * channel +: 2], cube_tlast[channel], cube_tdata[64 * channel +: 64]);
      end

      // input streams
      for (channel = 0; channel < CHANNELS; channel = channel + 1) begin
        if (!drive_enable[channel]) begin
          range_tvalid[channel] = 1'b0;
          drive_presenting[channel] = 1'b0;
        end else begin
          if (!drive_presenting[channel] && drive_switch[channel]) begin
            drive_switch[channel] = 1'b0;
            drive_segment[channel] = drive_segment[channel] + 1;
            drive_index[channel] = 0;
            key = drive_segment[channel] * CHANNELS + channel;
            drive_gap[channel] = in_count[key] > 0 ? next_gap(in_start[key]) : 0;
          end
          key = drive_segment[channel] * CHANNELS + channel;
          if (!drive_presenting[channel]) begin
            range_tvalid[channel] = 1'b0;
            if (drive_index[channel] < in_count[key]) begin
              if (drive_gap[channel] > 0)
                drive_gap[channel] = drive_gap[channel] - 1;
              else begin
                word = vectors[in_start[key] + drive_index[channel]];
                range_tdata[64 * channel +: 64] = word[63:0];
                range_tuser[channel] = word[65];
                range_tlast[channel] = word[64];
                range_tvalid[channel] = 1'b1;
                drive_presenting[channel] = 1'b1;
              end
            end
          end
          if (drive_presenting[channel] && range_tready[channel] === 1'b1)
            take_input(channel);
        end
      end

      if (cycle > cycle_limit) begin
        $display("BENCH FAIL watchdog: no end after %0d cycles", cycle);
        for (channel = 0; channel < CHANNELS; channel = channel + 1)
          $display("  channel %0d: input segment %0d beat %0d, output segment %0d beat %0d of %0d, tready %b",
                   channel, drive_segment[channel], drive_index[channel], monitor_segment[channel],
                   monitor_count[channel], out_count[monitor_segment[channel] * CHANNELS + channel],
                   range_tready[channel]);
        failures = failures + 1;
        finish_bench;
      end
    end
    -> tick;
  end

  // Feedthrough bursts, checked beat for beat two cycles later
  reg [255:0] doppler_data_history [0:1];
  reg [1:0] doppler_valid_history;
  reg [1:0] doppler_checkable;
  reg [255:0] doppler_last;
  reg doppler_known;
  integer doppler_burst;
  integer doppler_gap;
  integer doppler_checked;
  integer doppler_word;

  always @(negedge clk) begin
    if (started) begin
      if (!reset_acted || in_reset_window)
        doppler_known = 1'b0;
      else if (doppler_checkable[1]) begin
        if (doppler_out_valid !== doppler_valid_history[1]) begin
          $display("BENCH FAIL cycle %0d: doppler_out_valid %b, doppler_in_valid two cycles before %b", cycle,
                   doppler_out_valid, doppler_valid_history[1]);
          note_failure;
        end else if (doppler_valid_history[1]) begin
          doppler_checked = doppler_checked + 1;
          if (doppler_out_data !== doppler_data_history[1]) begin
            $display("BENCH FAIL cycle %0d: doppler_out_data differs from doppler_in_data two cycles before", cycle);
            $display("  expected %064h", doppler_data_history[1]);
            $display("  seen     %064h", doppler_out_data);
            note_failure;
          end
          doppler_last = doppler_data_history[1];
          doppler_known = 1'b1;
        end else if (doppler_known && doppler_out_data !== doppler_last) begin
          $display("BENCH FAIL cycle %0d: doppler_out_data changed while not valid", cycle);
          note_failure;
        end
      end

      // Bursts of one or two beats, now and then longer, with gaps of one to four cycles
      if ((!rst_n || in_reset_window) && !doppler_through_reset) begin
        doppler_in_valid = 1'b0;
      end else if (first_after_reset || doppler_burst > 0) begin
        doppler_in_valid = 1'b1;
        for (doppler_word = 0; doppler_word < 8; doppler_word = doppler_word + 1)
          doppler_in_data[32 * doppler_word +: 32] = $random(seed);
        if (doppler_burst > 0)
          doppler_burst = doppler_burst - 1;
      end else if (doppler_gap > 0) begin
        doppler_in_valid = 1'b0;
        doppler_gap = doppler_gap - 1;
      end else begin
        doppler_in_valid = 1'b0;
        doppler_burst = ($random(seed) & 7) == 0 ? 3 + ($random(seed) & 3) : 1 + ($random(seed) & 1);
        doppler_gap = 1 + ($random(seed) & 3);
      end

      doppler_data_history[1] = doppler_data_history[0];
      doppler_valid_history[1] = doppler_valid_history[0];
      doppler_checkable[1] = doppler_checkable[0];
      doppler_data_history[0] = doppler_in_data;
      doppler_valid_history[0] = doppler_in_valid;
      doppler_checkable[0] = reset_acted && !in_reset_window && (reset_seen || first_after_reset);
    end
  end

  // Sequence helpers
  task wait_cycles;
    input integer count;
    integer step;
    begin
      for (step = 0; step < count; step = step + 1)
        @(tick);
    end
  endtask

  task start_segment;
    input integer segment;
    input lazy;
    integer index;
    integer slot;
    begin
      active_segment = segment;
      trigger_hit = 1'b0;
      for (index = 0; index < CHANNELS; index = index + 1) begin
        slot = segment * CHANNELS + index;
        if (lazy)
          drive_switch[index] = 1'b1;
        else begin
          drive_segment[index] = segment;
          drive_index[index] = 0;
          drive_presenting[index] = 1'b0;
          drive_gap[index] = in_count[slot] > 0 ? next_gap(in_start[slot]) : 0;
        end
        drive_enable[index] = 1'b1;
        monitor_segment[index] = segment;
        monitor_count[index] = 0;
        last_output_cycle[index] = cycle;
        candidate_alive[index] = 0;
        candidate_alive[index] = ~candidate_alive[index] >> (CUTS - cut_count[slot]);
        candidate_zero[index] = 0;
        if (segment_action[segment] == ACTION_MBIST_STALL)
          ready_mode = READY_LOW;
        case (segment_action[segment])
          ACTION_PLAIN: monitor_mode[index] = MONITOR_EXACT;
          ACTION_RESET: monitor_mode[index] = MONITOR_PREFIX;
          ACTION_MBIST, ACTION_MBIST_STALL, ACTION_MBIST_AGAIN: monitor_mode[index] = MONITOR_CUTS;
          default: monitor_mode[index] = MONITOR_IDLE;
        endcase
        $display("segment %0d channel %0d: %0d input beats, %0d output beats checked %0s", segment, index,
                 in_count[slot], out_count[slot],
                 segment_action[segment] == ACTION_PLAIN ? "exactly" :
                 segment_action[segment] == ACTION_RESET ? "as a prefix until reset" : "up to the cut at MBIST entry");
      end
    end
  endtask

  task check_errors;
    input integer segment;
    integer index;
    integer slot;
    begin
      for (index = 0; index < CHANNELS; index = index + 1) begin
        slot = segment * CHANNELS + index;
        if (end_check[slot]) begin
          $display("check: segment %0d channel %0d: status_error %b, model %b", segment, index,
                   status_error[index], end_error[slot]);
          if (status_error[index] !== end_error[slot]) begin
            $display("BENCH FAIL segment %0d channel %0d: status_error %b, expected %b", segment, index,
                     status_error[index], end_error[slot]);
            note_failure;
          end
        end
      end
    end
  endtask

  // Wait until every input is taken and every output has left, then for a quiet spell.
  task wait_segment_done;
    input integer segment;
    integer index;
    integer quiet;
    reg busy;
    integer slot;
    begin
      quiet = 0;
      while (quiet < QUIET_CYCLES) begin
        @(tick);
        busy = 1'b0;
        for (index = 0; index < CHANNELS; index = index + 1) begin
          slot = segment * CHANNELS + index;
          if (drive_index[index] < in_count[slot] || monitor_count[index] < out_count[slot]
              || last_output_cycle[index] >= cycle - 1)
            busy = 1'b1;
        end
        quiet = busy ? 0 : quiet + 1;
      end
    end
  endtask

  task power_up;
    begin
      rst_n = 1'b0;
      wait_cycles(6);
    end
  endtask

  task reset_pulse;
    input integer length;
    integer index;
    begin
      $display("cycle %0d: rst_n falls", cycle);
      rst_n = 1'b0;
      for (index = 0; index < CHANNELS; index = index + 1)
        drive_enable[index] = 1'b0;
      wait_cycles(length);
      rst_n = 1'b1;
      $display("cycle %0d: rst_n rises", cycle);
      expected_fail = 52'd0;
      fail_check = 1'b1;
    end
  endtask

  // Session of a fail bit: A holds sample buffer macros 0 to 3, history macros 0 and 1 and the
  // marks macros of channels 0 and 1
  function in_session_a;
    input integer bit_index;
    integer macro;
    begin
      macro = bit_index % 13;
      in_session_a = macro < 4 || macro == 8 || macro == 9 || (macro == 12 && bit_index < 26);
    end
  endfunction

  // Every macro of a session is tested in lockstep, so one fault at the same word of several
  // macros sets all their fail bits in one cycle.
  task check_lockstep;
    integer bit_index;
    integer first_a;
    integer first_b;
    begin
      first_a = -1;
      first_b = -1;
      for (bit_index = 0; bit_index < 52; bit_index = bit_index + 1) begin
        if (fail_rise[bit_index] >= 0) begin
          if (in_session_a(bit_index) && first_a < 0)
            first_a = fail_rise[bit_index];
          if (!in_session_a(bit_index) && first_b < 0)
            first_b = fail_rise[bit_index];
          if (fail_rise[bit_index] != (in_session_a(bit_index) ? first_a : first_b)) begin
            $display("BENCH FAIL fail bit %0d rose at cycle %0d, the first of its session at cycle %0d", bit_index,
                     fail_rise[bit_index], in_session_a(bit_index) ? first_a : first_b);
            note_failure;
          end
        end
      end
      $display("check: fail bits of session A rose at cycle %0d, of session B at cycle %0d", first_a, first_b);
    end
  endtask

  // Start MBIST
  task raise_mbist;
    integer index;
    begin
      $display("cycle %0d: mbist_en rises", cycle);
      for (index = 0; index < 52; index = index + 1)
        fail_rise[index] = -1;
      mbist_en = 1'b1;
      fail_check = 1'b0;
      mbist_rise = cycle;
    end
  endtask

  // Stop MBIST a given number of cycles after mbist_en rose, before mbist_done.
  task stop_mbist;
    input integer after;
    begin
      while (cycle < mbist_rise + after) begin
        @(tick);
        if (mbist_done !== 1'b0) begin
          $display("BENCH FAIL cycle %0d: mbist_done rose before the test was to be stopped", cycle);
          note_failure;
        end
      end
      mbist_en = 1'b0;
      $display("cycle %0d: mbist_en falls %0d cycles after it rose, which stops the test", cycle, cycle - mbist_rise);
      wait_cycles(6);
      if (mbist_done !== 1'b0) begin
        $display("BENCH FAIL mbist_done high 6 cycles after a stopped test");
        note_failure;
      end
      fail_check = 1'b1;
    end
  endtask

  // Run MBIST and return its cycle count.
  task run_mbist;
    output integer cycles;
    begin
      raise_mbist;
      finish_mbist(cycles);
    end
  endtask

  // Wait for mbist_done and return the cycles from the synchronized rise of mbist_en.
  task finish_mbist;
    output integer cycles;
    integer rise;
    integer index;
    begin
      rise = mbist_rise;
      while (mbist_done !== 1'b1 && cycle < rise + 2 + MBIST_LIMIT + 2000)
        @(tick);
      cycles = cycle - (rise + 2);

      // input beats taken by then, which stay until mbist_en falls
      for (index = 0; index < CHANNELS; index = index + 1) begin
        done_segment[index] = drive_segment[index];
        done_index[index] = drive_index[index];
      end
      $display("cycle %0d: mbist_done after %0d cycles, mbist_fail %013h", cycle, cycles, mbist_fail);
      if (mbist_done !== 1'b1 || cycles > MBIST_LIMIT) begin
        $display("BENCH FAIL MBIST took %0d cycles, limit %0d", cycles, MBIST_LIMIT);
        note_failure;
      end
      if (cycles > mbist_cycles_max)
        mbist_cycles_max = cycles;
      $display("check: mbist_fail %013h, expected %013h", mbist_fail, expected_fail);
      if (mbist_fail !== expected_fail) begin
        $display("BENCH FAIL mbist_fail %013h, expected %013h", mbist_fail, expected_fail);
        note_failure;
      end

      // mbist_done stays high until mbist_en falls, the fail bits hold after it
      wait_cycles(16);
      if (mbist_done !== 1'b1) begin
        $display("BENCH FAIL mbist_done fell while mbist_en was high");
        note_failure;
      end
      mbist_en = 1'b0;
      $display("cycle %0d: mbist_en falls", cycle);
      wait_cycles(6);
      if (mbist_done !== 1'b0) begin
        $display("BENCH FAIL mbist_done still high 6 cycles after mbist_en fell");
        note_failure;
      end
      fail_check = 1'b1;
    end
  endtask

  // Raise mbist_en again once the trigger channel has sent the given number of output beats, near the
  // end of its flush after a stopped test.
  task raise_after_flush;
    input integer segment;
    integer channel;
    integer start;
    begin
      channel = segment_trigger_channel[segment];
      start = cycle;
      while (monitor_count[channel] < segment_trigger_beat[segment] && cycle < start + 20000)
        @(tick);
      if (monitor_count[channel] < segment_trigger_beat[segment]) begin
        $display("BENCH FAIL channel %0d: only %0d of %0d flush beats left after the stopped test", channel,
                 monitor_count[channel], segment_trigger_beat[segment]);
        note_failure;
      end
      $display("cycle %0d: channel %0d has sent %0d flush beats", cycle, channel, monitor_count[channel]);
      wait_cycles(segment_delay[segment]);
      raise_mbist;
    end
  endtask

  // A channel that discards when MBIST starts hands its macros over only after its drain, so such a
  // start never ends sooner than the reference start with every channel discarding. The beats that the
  // trigger channel took show that the request met it in its first cycle of discarding.
  task check_again;
    input integer segment;
    input integer cycles;
    integer channel;
    begin
      channel = segment_trigger_channel[segment];
      $display("check: channel %0d took %0d beats of segment %0d by mbist_done, expected %0d of segment %0d", channel,
               done_index[channel], done_segment[channel], segment_param[segment], segment - 1);
      if (done_segment[channel] != segment - 1 || done_index[channel] != segment_param[segment]) begin
        $display("BENCH FAIL channel %0d: MBIST again did not meet the first cycle in which it discards", channel);
        note_failure;
      end
      $display("check: MBIST again took %0d cycles, with every channel discarding %0d", cycles,
               mbist_discarding_cycles);
      if (mbist_discarding_cycles < 0) begin
        $display("BENCH FAIL no reference MBIST with every channel discarding ran before MBIST again");
        note_failure;
      end else if (cycles < mbist_discarding_cycles) begin
        $display("BENCH FAIL channel %0d: MBIST again ended %0d cycles sooner than with every channel discarding, so the channel gave its macros to the test before its drain",
                 channel, mbist_discarding_cycles - cycles);
        note_failure;
      end
    end
  endtask

  // Wait for the flush after MBIST entry to fit exactly one cut and end.
  task resolve_cuts;
    input integer segment;
    integer index;
    integer candidate;
    integer header;
    integer quiet;
    integer start;
    integer fits;
    reg busy;
    reg complete;
    integer slot;
    begin
      quiet = 0;
      start = cycle;
      while (quiet < QUIET_CYCLES && cycle < start + 20000) begin
        @(tick);
        busy = 1'b0;
        for (index = 0; index < CHANNELS; index = index + 1) begin
          slot = segment * CHANNELS + index;
          complete = 1'b0;
          for (candidate = 0; candidate < cut_count[slot]; candidate = candidate + 1) begin
            header = cut_index[slot * CUTS + candidate];
            if (candidate_alive[index][candidate]
                && monitor_count[index] == vectors[header][31:0] + vectors[header][63:32])
              complete = 1'b1;
          end
          if (monitor_mode[index] == MONITOR_CUTS && (!complete || last_output_cycle[index] >= cycle - 1))
            busy = 1'b1;
        end
        quiet = busy ? 0 : quiet + 1;
      end
      for (index = 0; index < CHANNELS; index = index + 1) begin
        slot = segment * CHANNELS + index;
        complete = 1'b0;
        fits = 0;
        for (candidate = 0; candidate < cut_count[slot]; candidate = candidate + 1) begin
          header = cut_index[slot * CUTS + candidate];
          if (candidate_alive[index][candidate]
              && monitor_count[index] == vectors[header][31:0] + vectors[header][63:32])
            fits = fits + 1;
        end
        for (candidate = 0; candidate < cut_count[slot]; candidate = candidate + 1) begin
          header = cut_index[slot * CUTS + candidate];
          if (!complete && candidate_alive[index][candidate]
              && monitor_count[index] == vectors[header][31:0] + vectors[header][63:32]) begin
            complete = 1'b1;
            $display("check: channel %0d: %0d output beats fit %0d of %0d cuts, the first after %0d input beats (%0d before MBIST, %0d flushed)",
                     index, monitor_count[index], fits, cut_count[slot], vectors[header][83:68], vectors[header][31:0],
                     vectors[header][63:32]);
            if (candidate_zero[index][candidate]) begin
              $display("check: channel %0d: flush beats %0d on leave as marked zeros with their tlast", index,
                       zero_start[index * CUTS + candidate] - vectors[header][31:0]);
              if (zero_start[index * CUTS + candidate] == vectors[header][31:0]) begin
                $display("BENCH FAIL channel %0d: no flush beat left the FIFO unchanged before the zeros", index);
                note_failure;
              end
            end
            if ({16'd0, vectors[header][83:68]} > drive_index[index] && drive_segment[index] == segment) begin
              $display("BENCH FAIL channel %0d: the cut needs %0d input beats, only %0d were taken", index,
                       vectors[header][83:68], drive_index[index]);
              note_failure;
            end
            if (status_error[index] !== vectors[header][67]) begin
              $display("BENCH FAIL channel %0d: status_error %b after MBIST, expected %b", index,
                       status_error[index], vectors[header][67]);
              note_failure;
            end
          end
        end
        if (!complete && monitor_mode[index] == MONITOR_CUTS) begin
          $display("BENCH FAIL channel %0d: after MBIST entry %0d output beats left, which completes no cut",
                   index, monitor_count[index]);
          note_failure;
        end
      end
    end
  endtask

  // Run the segments of a vector file
  task run_segments;
    integer segment;
    integer action;
    integer cycles;
    integer index;
    begin
      start_segment(0, 1'b0);
      for (segment = 0; segment < segment_count; segment = segment + 1) begin
        action = segment_action[segment];
        if (action == ACTION_PLAIN) begin
          wait_segment_done(segment);
          check_errors(segment);
          if (segment + 1 < segment_count)
            start_segment(segment + 1, 1'b0);
        end else if (action == ACTION_RESET) begin
          while (!trigger_hit)
            @(tick);
          wait_cycles(segment_delay[segment]);
          reset_pulse(segment_param[segment]);
          if (segment + 1 < segment_count)
            start_segment(segment + 1, 1'b0);
          else
            wait_cycles(QUIET_CYCLES);
        end else begin

          // MBIST again was raised during the flush of the segment before
          if (action != ACTION_MBIST_AGAIN) begin
            while (!trigger_hit)
              @(tick);
            wait_cycles(segment_delay[segment]);
            raise_mbist;
          end
          zero_fill_allowed = action == ACTION_MBIST_STALL;
          if (segment_param[segment] > 0 && action != ACTION_MBIST_AGAIN)
            stop_mbist(segment_param[segment]);
          else begin
            finish_mbist(cycles);
            if (segment_reference[segment]) begin
              mbist_discarding_cycles = cycles;
              $display("check: MBIST with every channel discarding took %0d cycles", cycles);
            end
            if (action == ACTION_MBIST_AGAIN)
              check_again(segment, cycles);
          end
          ready_mode = READY_HIGH;
          if (segment + 1 < segment_count && segment_action[segment + 1] == ACTION_MBIST_AGAIN)
            raise_after_flush(segment + 1);
          resolve_cuts(segment);
          if (segment + 1 < segment_count)
            start_segment(segment + 1, 1'b1);
        end
      end
    end
  endtask

  // Main sequence
  integer index;
  integer fault_bit;
  reg [51:0] fault_mask;

  initial begin
    failures = 0;
    cycle = 0;
    started = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 36'd0;
    mbist_en = 1'b0;
    range_tdata = 256'd0;
    range_tuser = 4'd0;
    range_tlast = 4'd0;
    range_tvalid = 4'd0;
    cube_tready = 4'd0;
    doppler_in_data = 256'd0;
    doppler_in_valid = 1'b0;
    reset_sync1 = 1'b1;
    reset_sync2 = 1'b1;
    reset_sync2_previous = 1'b1;
    reset_partition = 1'b1;
    reset_acted = 1'b0;
    window_previous = 1'b0;
    reset_seen = 1'b0;
    doppler_valid_history = 2'b00;
    doppler_checkable = 2'b00;
    doppler_known = 1'b0;
    doppler_burst = 0;
    doppler_gap = 0;
    doppler_checked = 0;
    doppler_last = 256'd0;
    doppler_data_history[0] = 256'd0;
    doppler_data_history[1] = 256'd0;
    latency_max = 0;
    latency_checked = 0;
    mbist_cycles_max = 0;
    output_beats_total = 0;
    input_beats_total = 0;
    expected_fail = 52'd0;
    for (index = 0; index < 52; index = index + 1)
      fail_rise[index] = -1;
    fail_check = 1'b0;
    mbist_idle = 0;
    mbist_rise = 0;
    mbist_discarding_cycles = -1;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    latency_check = 1'b1;
    doppler_through_reset = 1'b0;
    zero_fill_allowed = 1'b0;
    active_segment = 0;
    trigger_hit = 1'b0;
    segment_count = 0;
    cycle_limit = CYCLE_LIMIT;
    for (index = 0; index < CHANNELS; index = index + 1) begin
      drive_enable[index] = 1'b0;
      drive_presenting[index] = 1'b0;
      drive_switch[index] = 1'b0;
      drive_segment[index] = 0;
      drive_index[index] = 0;
      drive_gap[index] = 0;
      monitor_segment[index] = 0;
      monitor_mode[index] = MONITOR_IDLE;
      monitor_count[index] = 0;
      last_output_cycle[index] = 0;
      candidate_alive[index] = 0;
      candidate_zero[index] = 0;
      first_data_edge[index] = -1;
      last_chirp_edge[index] = 0;
      data_beats[index] = 0;
      chirp_beats[index] = 0;
    end

    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name))
      $display("note: no +test, running the workload");
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    $display("test %0s, clock period %0.3f ns", test_name, period_ns);

    // Pick the vectors and the port behaviour of the test
    if (test_name == "workload")
      $readmemh("tests/cases/workload.hex", vectors);
    else if (test_name == "config")
      $readmemh("tests/cases/config.hex", vectors);
    else if (test_name == "detection")
      $readmemh("tests/cases/detection.hex", vectors);
    else if (test_name == "backpressure" || test_name == "backpressure_framing") begin
      if (test_name == "backpressure")
        $readmemh("tests/cases/config.hex", vectors);
      else
        $readmemh("tests/cases/framing.hex", vectors);
      ready_mode = READY_RANDOM;
      gap_percent = 25;
      latency_check = 1'b0;
      $display("check: random cube_tready and random input gaps, outputs must still equal the model's");
    end else if (test_name == "framing")
      $readmemh("tests/cases/framing.hex", vectors);
    else if (test_name == "reset") begin
      $readmemh("tests/cases/reset.hex", vectors);
      doppler_through_reset = 1'b1;
      $display("check: the Doppler bus keeps running through each reset");
    end else if (test_name == "mbist")
      $readmemh("tests/cases/mbist.hex", vectors);
    else if (test_name == "mbist_stall") begin
      $readmemh("tests/cases/mbist_stall.hex", vectors);
      latency_check = 1'b0;
    end else if (test_name != "mbist_fault") begin
      $display("BENCH FAIL unknown test %0s", test_name);
      $finish;
    end
    if (test_name != "mbist_fault")
      load_vectors;

    $display("check: no handshake on range, cube or doppler ports from the synchronized fall of rst_n until the first edge after its rise");
    $display("check: the beat presented in the first cycle after each reset is accepted");
    $display("check: doppler_out equals doppler_in two cycles before and holds while not valid");
    if (latency_check)
      $display("check: each corrected bin leaves %0d cycles after the same bin of chirp m + 4 is accepted", LATENCY);

    started = 1'b1;
    power_up;
    rst_n = 1'b1;
    $display("cycle %0d: rst_n rises", cycle);
    fail_check = 1'b1;

    if (test_name == "mbist_fault") begin

      // planted fault: exactly the named fail bit, or exactly the bits of a mask
      fault_bit = -1;
      if ($value$plusargs("expect_fail_mask=%h", fault_mask)) begin
        $display("check: MBIST sets exactly fail bits %013h for the planted faults", fault_mask);
      end else if ($value$plusargs("expect_fail=%d", fault_bit) && fault_bit >= 0 && fault_bit <= 51) begin
        fault_mask = 52'd1 << fault_bit;
        $display("check: MBIST sets exactly fail bit %0d for the planted fault", fault_bit);
      end else begin
        $display("BENCH FAIL mbist_fault needs +expect_fail=N with N from 0 to 51, or +expect_fail_mask=HEX");
        $finish;
      end
      wait_cycles(8);
      expected_fail = fault_mask;
      run_mbist(index);
      check_lockstep;
    end else begin
      if (test_name == "mbist_stall")
        $display("check: cube_tready low through MBIST entry, flush keeps its framing and ends in marked zeros");
      run_segments;
    end

    // Figures
    wait_cycles(4);
    if (test_name == "workload") begin
      fault_bit = 0;
      for (index = 0; index < CHANNELS; index = index + 1) begin
        $display("channel %0d: %0d bins in %0d cycles over full chirps", index, 2 * chirp_beats[index],
                 last_chirp_edge[index] - first_data_edge[index] + 1);
        if (chirp_beats[index] == 0)
          fault_bit = 1;
      end
      if (fault_bit != 0) begin
        $display("BENCH FAIL a channel took no full chirp");
        note_failure;
      end else
        $display("FIGURE bins_per_cycle %0.3f", lowest_rate(0));
    end
    if (latency_checked > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (mbist_cycles_max > 0)
      $display("FIGURE mbist_cycles %0d", mbist_cycles_max);
    $display("check: %0d feedthrough beats matched", doppler_checked);
    if (doppler_checked == 0) begin
      $display("BENCH FAIL no feedthrough beat was checked");
      note_failure;
    end
    finish_bench;
  end

  function real lowest_rate;
    input integer unused;
    integer channel_index;
    real rate;
    begin
      lowest_rate = 1000.0;
      for (channel_index = 0; channel_index < CHANNELS; channel_index = channel_index + 1) begin
        rate = 2.0 * chirp_beats[channel_index] / (last_chirp_edge[channel_index] - first_data_edge[channel_index]);
        if (rate < lowest_rate)
          lowest_rate = rate;
      end
    end
  endfunction

endmodule
