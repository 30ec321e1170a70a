// Clock gate wrapper
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire rst_n,
    input  wire scan_en,
    output wire gated_clk
);

    // Open the gate during reset so that every register behind it sees its synchronous reset.
    wire cell_enable;
    assign cell_enable = enable | ~rst_n;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (cell_enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
