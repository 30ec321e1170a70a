// Simulation model of fakeregfile_128x64
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    localparam WORDS = 128;
    localparam NAME_CHARS = 256;

    reg [63:0] memory [0:WORDS-1];

    // Planted fault, chosen by plusargs
    reg [63:0] stuck0_bits;
    reg [63:0] stuck1_bits;
    reg [63:0] mask_stuck_bits;
    reg        fault_all_words;
    integer    fault_addr;

    reg [8*NAME_CHARS-1:0] own_name;
    reg [8*NAME_CHARS-1:0] own_key;
    reg [8*NAME_CHARS-1:0] fault_macro;
    reg [8*NAME_CHARS-1:0] fault_key;
    reg [8*NAME_CHARS-1:0] part_key;
    reg [8*16-1:0]         fault_kind;
    integer                fault_bit;
    integer                key_length;
    integer                position;
    reg                    found;
    reg                    plusarg_given;

    // Drop backslashes, spaces and brackets and turn / into . so that RTL and netlist names compare equal.
    function [8*NAME_CHARS-1:0] normalize;
        input [8*NAME_CHARS-1:0] text;
        integer index;
        reg [7:0] character;
        begin
            normalize = {8*NAME_CHARS{1'b0}};
            for (index = NAME_CHARS - 1; index >= 0; index = index - 1) begin
                character = text[8*index +: 8];
                if (character == "/") begin
                    character = ".";
                end
                if (character != 8'h00 && character != "\\" && character != " " && character != "[" && character != "]") begin
                    normalize = {normalize[8*NAME_CHARS-9:0], character};
                end
            end
        end
    endfunction

    function integer text_length;
        input [8*NAME_CHARS-1:0] text;
        integer index;
        begin
            text_length = 0;
            for (index = 0; index < NAME_CHARS; index = index + 1) begin
                if (text[8*index +: 8] != 8'h00) begin
                    text_length = index + 1;
                end
            end
        end
    endfunction

    // Return 1 when the text holds the part
    function contains;
        input [8*NAME_CHARS-1:0] text;
        input [8*NAME_CHARS-1:0] part;
        integer text_chars;
        integer part_chars;
        integer first;
        integer offset;
        reg     equal;
        begin
            text_chars = text_length(text);
            part_chars = text_length(part);
            contains = 1'b0;
            for (first = 0; first + part_chars <= text_chars; first = first + 1) begin
                equal = (part_chars > 0);
                for (offset = 0; offset < part_chars; offset = offset + 1) begin
                    if (text[8*(first+offset) +: 8] != part[8*offset +: 8]) begin
                        equal = 1'b0;
                    end
                end
                if (equal) begin
                    contains = 1'b1;
                end
            end
        end
    endfunction

    // Take the fault when this instance's name contains the requested text
    task plant_fault;
        begin
            plusarg_given = $value$plusargs("fault_kind=%s", fault_kind);
            plusarg_given = $value$plusargs("fault_bit=%d", fault_bit);
            if ($value$plusargs("fault_addr=%d", fault_addr)) begin
                fault_all_words = 1'b0;
            end
            if (fault_kind == "stuck0") begin
                stuck0_bits[fault_bit] = 1'b1;
            end else if (fault_kind == "stuck1") begin
                stuck1_bits[fault_bit] = 1'b1;
            end else if (fault_kind == "mask_stuck") begin
                mask_stuck_bits[fault_bit] = 1'b1;
            end else begin
                $error("fakeregfile: unknown fault kind %0s", fault_kind);
            end
            $display("fakeregfile: fault %0s bit %0d planted in %0s", fault_kind, fault_bit, own_name);
        end
    endtask

    initial begin
        stuck0_bits = 64'd0;
        stuck1_bits = 64'd0;
        mask_stuck_bits = 64'd0;
        fault_all_words = 1'b1;
        fault_addr = 0;
        fault_bit = 0;
        fault_kind = "stuck1";
        fault_macro = {8*NAME_CHARS{1'b0}};
        found = 1'b0;
        if ($value$plusargs("fault_macro=%s", fault_macro)) begin
            $sformat(own_name, "%m");
            own_key = normalize(own_name);
            fault_key = normalize(fault_macro);
            // Every comma-separated part must appear, so that a channel and a macro can be named apart
            found = 1'b1;
            part_key = {8*NAME_CHARS{1'b0}};
            key_length = text_length(fault_key);
            for (position = key_length - 1; position >= -1; position = position - 1) begin
                if (position < 0 || fault_key[8*position +: 8] == ",") begin
                    if (!contains(own_key, part_key)) begin
                        found = 1'b0;
                    end
                    part_key = {8*NAME_CHARS{1'b0}};
                end else begin
                    part_key = {part_key[8*NAME_CHARS-9:0], fault_key[8*position +: 8]};
                end
            end
            if (found) begin
                plant_fault;
            end
        end
    end

    // Write under the mask
    wire [63:0] write_mask;
    assign write_mask = wmask_in | mask_stuck_bits;

    always @(posedge wclk) begin
        if (wen_in === 1'b1) begin
            memory[waddr_in] <= (memory[waddr_in] & ~write_mask) | (wdata_in & write_mask);
        end else if (wen_in !== 1'b0) begin
            memory[waddr_in] <= {64{1'bx}};
        end
    end

    // Read, holding the output otherwise
    wire        fault_here;
    wire [63:0] stored;
    assign fault_here = fault_all_words | (raddr_in == fault_addr);
    assign stored = memory[raddr_in];

    always @(posedge rclk) begin
        if (ren_in === 1'b1) begin
            if (fault_here) begin
                rdata_out <= (stored & ~stuck0_bits) | stuck1_bits;
            end else begin
                rdata_out <= stored;
            end
        end else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

    // Arm the check once both ports have been idle for five cycles in a row. A random start
    // can present any pair of enables, and idle cycles among them, until reset reaches the
    // collars about three cycles in, while reset then holds the ports idle for longer.
    reg       armed;
    reg [2:0] idle_cycles;

    initial begin
        armed = 1'b0;
        idle_cycles = 3'd0;
    end

    always @(posedge rclk) begin
        if (ren_in === 1'b0 && wen_in === 1'b0) begin
            if (idle_cycles == 3'd4) begin
                armed <= 1'b1;
            end else begin
                idle_cycles <= idle_cycles + 3'd1;
            end
        end else begin
            idle_cycles <= 3'd0;
        end
    end

    // Flag a read and a write of one address in one cycle
    always @(posedge rclk) begin
        if (armed && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in == waddr_in) begin
            $error("fakeregfile: read and write of address %0d in one cycle in %m", raddr_in);
        end
    end

endmodule
