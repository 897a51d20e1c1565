// Clock and reset control

module vsr_clock_reset (
    input  logic       clk_core,
    input  logic       clk_smp,
    input  logic       clk_dec,
    input  logic       clk_scan,
    input  logic       test_mode,
    input  logic       rst_core_n,
    input  logic       rst_smp_n,
    input  logic       rst_dec_n,
    input  logic [3:0] part_clk_en,
    input  logic       cancel_clk_en,
    input  logic       cancel_busy,
    output logic       core_clk,
    output logic       smp_clk,
    output logic       dec_clk,
    output logic [3:0] part_clk,
    output logic       cancel_clk,
    output logic       rst_core_sync_n,
    output logic       rst_smp_sync_n,
    output logic       rst_dec_sync_n,
    output logic       smp_reset_core,
    output logic       core_reset_smp
);

    logic [4:0] open_count;
    logic [3:0] part_enable;
    logic       cancel_enable;

    // Select the scan clock in test mode
    vsr_clock_mux u_core_mux (
        .functional_clk(clk_core),
        .scan_clk(clk_scan),
        .test_mode(test_mode),
        .clk(core_clk)
    );

    vsr_clock_mux u_smp_mux (
        .functional_clk(clk_smp),
        .scan_clk(clk_scan),
        .test_mode(test_mode),
        .clk(smp_clk)
    );

    vsr_clock_mux u_dec_mux (
        .functional_clk(clk_dec),
        .scan_clk(clk_scan),
        .test_mode(test_mode),
        .clk(dec_clk)
    );

    // Synchronize each reset in its own domain
    vsr_reset_sync u_core_reset (
        .clk(core_clk),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(rst_core_sync_n)
    );

    vsr_reset_sync u_smp_reset (
        .clk(smp_clk),
        .rst_in_n(rst_smp_n),
        .test_mode(test_mode),
        .rst_out_n(rst_smp_sync_n)
    );

    vsr_reset_sync u_dec_reset (
        .clk(dec_clk),
        .rst_in_n(rst_dec_n),
        .test_mode(test_mode),
        .rst_out_n(rst_dec_sync_n)
    );

    // Carry each reset between the core and sample domains
    vsr_sync u_smp_reset_core (
        .clk(core_clk),
        .rst_n(rst_core_sync_n),
        .async_in(~rst_smp_sync_n),
        .sync_out(smp_reset_core)
    );

    vsr_sync u_core_reset_smp (
        .clk(smp_clk),
        .rst_n(rst_smp_sync_n),
        .async_in(~rst_core_sync_n),
        .sync_out(core_reset_smp)
    );

    // Keep the root gates open through a core reset and 16 cycles after it
    always_ff @(posedge core_clk or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            open_count <= 5'd16;
        end else if (open_count != 5'd0) begin
            open_count <= open_count - 5'd1;
        end
    end

    // Register the gate enables
    always_ff @(posedge core_clk or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            part_enable <= 4'hf;
            cancel_enable <= 1'b1;
        end else begin
            part_enable <= part_clk_en | {4{open_count != 5'd0}};
            cancel_enable <= cancel_clk_en | cancel_busy | (open_count != 5'd0);
        end
    end

    // Gate the partition and canceller clocks at the root
    vsr_clock_gate u_gate_part0 (
        .clk(core_clk),
        .enable(part_enable[0]),
        .test_enable(test_mode),
        .gated_clk(part_clk[0])
    );

    vsr_clock_gate u_gate_part1 (
        .clk(core_clk),
        .enable(part_enable[1]),
        .test_enable(test_mode),
        .gated_clk(part_clk[1])
    );

    vsr_clock_gate u_gate_part2 (
        .clk(core_clk),
        .enable(part_enable[2]),
        .test_enable(test_mode),
        .gated_clk(part_clk[2])
    );

    vsr_clock_gate u_gate_part3 (
        .clk(core_clk),
        .enable(part_enable[3]),
        .test_enable(test_mode),
        .gated_clk(part_clk[3])
    );

    vsr_clock_gate u_gate_cancel (
        .clk(core_clk),
        .enable(cancel_enable),
        .test_enable(test_mode),
        .gated_clk(cancel_clk)
    );

endmodule
