// Doppler bus feedthrough stage
module doppler_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [255:0] in_data,
    input  wire         in_valid,
    output wire [255:0] out_data,
    output wire         out_valid
);

    // Load the data only with a valid beat, through one clock gate for each
    // group of 16 bits. A single gate for all 256 registers sat at the root of
    // a gated subtree about 190 ps deep, so its enable, from an input port,
    // had to arrive that much ahead of the registers' clock (top setup report
    // of the global route of run T15). A gate of 16 registers stands beside
    // them with a shallow subtree.
    localparam GROUP = 16;

    reg [255:0] data;

    genvar g;
    generate
        for (g = 0; g < 256 / GROUP; g = g + 1) begin : g_group
            wire data_clk;

            clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (in_valid),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (data_clk)
            );

            always @(posedge data_clk) begin
                data[g * GROUP +: GROUP] <= in_data[g * GROUP +: GROUP];
            end
        end
    endgenerate

    // Keep the valid bit on the free-running clock
    reg valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= in_valid;
        end
    end

    assign out_data  = data;
    assign out_valid = valid;

endmodule
