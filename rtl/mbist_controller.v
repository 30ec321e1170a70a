// MBIST controller
module mbist_controller (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        mbist_enable,
    input  wire [3:0]  mbist_ready,
    output wire        mbist_req,
    output wire [11:0] mbist_select,
    output wire        mbist_write,
    output wire        mbist_read,
    output wire [6:0]  mbist_addr,
    output wire        mbist_checker,
    output wire [1:0]  mbist_wcode,
    output wire [1:0]  mbist_mask,
    output wire [1:0]  mbist_ecode,
    output wire        mbist_done
);

    localparam IDLE  = 3'd0;
    localparam WAIT  = 3'd1;
    localparam RUN   = 3'd2;
    localparam DRAIN = 3'd3;
    localparam DONE  = 3'd4;

    // Wait eight cycles after the last command before raising done. Its compare sets the
    // fail bit five cycles after the command leaves this block, and the top's two fail
    // registers bring it to its pin two cycles later.
    localparam DRAIN_LAST = 3'd7;

    reg [2:0] state;
    reg       session;
    reg [1:0] phase;
    reg [2:0] element;
    reg [1:0] op;
    reg [6:0] address;
    reg [2:0] drain_count;

    wire running;
    assign running = (state == RUN);

    // Decode the position in the test
    wire march;
    wire element_single;
    wire element_rising;
    wire element_falling;
    wire descending;
    assign march           = (phase != 2'd2);
    assign element_single  = (element == 3'd0) | (element == 3'd5);
    assign element_rising  = (element == 3'd1) | (element == 3'd3);
    assign element_falling = (element == 3'd2) | (element == 3'd4);
    assign descending      = march & ((element == 3'd3) | (element == 3'd4));

    wire op_done;
    wire address_done;
    wire element_done;
    wire phase_done;
    wire session_done;
    wire test_done;
    assign op_done      = march ? (element_single | op[0]) : (op == 2'd3);
    assign address_done = descending ? (address == 7'd0) : (address == 7'd127);
    assign element_done = op_done & address_done;
    assign phase_done   = element_done & (~march | (element == 3'd5));
    assign session_done = phase_done & (phase == 2'd2);
    assign test_done    = session_done & session;

    wire next_descending;
    assign next_descending = march & ((element == 3'd2) | (element == 3'd3));

    // Decode the operation
    wire       op_write;
    wire [1:0] op_code;
    wire [1:0] op_mask;
    wire       march_ones;
    assign march_ones = (element_rising & op[0]) | (element_falling & ~op[0]);
    assign op_write   = march ? ((element == 3'd0) | op[0]) : ~op[0];
    assign op_code    = march ? {march_ones, march_ones} : {op != 2'd1, op != 2'd2};
    assign op_mask    = march ? 2'd0 : {op[1], ~op[1]};

    // Step the state machine
    reg [2:0] next_state;

    always @(*) begin
        next_state = state;
        if (!mbist_enable) begin
            next_state = IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (mbist_ready == 4'b0000) begin
                        next_state = WAIT;
                    end
                end
                WAIT: begin
                    if (mbist_ready == 4'b1111) begin
                        next_state = RUN;
                    end
                end
                RUN: begin
                    if (test_done) begin
                        next_state = DRAIN;
                    end
                end
                DRAIN: begin
                    if (drain_count == DRAIN_LAST) begin
                        next_state = DONE;
                    end
                end
                DONE: begin
                    next_state = DONE;
                end
                default: begin
                    next_state = IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            state <= next_state;
        end
    end

    // Step the test counters
    always @(posedge clk) begin
        if (!rst_n || !running) begin
            session <= 1'b0;
            phase   <= 2'd0;
            element <= 3'd0;
            op      <= 2'd0;
            address <= 7'd0;
        end else begin
            if (op_done) begin
                op <= 2'd0;
            end else begin
                op <= op + 2'd1;
            end

            if (element_done) begin
                address <= (next_descending & ~phase_done) ? 7'd127 : 7'd0;
            end else if (op_done & descending) begin
                address <= address - 7'd1;
            end else if (op_done) begin
                address <= address + 7'd1;
            end

            if (phase_done) begin
                element <= 3'd0;
            end else if (element_done) begin
                element <= element + 3'd1;
            end

            if (session_done) begin
                phase <= 2'd0;
            end else if (phase_done) begin
                phase <= phase + 2'd1;
            end

            if (session_done) begin
                session <= ~session;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || state != DRAIN) begin
            drain_count <= 3'd0;
        end else begin
            drain_count <= drain_count + 3'd1;
        end
    end

    // Register the command bus control
    wire issue;
    assign issue = running & mbist_enable;

    wire [2:0] channel_low_select;
    wire [2:0] channel_high_select;
    assign channel_low_select  = session ? 3'b010 : 3'b101;
    assign channel_high_select = session ? 3'b110 : 3'b001;

    // The next request and done, decoded from the state, the drain count and
    // the enable alone. They equal (next_state != IDLE) and (next_state ==
    // DONE), but leave out the test position, which decides only between RUN
    // and DRAIN: taken through next_state, the cone from phase, element, op
    // and address to done missed setup at the top by 59.4 ps at SS (route
    // repair of the top in run M3, slack report of its sign-off).
    wire request_next;
    wire done_next;
    assign request_next = mbist_enable & (((state == IDLE) & (mbist_ready == 4'b0000)) |
                                          (state == WAIT) | (state == RUN) | (state == DRAIN) | (state == DONE));
    assign done_next    = mbist_enable & (((state == DRAIN) & (drain_count == DRAIN_LAST)) | (state == DONE));

    reg        request;
    reg        done;
    reg        command_write;
    reg        command_read;
    reg [11:0] select;

    always @(posedge clk) begin
        if (!rst_n) begin
            request       <= 1'b0;
            done          <= 1'b0;
            command_write <= 1'b0;
            command_read  <= 1'b0;
            select        <= 12'd0;
        end else begin
            request       <= request_next;
            done          <= done_next;
            command_write <= issue & op_write;
            command_read  <= issue & ~op_write;
            if (issue) begin
                select <= {channel_high_select, channel_high_select, channel_low_select, channel_low_select};
            end else begin
                select <= 12'd0;
            end
        end
    end

    // Register the command bus data on a clock that runs only during the test
    wire test_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (running),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (test_clk)
    );

    reg [6:0] command_address;
    reg       command_checker;
    reg [1:0] command_code;
    reg [1:0] command_mask;

    always @(posedge test_clk) begin
        command_address <= address;
        command_checker <= (phase != 2'd0);
        command_code    <= op_code;
        command_mask    <= op_mask;
    end

    assign mbist_req     = request;
    assign mbist_done    = done;
    assign mbist_write   = command_write;
    assign mbist_read    = command_read;
    assign mbist_select  = select;
    assign mbist_addr    = command_address;
    assign mbist_checker = command_checker;
    assign mbist_wcode   = command_code;
    assign mbist_ecode   = command_code;
    assign mbist_mask    = command_mask;

endmodule
