// Burst receiver top level

module vsr_top (
    // Clocks and resets
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    input  logic        clk_dec,
    input  logic        rst_dec_n,
    input  logic        clk_scan,

    // Test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // Samples
    input  logic        smp_valid,
    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,

    // Descriptor link
    input  logic        desc_in_valid,
    output logic        desc_in_ready,
    input  logic [63:0] desc_in_data,
    output logic        desc_out_valid,
    input  logic        desc_out_ready,
    output logic [63:0] desc_out_data,

    // Decoder, partition 0
    input  logic        dec0_sym_rd_en,
    input  logic [7:0]  dec0_sym_rd_addr,
    output logic [31:0] dec0_sym_rd_data,
    input  logic        dec0_enc_wr_en,
    input  logic [7:0]  dec0_enc_wr_addr,
    input  logic [15:0] dec0_enc_wr_data,

    // Decoder, partition 1
    input  logic        dec1_sym_rd_en,
    input  logic [7:0]  dec1_sym_rd_addr,
    output logic [31:0] dec1_sym_rd_data,
    input  logic        dec1_enc_wr_en,
    input  logic [7:0]  dec1_enc_wr_addr,
    input  logic [15:0] dec1_enc_wr_data,

    // Decoder, partition 2
    input  logic        dec2_sym_rd_en,
    input  logic [7:0]  dec2_sym_rd_addr,
    output logic [31:0] dec2_sym_rd_data,
    input  logic        dec2_enc_wr_en,
    input  logic [7:0]  dec2_enc_wr_addr,
    input  logic [15:0] dec2_enc_wr_data,

    // Decoder, partition 3
    input  logic        dec3_sym_rd_en,
    input  logic [7:0]  dec3_sym_rd_addr,
    output logic [31:0] dec3_sym_rd_data,
    input  logic        dec3_enc_wr_en,
    input  logic [7:0]  dec3_enc_wr_addr,
    input  logic [15:0] dec3_enc_wr_data
);

    logic              core_clk;
    logic              smp_clk;
    logic              dec_clk;
    logic [3:0]        part_clk;
    logic              cancel_clk;
    logic              rst_core_sync_n;
    logic              rst_smp_sync_n;
    logic              rst_dec_sync_n;
    logic              smp_reset_core;
    logic              core_reset_smp;
    logic [2:0]        slot;

    // Partition ports
    logic [3:0]        part_win_rd_valid;
    logic [3:0][11:0]  part_win_rd_addr;
    logic [3:0][2:0]   part_win_rd_bank;
    logic [3:0][63:0]  part_win_rd_data;
    logic [3:0]        part_rep_valid;
    logic [3:0][63:0]  part_rep_data;
    logic [3:0]        part_job_valid;
    logic [3:0][2:0]   part_job_kind;
    logic [3:0][63:0]  part_job_data;
    logic [3:0][16:0]  part_job_wr_ptr;
    logic [3:0][11:0]  part_job_lag16;
    logic [3:0][11:0]  part_job_lag64;
    logic [3:0][11:0]  part_job_lag256;
    logic [3:0]        part_fin_valid;
    logic [3:0][1:0]   part_fin_status;
    logic [3:0][7:0]   part_fin_index;
    logic [3:0]        part_cancel_ready;
    logic [3:0]        part_cancel_done;
    logic [3:0]        part_cancel_error;
    logic [3:0][8:0]   part_ring_wr;
    logic [3:0][1:0]   part_scan_out;

    // Registered partition outputs
    logic [3:0]        win_rd_valid;
    logic [3:0][11:0]  win_rd_addr;
    logic [3:0]        rep_valid;
    logic [3:0][63:0]  rep_data;
    logic [3:0]        fin_valid;
    logic [3:0][1:0]   fin_status;
    logic [3:0][7:0]   fin_index;
    logic [3:0]        cancel_ready;
    logic [3:0]        cancel_done;
    logic [3:0]        cancel_error;
    logic [3:0][8:0]   ring_wr;

    // Scheduler
    logic [3:0]        ctrl_job_valid;
    logic [3:0][2:0]   ctrl_job_kind;
    logic [3:0][63:0]  ctrl_job_data;
    logic [11:0]       lag16;
    logic [11:0]       lag64;
    logic [11:0]       lag256;
    logic [3:0]        seg_valid;
    logic [3:0][16:0]  seg_lo;
    logic [3:0][16:0]  seg_hi;
    logic              lead_valid;
    logic [1:0]        lead_partition;
    logic [3:0]        part_clk_en;
    logic              cancel_clk_en;

    // Sample writer
    logic              writer_wr_valid;
    logic [11:0]       writer_wr_addr;
    logic [63:0]       writer_wr_data;
    logic [16:0]       wr_ptr;
    logic [16:0]       oldest_word;
    logic              window_started;
    logic              time_moved;
    logic              time_restart;
    logic              restart_smp;

    // Canceller
    logic              cancel_busy;
    logic              job_hold;
    logic [3:0]        go_valid;
    logic [63:0]       go_data;
    logic              cancel_rd_valid;
    logic [11:0]       cancel_rd_addr;
    logic [63:0]       cancel_rd_data;
    logic              cancel_wr_valid;
    logic [11:0]       cancel_wr_addr;
    logic [63:0]       cancel_wr_data;

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Clocks and resets
    vsr_clock_reset u_clock_reset (
        .clk_core(clk_core),
        .clk_smp(clk_smp),
        .clk_dec(clk_dec),
        .clk_scan(clk_scan),
        .test_mode(test_mode),
        .rst_core_n(rst_core_n),
        .rst_smp_n(rst_smp_n),
        .rst_dec_n(rst_dec_n),
        .part_clk_en(part_clk_en),
        .cancel_clk_en(cancel_clk_en),
        .cancel_busy(cancel_busy),
        .core_clk(core_clk),
        .smp_clk(smp_clk),
        .dec_clk(dec_clk),
        .part_clk(part_clk),
        .cancel_clk(cancel_clk),
        .rst_core_sync_n(rst_core_sync_n),
        .rst_smp_sync_n(rst_smp_sync_n),
        .rst_dec_sync_n(rst_dec_sync_n),
        .smp_reset_core(smp_reset_core),
        .core_reset_smp(core_reset_smp)
    );

    // Sample writer
    vsr_sample_writer u_writer (
        .test_mode(test_mode),
        .smp_clk(smp_clk),
        .rst_smp_n(rst_smp_sync_n),
        .core_reset_smp(core_reset_smp),
        .smp_valid(smp_valid),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .clk(core_clk),
        .rst_n(rst_core_sync_n),
        .smp_reset_core(smp_reset_core),
        .slot(slot),
        .wr_valid(writer_wr_valid),
        .wr_addr(writer_wr_addr),
        .wr_data(writer_wr_data),
        .wr_ptr(wr_ptr),
        .oldest_word(oldest_word),
        .window_started(window_started),
        .time_moved(time_moved),
        .time_restart(time_restart),
        .restart_smp(restart_smp)
    );

    // Window banks and crossbar
    vsr_window u_window (
        .clk(core_clk),
        .rst_n(rst_core_sync_n),
        .test_mode(test_mode),
        .slot(slot),
        .part_rd_valid(win_rd_valid),
        .part_rd_addr(win_rd_addr),
        .part_rd_data(part_win_rd_data),
        .cancel_rd_valid(cancel_rd_valid),
        .cancel_rd_addr(cancel_rd_addr),
        .cancel_rd_data(cancel_rd_data),
        .cancel_wr_valid(cancel_wr_valid),
        .cancel_wr_addr(cancel_wr_addr),
        .cancel_wr_data(cancel_wr_data),
        .writer_wr_valid(writer_wr_valid),
        .writer_wr_addr(writer_wr_addr),
        .writer_wr_data(writer_wr_data)
    );

    // Canceller
    vsr_canceller u_canceller (
        .clk(cancel_clk),
        .rst_n(rst_core_sync_n),
        .slot(slot),
        .cancel_ready(cancel_ready),
        .seg_valid(seg_valid),
        .seg_lo(seg_lo),
        .seg_hi(seg_hi),
        .lead_valid(lead_valid),
        .lead_partition(lead_partition),
        .busy(cancel_busy),
        .job_hold(job_hold),
        .go_valid(go_valid),
        .go_data(go_data),
        .rep_valid(rep_valid),
        .rep_data(rep_data),
        .rd_valid(cancel_rd_valid),
        .rd_addr(cancel_rd_addr),
        .rd_data(cancel_rd_data),
        .wr_valid(cancel_wr_valid),
        .wr_addr(cancel_wr_addr),
        .wr_data(cancel_wr_data)
    );

    // Scheduler and descriptor link
    vsr_control u_control (
        .clk(core_clk),
        .rst_n(rst_core_sync_n),
        .test_mode(test_mode),
        .desc_in_valid(desc_in_valid),
        .desc_in_ready(desc_in_ready),
        .desc_in_data(desc_in_data),
        .desc_out_valid(desc_out_valid),
        .desc_out_ready(desc_out_ready),
        .desc_out_data(desc_out_data),
        .wr_ptr(wr_ptr),
        .oldest_word(oldest_word),
        .window_started(window_started),
        .time_moved(time_moved),
        .time_restart(time_restart),
        .restart_smp(restart_smp),
        .job_valid(ctrl_job_valid),
        .job_kind(ctrl_job_kind),
        .job_data(ctrl_job_data),
        .job_hold(job_hold),
        .lag16(lag16),
        .lag64(lag64),
        .lag256(lag256),
        .sts_fin_valid(fin_valid),
        .sts_fin_status(fin_status),
        .sts_fin_index(fin_index),
        .sts_cancel_done(cancel_done),
        .sts_cancel_error(cancel_error),
        .sts_ring_wr(ring_wr),
        .seg_valid(seg_valid),
        .seg_lo(seg_lo),
        .seg_hi(seg_hi),
        .lead_valid(lead_valid),
        .lead_partition(lead_partition),
        .part_clk_en(part_clk_en),
        .cancel_clk_en(cancel_clk_en)
    );

    // Boundary registers, on each partition's gated clock
    for (genvar part = 0; part < 4; part++) begin : g_boundary
        vsr_boundary #(
            .PARTITION(part)
        ) u_boundary (
            .clk(part_clk[part]),
            .core_clk(core_clk),
            .rst_n(rst_core_sync_n),
            .slot(slot),
            .win_rd_valid(part_win_rd_valid[part]),
            .win_rd_addr(part_win_rd_addr[part]),
            .rep_valid(part_rep_valid[part]),
            .rep_data(part_rep_data[part]),
            .sts_fin_valid(part_fin_valid[part]),
            .sts_fin_status(part_fin_status[part]),
            .sts_fin_index(part_fin_index[part]),
            .sts_cancel_ready(part_cancel_ready[part]),
            .sts_cancel_done(part_cancel_done[part]),
            .sts_cancel_error(part_cancel_error[part]),
            .sts_ring_wr(part_ring_wr[part]),
            .win_rd_valid_q(win_rd_valid[part]),
            .win_rd_addr_q(win_rd_addr[part]),
            .rep_valid_q(rep_valid[part]),
            .rep_data_q(rep_data[part]),
            .sts_fin_valid_q(fin_valid[part]),
            .sts_fin_status_q(fin_status[part]),
            .sts_fin_index_q(fin_index[part]),
            .sts_cancel_ready_q(cancel_ready[part]),
            .sts_cancel_done_q(cancel_done[part]),
            .sts_cancel_error_q(cancel_error[part]),
            .sts_ring_wr_q(ring_wr[part]),
            .ctrl_job_valid(ctrl_job_valid[part]),
            .ctrl_job_kind(ctrl_job_kind[part]),
            .ctrl_job_data(ctrl_job_data[part]),
            .go_valid(go_valid[part]),
            .go_data(go_data),
            .wr_ptr(wr_ptr),
            .lag16(lag16),
            .lag64(lag64),
            .lag256(lag256),
            .win_rd_bank(part_win_rd_bank[part]),
            .job_valid(part_job_valid[part]),
            .job_kind(part_job_kind[part]),
            .job_data(part_job_data[part]),
            .job_wr_ptr(part_job_wr_ptr[part]),
            .job_lag16(part_job_lag16[part]),
            .job_lag64(part_job_lag64[part]),
            .job_lag256(part_job_lag256[part])
        );
    end

    // Despreader partitions
    vsr_despreader u_part0 (
        .clk_core(part_clk[0]),
        .rst_core_n(rst_core_sync_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(2'b00),
        .scan_out(part_scan_out[0]),
        .win_rd_valid(part_win_rd_valid[0]),
        .win_rd_addr(part_win_rd_addr[0]),
        .win_rd_bank(part_win_rd_bank[0]),
        .win_rd_data(part_win_rd_data[0]),
        .rep_valid(part_rep_valid[0]),
        .rep_data(part_rep_data[0]),
        .job_valid(part_job_valid[0]),
        .job_kind(part_job_kind[0]),
        .job_data(part_job_data[0]),
        .job_wr_ptr(part_job_wr_ptr[0]),
        .job_lag16(part_job_lag16[0]),
        .job_lag64(part_job_lag64[0]),
        .job_lag256(part_job_lag256[0]),
        .sts_fin_valid(part_fin_valid[0]),
        .sts_fin_status(part_fin_status[0]),
        .sts_fin_index(part_fin_index[0]),
        .sts_cancel_ready(part_cancel_ready[0]),
        .sts_cancel_done(part_cancel_done[0]),
        .sts_cancel_error(part_cancel_error[0]),
        .sts_ring_wr(part_ring_wr[0]),
        .clk_dec(dec_clk),
        .rst_dec_n(rst_dec_sync_n),
        .dec_sym_rd_en(dec0_sym_rd_en),
        .dec_sym_rd_addr(dec0_sym_rd_addr),
        .dec_sym_rd_data(dec0_sym_rd_data),
        .dec_enc_wr_en(dec0_enc_wr_en),
        .dec_enc_wr_addr(dec0_enc_wr_addr),
        .dec_enc_wr_data(dec0_enc_wr_data)
    );

    vsr_despreader u_part1 (
        .clk_core(part_clk[1]),
        .rst_core_n(rst_core_sync_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(2'b00),
        .scan_out(part_scan_out[1]),
        .win_rd_valid(part_win_rd_valid[1]),
        .win_rd_addr(part_win_rd_addr[1]),
        .win_rd_bank(part_win_rd_bank[1]),
        .win_rd_data(part_win_rd_data[1]),
        .rep_valid(part_rep_valid[1]),
        .rep_data(part_rep_data[1]),
        .job_valid(part_job_valid[1]),
        .job_kind(part_job_kind[1]),
        .job_data(part_job_data[1]),
        .job_wr_ptr(part_job_wr_ptr[1]),
        .job_lag16(part_job_lag16[1]),
        .job_lag64(part_job_lag64[1]),
        .job_lag256(part_job_lag256[1]),
        .sts_fin_valid(part_fin_valid[1]),
        .sts_fin_status(part_fin_status[1]),
        .sts_fin_index(part_fin_index[1]),
        .sts_cancel_ready(part_cancel_ready[1]),
        .sts_cancel_done(part_cancel_done[1]),
        .sts_cancel_error(part_cancel_error[1]),
        .sts_ring_wr(part_ring_wr[1]),
        .clk_dec(dec_clk),
        .rst_dec_n(rst_dec_sync_n),
        .dec_sym_rd_en(dec1_sym_rd_en),
        .dec_sym_rd_addr(dec1_sym_rd_addr),
        .dec_sym_rd_data(dec1_sym_rd_data),
        .dec_enc_wr_en(dec1_enc_wr_en),
        .dec_enc_wr_addr(dec1_enc_wr_addr),
        .dec_enc_wr_data(dec1_enc_wr_data)
    );

    vsr_despreader u_part2 (
        .clk_core(part_clk[2]),
        .rst_core_n(rst_core_sync_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(2'b00),
        .scan_out(part_scan_out[2]),
        .win_rd_valid(part_win_rd_valid[2]),
        .win_rd_addr(part_win_rd_addr[2]),
        .win_rd_bank(part_win_rd_bank[2]),
        .win_rd_data(part_win_rd_data[2]),
        .rep_valid(part_rep_valid[2]),
        .rep_data(part_rep_data[2]),
        .job_valid(part_job_valid[2]),
        .job_kind(part_job_kind[2]),
        .job_data(part_job_data[2]),
        .job_wr_ptr(part_job_wr_ptr[2]),
        .job_lag16(part_job_lag16[2]),
        .job_lag64(part_job_lag64[2]),
        .job_lag256(part_job_lag256[2]),
        .sts_fin_valid(part_fin_valid[2]),
        .sts_fin_status(part_fin_status[2]),
        .sts_fin_index(part_fin_index[2]),
        .sts_cancel_ready(part_cancel_ready[2]),
        .sts_cancel_done(part_cancel_done[2]),
        .sts_cancel_error(part_cancel_error[2]),
        .sts_ring_wr(part_ring_wr[2]),
        .clk_dec(dec_clk),
        .rst_dec_n(rst_dec_sync_n),
        .dec_sym_rd_en(dec2_sym_rd_en),
        .dec_sym_rd_addr(dec2_sym_rd_addr),
        .dec_sym_rd_data(dec2_sym_rd_data),
        .dec_enc_wr_en(dec2_enc_wr_en),
        .dec_enc_wr_addr(dec2_enc_wr_addr),
        .dec_enc_wr_data(dec2_enc_wr_data)
    );

    vsr_despreader u_part3 (
        .clk_core(part_clk[3]),
        .rst_core_n(rst_core_sync_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(2'b00),
        .scan_out(part_scan_out[3]),
        .win_rd_valid(part_win_rd_valid[3]),
        .win_rd_addr(part_win_rd_addr[3]),
        .win_rd_bank(part_win_rd_bank[3]),
        .win_rd_data(part_win_rd_data[3]),
        .rep_valid(part_rep_valid[3]),
        .rep_data(part_rep_data[3]),
        .job_valid(part_job_valid[3]),
        .job_kind(part_job_kind[3]),
        .job_data(part_job_data[3]),
        .job_wr_ptr(part_job_wr_ptr[3]),
        .job_lag16(part_job_lag16[3]),
        .job_lag64(part_job_lag64[3]),
        .job_lag256(part_job_lag256[3]),
        .sts_fin_valid(part_fin_valid[3]),
        .sts_fin_status(part_fin_status[3]),
        .sts_fin_index(part_fin_index[3]),
        .sts_cancel_ready(part_cancel_ready[3]),
        .sts_cancel_done(part_cancel_done[3]),
        .sts_cancel_error(part_cancel_error[3]),
        .sts_ring_wr(part_ring_wr[3]),
        .clk_dec(dec_clk),
        .rst_dec_n(rst_dec_sync_n),
        .dec_sym_rd_en(dec3_sym_rd_en),
        .dec_sym_rd_addr(dec3_sym_rd_addr),
        .dec_sym_rd_data(dec3_sym_rd_data),
        .dec_enc_wr_en(dec3_enc_wr_en),
        .dec_enc_wr_addr(dec3_enc_wr_addr),
        .dec_enc_wr_data(dec3_enc_wr_data)
    );

endmodule
