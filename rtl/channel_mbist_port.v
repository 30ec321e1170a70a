// Partition side of the MBIST command bus
module channel_mbist_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        mbist_req,
    input  wire [2:0]  mbist_select,
    input  wire        mbist_write,
    input  wire        mbist_read,
    input  wire [6:0]  mbist_addr,
    input  wire        mbist_checker,
    input  wire [1:0]  mbist_wcode,
    input  wire [1:0]  mbist_mask,
    input  wire [1:0]  mbist_ecode,
    output wire        mbist_ready,
    output wire        mbist_request,
    input  wire        macros_free,
    output wire        test_active,
    output wire        test_select_a,
    output wire        test_select_b,
    output wire        test_select_marks,
    output wire        test_read,
    output wire        test_write,
    output wire [6:0]  test_addr,
    output wire [63:0] test_write_data,
    output wire [63:0] test_write_mask,
    output wire [63:0] test_expected,
    output wire        test_clear
);

    // Expand the background and codes into even and odd bit values
    wire background_even;
    wire background_odd;
    assign background_even = mbist_checker & ~mbist_addr[0];
    assign background_odd  = mbist_checker & mbist_addr[0];

    wire [1:0] write_pair;
    wire [1:0] mask_pair;
    wire [1:0] expected_pair;
    assign write_pair    = {background_odd ^ mbist_wcode[1], background_even ^ mbist_wcode[0]};
    assign mask_pair     = {~mbist_mask[0], ~mbist_mask[1]};
    assign expected_pair = {background_odd ^ mbist_ecode[1], background_even ^ mbist_ecode[0]};

    // Register the control part of the bus
    reg       request;
    reg       active;
    reg       clear;
    reg [2:0] select;
    reg       read;
    reg       write;

    always @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
            active  <= 1'b0;
            clear   <= 1'b0;
            select  <= 3'b000;
            read    <= 1'b0;
            write   <= 1'b0;
        end else begin
            request <= mbist_req;
            active  <= request & macros_free;
            clear   <= mbist_req & ~request;
            select  <= mbist_select;
            read    <= mbist_read;
            write   <= mbist_write;
        end
    end

    // Register the address and patterns
    reg [6:0] addr;
    reg [1:0] write_bits;
    reg [1:0] mask_bits;
    reg [1:0] expected_issue;
    reg [1:0] expected_read;
    reg [1:0] expected_compare;

    always @(posedge clk) begin
        addr             <= mbist_addr;
        write_bits       <= write_pair;
        mask_bits        <= mask_pair;
        expected_issue   <= expected_pair;
        expected_read    <= expected_issue;
        expected_compare <= expected_read;
    end

    assign mbist_request     = request;
    assign mbist_ready       = active;
    assign test_active       = active;
    assign test_clear        = clear;
    assign test_select_a     = select[0];
    assign test_select_b     = select[1];
    assign test_select_marks = select[2];
    assign test_read         = read;
    assign test_write        = write;
    assign test_addr         = addr;
    assign test_write_data   = {32{write_bits}};
    assign test_write_mask   = {32{mask_bits}};
    assign test_expected     = {32{expected_compare}};

endmodule
