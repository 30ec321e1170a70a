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

    // Load the data only with a valid beat
    wire data_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (in_valid),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    reg [255:0] data;

    always @(posedge data_clk) begin
        data <= in_data;
    end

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
