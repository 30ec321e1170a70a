// Collision check of the macro model
`timescale 1ps/1ps
module macro_collision_tb;

    reg        clk;
    reg        ren;
    reg        wen;
    reg  [5:0] raddr;
    reg  [5:0] waddr;
    wire [63:0] rdata;
    wire [63:0] rdata_wide;

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (64'd0),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_128x64 u_macro_wide (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  ({1'b0, raddr}),
        .rdata_out (rdata_wide),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  ({1'b0, waddr}),
        .wdata_in  (64'd0),
        .wmask_in  ({64{1'b1}})
    );

    always #500 clk = ~clk;

    // Drive one cycle of enables and addresses before a rising edge
    task drive;
        input       read;
        input       write;
        input [5:0] read_address;
        input [5:0] write_address;
        begin
            @(negedge clk);
            ren = read;
            wen = write;
            raddr = read_address;
            waddr = write_address;
        end
    endtask

    integer index;

    initial begin
        clk = 1'b0;

        // Start as a random state might: idle, then a collision, before five idle cycles
        $display("macro_collision: collisions within the first cycles, expected silent");
        drive(1'b0, 1'b0, 6'd3, 6'd3);
        drive(1'b0, 1'b0, 6'd3, 6'd3);
        drive(1'b1, 1'b1, 6'd49, 6'd49);
        drive(1'b0, 1'b0, 6'd0, 6'd0);
        drive(1'b1, 1'b1, 6'd7, 6'd7);

        // Hold both ports idle as reset does, then collide
        for (index = 0; index < 5; index = index + 1) begin
            drive(1'b0, 1'b0, 6'd0, 6'd0);
        end
        drive(1'b1, 1'b1, 6'd12, 6'd13);
        $display("macro_collision: collision after five idle cycles, expected flagged");
        drive(1'b1, 1'b1, 6'd21, 6'd21);
        drive(1'b0, 1'b0, 6'd0, 6'd0);
        @(negedge clk);
        $finish;
    end

endmodule
