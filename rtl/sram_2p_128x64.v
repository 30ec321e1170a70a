// Two-port 128x64 SRAM wrapper
module sram_2p_128x64 (
    input  wire        clk,
    input  wire        read,
    input  wire [6:0]  read_addr,
    output wire [63:0] read_data,
    input  wire        write,
    input  wire [6:0]  write_addr,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
