// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int MAX_CHAINS = 8;
    localparam realtime HALF = 20.0;

    logic                  clk_scan = 1'b0;
    logic [MAX_CHAINS-1:0] scan_in = '0;
    logic [MAX_CHAINS-1:0] scan_out;

    int chains;
    int length [MAX_CHAINS];
    int invert [MAX_CHAINS];
    int mismatches [MAX_CHAINS];
    int compared [MAX_CHAINS];
    int first_miss [MAX_CHAINS];
    int longest = 0;
    int fill;
    int cycles;
    int failed = 0;
    bit expected;

    always #(HALF) clk_scan = ~clk_scan;

    // Shift with the tester's resets held high and every clock on the scan clock
`ifdef SCAN_TOP
    vsr_top dut (
        .clk_core(1'b0),
        .clk_smp(1'b0),
        .clk_dec(1'b0),
        .clk_scan(clk_scan),
        .rst_core_n(1'b1),
        .rst_smp_n(1'b1),
        .rst_dec_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in[7:0]),
        .scan_out(scan_out[7:0])
    );
`else
    vsr_despreader dut (
        .clk_core(clk_scan),
        .clk_dec(clk_scan),
        .rst_core_n(1'b1),
        .rst_dec_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in[1:0]),
        .scan_out(scan_out[1:0])
    );
    assign scan_out[MAX_CHAINS-1:2] = '0;
`endif

    // Bit n of the stimulus: a fill of ones, then 0011 repeating
    function automatic bit stimulus(int n);
        if (n <= fill) begin
            return 1'b1;
        end
        return ((n - fill - 1) % 4) >= 2;
    endfunction

    initial begin
        if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
            $display("SCAN FAIL no chain count given");
            $fatal(1);
        end
        for (int k = 0; k < chains; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
                !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
                $display("SCAN FAIL chain %0d has no length", k);
                $fatal(1);
            end
            if (length[k] > longest) begin
                longest = length[k];
            end
            mismatches[k] = 0;
            compared[k] = 0;
            first_miss[k] = -1;
        end

        // Fill every chain with ones before the pattern. A repeating 0011 alone cannot tell a chain four flops
        // short, but the first 0 after the fill must come out after exactly the chain's length.
        fill = longest;
        cycles = 2 * longest + 64;
        $display("scan: %0d chains, fill %0d cycles, pattern 0011 for %0d cycles", chains, fill, cycles - fill);
        @(negedge clk_scan);
        for (int n = 1; n <= cycles; n++) begin
            scan_in = '0;
            for (int k = 0; k < chains; k++) begin
                scan_in[k] = stimulus(n);
            end
            @(posedge clk_scan);
            @(negedge clk_scan);

            // After edge n the last flop holds input bit n - length + 1
            for (int k = 0; k < chains; k++) begin
                if (n >= length[k]) begin
                    expected = stimulus(n - length[k] + 1) ^ bit'(invert[k]);
                    compared[k]++;
                    if (scan_out[k] !== expected) begin
                        mismatches[k]++;
                        if (first_miss[k] < 0) begin
                            first_miss[k] = n;
                        end
                    end
                end
            end
            if (n % 1000 == 0) begin
                $display("scan: %0d of %0d cycles shifted", n, cycles);
            end
        end

        // Report each chain
        for (int k = 0; k < chains; k++) begin
            if (mismatches[k] == 0) begin
                $display("scan: chain %0d length %0d, %0d bits out after %0d cycles, all as shifted in", k, length[k],
                         compared[k], length[k]);
            end else begin
                $display("SCAN FAIL chain %0d length %0d, %0d of %0d bits differ, first after edge %0d", k, length[k],
                         mismatches[k], compared[k], first_miss[k]);
                failed++;
            end
        end
        if (failed > 0) begin
            $fatal(1, "%0d chains failed", failed);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
