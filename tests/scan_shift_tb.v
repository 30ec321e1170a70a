// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

    parameter CHAINS = 8;
    parameter MAX_CHAINS = 64;
    parameter PATTERN_CYCLES = 64;
    parameter PERIOD = 10.0;

    reg               clk;
    reg               test_mode;
    reg               scan_en;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    scan_shift_harness u_harness (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    integer chain_length [0:MAX_CHAINS-1];
    integer chain_inverts [0:MAX_CHAINS-1];
    integer errors [0:MAX_CHAINS-1];
    integer first_error [0:MAX_CHAINS-1];
    integer longest;
    integer cycles;
    integer cycle;
    integer chain;
    integer file;
    integer index;
    integer length;
    integer inversions;
    integer passed;
    integer failed;
    reg [1023:0] chains_file;
    reg expected;

    // Return the bit that enters a chain in a cycle: a 0011 flush, a word
    // that differs between chains, a run of ones, then zeros. The pattern
    // has few edges because each edge toggles the logic behind every flop.
    function pattern;
        input integer chain;
        input integer cycle;
        reg [31:0] word;
        begin
            word = 32'h9e3779b9 * (chain + 1);
            if (cycle < 0) begin
                pattern = 1'bx;
            end else if (cycle < 16) begin
                pattern = cycle[1];
            end else if (cycle < 48) begin
                pattern = word[cycle - 16];
            end else if (cycle < 56) begin
                pattern = 1'b1;
            end else begin
                pattern = 1'b0;
            end
        end
    endfunction

    always #(PERIOD / 2) clk = ~clk;

    initial begin
        // Read the traced chains
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("scan_shift_tb: FAIL, no +chains=FILE given");
            $fatal(1);
        end
        file = $fopen(chains_file, "r");
        if (file == 0) begin
            $display("scan_shift_tb: FAIL, cannot open %0s", chains_file);
            $fatal(1);
        end
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if ($fscanf(file, "%d %d %d\n", index, length, inversions) != 3 || index != chain) begin
                $display("scan_shift_tb: FAIL, %0s has no line for chain %0d", chains_file, chain);
                $fatal(1);
            end
            chain_length[chain] = length;
            chain_inverts[chain] = inversions % 2;
            errors[chain] = 0;
            first_error[chain] = -1;
            if (length > longest) begin
                longest = length;
            end
        end
        $fclose(file);
        cycles = longest + PATTERN_CYCLES;
        $display("scan_shift_tb: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

        // Shift with the pattern and compare each output with the input of length cycles before
        clk = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = {CHAINS{1'b0}};
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #(PERIOD / 4);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length[chain]) begin
                    expected = pattern(chain, cycle - chain_length[chain]) ^ chain_inverts[chain];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] == 0) begin
                            first_error[chain] = cycle;
                        end
                        errors[chain] = errors[chain] + 1;
                    end
                end
                scan_in[chain] = pattern(chain, cycle);
            end
            if (cycle % 100 == 0) begin
                $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
            end
            @(negedge clk);
        end

        // Report each chain
        passed = 0;
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (errors[chain] == 0) begin
                passed = passed + 1;
                $display("scan_shift_tb: chain %2d  %5d flops  %0s  PASS", chain, chain_length[chain],
                         chain_inverts[chain] ? "inverting" : "true     ");
            end else begin
                failed = failed + 1;
                $display("scan_shift_tb: chain %2d  %5d flops  %0s  FAIL, %0d wrong bits from cycle %0d", chain,
                         chain_length[chain], chain_inverts[chain] ? "inverting" : "true     ", errors[chain],
                         first_error[chain]);
            end
        end
        $display("scan_shift: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
