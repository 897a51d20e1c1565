// Reset release four-state testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam realtime RESET_LENGTH = 200.0;
    localparam realtime SMP_PERIOD = 32.552;

    // Recover for eight periods of the slowest clock, which covers both synchronizer stages of every reset and the
    // crossings of each reset into the other domains.
    localparam realtime RECOVERY = 8 * SMP_PERIOD;
    localparam realtime WATCH = 2000.0;

    logic clk_core = 1'b0;
    logic clk_smp = 1'b0;
    logic clk_dec = 1'b0;
    logic clk_scan = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_smp_n = 1'b0;
    logic rst_dec_n = 1'b0;

    always #(8.333 / 2.0) clk_core = ~clk_core;
    always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
    always #(10.0 / 2.0) clk_dec = ~clk_dec;
    always #(40.0 / 2.0) clk_scan = ~clk_scan;

    // Control outputs
    logic        desc_in_ready;
    logic        desc_out_valid;

    // Data outputs, reported but not judged
    logic [7:0]  scan_out;
    logic [63:0] desc_out_data;
    logic [31:0] sym_rd_data [4];

    vsr_top dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_smp(clk_smp),
        .rst_smp_n(rst_smp_n),
        .clk_dec(clk_dec),
        .rst_dec_n(rst_dec_n),
        .clk_scan(clk_scan),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out),
        .smp_valid(1'b0),
        .smp_i(8'd0),
        .smp_q(8'd0),
        .desc_in_valid(1'b0),
        .desc_in_ready(desc_in_ready),
        .desc_in_data(64'd0),
        .desc_out_valid(desc_out_valid),
        .desc_out_ready(1'b0),
        .desc_out_data(desc_out_data),
        .dec0_sym_rd_en(1'b0),
        .dec0_sym_rd_addr(8'd0),
        .dec0_sym_rd_data(sym_rd_data[0]),
        .dec0_enc_wr_en(1'b0),
        .dec0_enc_wr_addr(8'd0),
        .dec0_enc_wr_data(16'd0),
        .dec1_sym_rd_en(1'b0),
        .dec1_sym_rd_addr(8'd0),
        .dec1_sym_rd_data(sym_rd_data[1]),
        .dec1_enc_wr_en(1'b0),
        .dec1_enc_wr_addr(8'd0),
        .dec1_enc_wr_data(16'd0),
        .dec2_sym_rd_en(1'b0),
        .dec2_sym_rd_addr(8'd0),
        .dec2_sym_rd_data(sym_rd_data[2]),
        .dec2_enc_wr_en(1'b0),
        .dec2_enc_wr_addr(8'd0),
        .dec2_enc_wr_data(16'd0),
        .dec3_sym_rd_en(1'b0),
        .dec3_sym_rd_addr(8'd0),
        .dec3_sym_rd_data(sym_rd_data[3]),
        .dec3_enc_wr_en(1'b0),
        .dec3_enc_wr_addr(8'd0),
        .dec3_enc_wr_data(16'd0)
    );

    int      misses = 0;
    bit      watching = 1'b0;
    realtime released;

    bit      seen [2] = '{1'b0, 1'b0};

    // Check one control output and count its first miss
    task automatic judge(int index, string name, logic value);
        if ($isunknown(value) && !seen[index]) begin
            $display("RESET FAIL %s is %b at %0.3f ns, %0.3f ns after release", name, value, $realtime,
                     $realtime - released);
            seen[index] = 1'b1;
            misses++;
        end
    endtask

    // Watch the control outputs on both edges of the fastest clock
    always @(posedge clk_dec or negedge clk_dec) begin
        if (watching) begin
            judge(0, "desc_in_ready", desc_in_ready);
            judge(1, "desc_out_valid", desc_out_valid);
        end
    end

    // Report one output's value and the count of its unknown bits
    function automatic void show(string name, logic [63:0] value, int width, bit judged);
        int unknown = 0;
        for (int b = 0; b < width; b++) begin
            if ($isunknown(value[b])) begin
                unknown++;
            end
        end
        $display("reset: %-18s %-8s %2d bits, %2d unknown, value %0h", name, judged ? "judged" : "reported", width,
                 unknown, value & ((64'd1 << width) - 64'd1));
    endfunction

    initial begin
        $display("reset: all resets low for %0.1f ns with every clock running", RESET_LENGTH);
        #(RESET_LENGTH + 3.1);
        rst_core_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_dec_n = 1'b1;
        released = $realtime;
        $display("reset: released at %0.3f ns, judging from %0.3f ns", released, released + RECOVERY);

        #(RECOVERY);
        watching = 1'b1;
        show("desc_in_ready", 64'(desc_in_ready), 1, 1'b1);
        show("desc_out_valid", 64'(desc_out_valid), 1, 1'b1);
        show("desc_out_data", desc_out_data, 64, 1'b0);
        show("scan_out", 64'(scan_out), 8, 1'b0);
        for (int p = 0; p < 4; p++) begin
            show($sformatf("dec%0d_sym_rd_data", p), 64'(sym_rd_data[p]), 32, 1'b0);
        end

        #(WATCH);
        watching = 1'b0;
        $display("reset: watched the control outputs for %0.1f ns more", WATCH);
        if (misses > 0) begin
            $fatal(1, "%0d control outputs unknown after reset", misses);
        end
        $display("RESET PASS");
        $finish;
    end

endmodule
