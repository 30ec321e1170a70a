// Pipelined sorting network of 8-bit values
module sorting_network #(
    parameter W = 16
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           in_valid,
    input  wire [8*W-1:0] in_values,
    output wire           out_valid,
    output wire [8*W-1:0] out_values
);

    // Batcher odd-even merge sort on 16 positions: 10 layers, a register after every second one
    localparam SIZE   = 16;
    localparam LAYERS = 10;
    localparam STAGES = 5;

    // Compare partner of a position in one layer (the position itself when it passes through)
    function is_lower;
        input integer position;
        input integer span;
        input integer block;
        integer first;
        begin
            first = span % block;
            is_lower = (position >= first)
                     && (((position - first) % (2 * span)) < span)
                     && (position + span < SIZE)
                     && ((position / (2 * block)) == ((position + span) / (2 * block)));
        end
    endfunction

    function integer partner;
        input integer layer;
        input integer position;
        integer block;
        integer span;
        integer count;
        integer layer_block;
        integer layer_span;
        begin
            count = 0;
            layer_block = 1;
            layer_span = 1;
            for (block = 1; block < SIZE; block = block * 2) begin
                for (span = block; span >= 1; span = span / 2) begin
                    if (count == layer) begin
                        layer_block = block;
                        layer_span = span;
                    end
                    count = count + 1;
                end
            end

            partner = position;
            if (is_lower(position, layer_span, layer_block)) begin
                partner = position + layer_span;
            end else if (position >= layer_span) begin
                if (is_lower(position - layer_span, layer_span, layer_block)) begin
                    partner = position - layer_span;
                end
            end
        end
    endfunction

    // Less-than as a tree of bit pairs, to keep two compare layers within one cycle
    function less_than;
        input [7:0] left;
        input [7:0] right;
        reg   [7:0] below;
        reg   [7:0] equal;
        integer level;
        integer i;
        begin
            below = ~left & right;
            equal = ~(left ^ right);
            for (level = 1; level < 8; level = level * 2) begin
                for (i = 0; i < 8; i = i + 2 * level) begin
                    below[i] = below[i+level] | (equal[i+level] & below[i]);
                    equal[i] = equal[i+level] & equal[i];
                end
            end
            less_than = below[0];
        end
    endfunction

    // Pad to 16 inputs with the largest value
    wire [8*SIZE*(LAYERS+1)-1:0] network;

    generate
        if (W < SIZE) begin : g_pad
            assign network[8*SIZE-1:0] = {{(SIZE-W){8'hff}}, in_values};
        end else begin : g_full
            assign network[8*SIZE-1:0] = in_values;
        end
    endgenerate

    // Stage valid bits
    reg [STAGES:1] stage_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= {STAGES{1'b0}};
        end else begin
            stage_valid <= {stage_valid[STAGES-1:1], in_valid};
        end
    end

    wire [STAGES-1:0] stage_enable;

    assign stage_enable = {stage_valid[STAGES-1:1], in_valid};

    // Compare and exchange
    genvar layer;
    genvar position;

    generate
        for (layer = 0; layer < LAYERS; layer = layer + 1) begin : g_layer
            wire [8*SIZE-1:0] layer_in;
            wire [8*SIZE-1:0] layer_out;
            wire [SIZE-1:0]   swap;

            assign layer_in = network[8*SIZE*layer +: 8*SIZE];

            for (position = 0; position < SIZE; position = position + 1) begin : g_position
                localparam integer OTHER = partner(layer, position);

                if (OTHER > position) begin : g_lower
                    assign swap[position] = less_than(layer_in[8*OTHER +: 8], layer_in[8*position +: 8]);
                    assign layer_out[8*position +: 8] = swap[position] ? layer_in[8*OTHER +: 8] : layer_in[8*position +: 8];
                end else if (OTHER < position) begin : g_upper
                    assign swap[position] = 1'b0;
                    assign layer_out[8*position +: 8] = swap[OTHER] ? layer_in[8*OTHER +: 8] : layer_in[8*position +: 8];
                end else begin : g_pass
                    assign swap[position] = 1'b0;
                    assign layer_out[8*position +: 8] = layer_in[8*position +: 8];
                end
            end

            if (layer % 2 == 1) begin : g_register
                wire stage_clk;
                reg [8*SIZE-1:0] stage_values;

                clock_gate u_stage_gate (
                    .clk       (clk),
                    .enable    (stage_enable[layer / 2]),
                    .rst_n     (rst_n),
                    .scan_en   (scan_en),
                    .gated_clk (stage_clk)
                );

                always @(posedge stage_clk) begin
                    stage_values <= layer_out;
                end

                assign network[8*SIZE*(layer+1) +: 8*SIZE] = stage_values;
            end else begin : g_through
                assign network[8*SIZE*(layer+1) +: 8*SIZE] = layer_out;
            end
        end
    endgenerate

    assign out_valid  = stage_valid[STAGES];
    assign out_values = network[8*SIZE*LAYERS +: 8*W];

endmodule
