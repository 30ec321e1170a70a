// Reset synchronizer
module reset_synchronizer (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    // Sample both edges of the reset. These two flops are neither reset nor scanned.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // Bypass for scan test
    assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
