// Despreader partition

module vsr_despreader #(
    parameter int NUM_CORR = vsr_pkg::NUM_CORR
) (
    // North edge: clocks, resets and test
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,

    // Window reads
    output logic        win_rd_valid,
    output logic [11:0] win_rd_addr,
    input  logic [2:0]  win_rd_bank,
    input  logic [63:0] win_rd_data,

    // Replica words
    output logic        rep_valid,
    output logic [63:0] rep_data,

    // Jobs and broadcast state
    input  logic        job_valid,
    input  logic [2:0]  job_kind,
    input  logic [63:0] job_data,
    input  logic [16:0] job_wr_ptr,
    input  logic [11:0] job_lag16,
    input  logic [11:0] job_lag64,
    input  logic [11:0] job_lag256,

    // Status
    output logic        sts_fin_valid,
    output logic [1:0]  sts_fin_status,
    output logic [7:0]  sts_fin_index,
    output logic        sts_cancel_ready,
    output logic        sts_cancel_done,
    output logic        sts_cancel_error,
    output logic [8:0]  sts_ring_wr,

    // South edge: decoder
    input  logic        clk_dec,
    input  logic        rst_dec_n,
    input  logic        dec_sym_rd_en,
    input  logic [7:0]  dec_sym_rd_addr,
    output logic [31:0] dec_sym_rd_data,
    input  logic        dec_enc_wr_en,
    input  logic [7:0]  dec_enc_wr_addr,
    input  logic [15:0] dec_enc_wr_data
);

    // Registered inputs
    logic        job_valid_q;
    logic [2:0]  job_kind_q;
    logic [63:0] job_data_q;
    logic [16:0] job_wr_ptr_q;
    logic [11:0] job_lag16_q;
    logic [11:0] job_lag64_q;
    logic [11:0] job_lag256_q;
    logic [2:0]  win_rd_bank_q;
    logic [63:0] win_rd_data_q;

    // Job control
    logic [NUM_CORR-1:0] load;
    logic [17:0] load_seed;
    logic [17:0] load_start;
    logic [1:0]  load_quarter;
    logic [1:0]  load_factor;
    logic [3:0]  load_shift;
    logic [7:0]  load_last_symbol;
    logic [7:0]  load_index;
    logic        drop;
    logic [7:0]  drop_index;
    logic [NUM_CORR-1:0] overwritten;
    logic        flush;
    logic        release_valid;
    logic [8:0]  release_pointer;
    logic        request_valid;
    logic [11:0] request_address;
    logic        word_valid;
    logic        word_first;
    logic [16:0] word_index;

    // Grid broadcast
    logic        grid_valid;
    logic [16:0] grid_word;
    logic [7:0][8:0] grid_sum;
    logic [7:0][8:0] grid_difference;
    logic [2:0]  grid_usable;
    logic        grid_old;

    // Correlator state and output registers
    logic [NUM_CORR-1:0]       corr_running;
    logic [NUM_CORR-1:0]       corr_free;
    logic [NUM_CORR-1:0]       corr_decline;
    logic [NUM_CORR-1:0][1:0]  corr_factor;
    logic [NUM_CORR-1:0][16:0] corr_next_word;
    logic [NUM_CORR-1:0]       entry_valid;
    logic [NUM_CORR-1:0]       entry_taken;
    logic [NUM_CORR-1:0]       entry_last;
    logic [NUM_CORR-1:0]       entry_abort;
    logic [NUM_CORR-1:0]       entry_dropped;
    logic [NUM_CORR-1:0][17:0] entry_sum_i;
    logic [NUM_CORR-1:0][17:0] entry_sum_q;
    logic [NUM_CORR-1:0][7:0]  entry_index;
    logic [NUM_CORR-1:0][3:0]  entry_shift;

    // Symbol output
    logic        ring_full;
    logic [8:0]  ring_write_pointer;
    logic        finish_valid;
    logic [1:0]  finish_status;
    logic [7:0]  finish_index;

    // Replica generator
    logic        replica_valid;
    logic [63:0] replica_data;
    logic        cancel_ready;
    logic        cancel_done;
    logic        cancel_error;

    // Register every core input
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            job_valid_q <= 1'b0;
            job_kind_q <= '0;
            job_data_q <= '0;
            job_wr_ptr_q <= '0;
            job_lag16_q <= '0;
            job_lag64_q <= '0;
            job_lag256_q <= '0;
            win_rd_bank_q <= '0;
            win_rd_data_q <= '0;
        end else begin
            job_valid_q <= job_valid;
            job_kind_q <= job_kind;
            job_data_q <= job_data;
            job_wr_ptr_q <= job_wr_ptr;
            job_lag16_q <= job_lag16;
            job_lag64_q <= job_lag64;
            job_lag256_q <= job_lag256;
            win_rd_bank_q <= win_rd_bank;
            win_rd_data_q <= win_rd_data;
        end
    end

    vsr_job_control #(
        .NUM_CORR(NUM_CORR)
    ) u_job_control (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .job_valid(job_valid_q),
        .job_kind(job_kind_q),
        .job_data(job_data_q),
        .job_wr_ptr(job_wr_ptr_q),
        .job_lag16(job_lag16_q),
        .job_lag64(job_lag64_q),
        .job_lag256(job_lag256_q),
        .read_bank(win_rd_bank_q),
        .corr_running(corr_running),
        .corr_free(corr_free),
        .corr_decline(corr_decline),
        .corr_factor(corr_factor),
        .corr_next_word(corr_next_word),
        .ring_full(ring_full),
        .load(load),
        .load_seed(load_seed),
        .load_start(load_start),
        .load_quarter(load_quarter),
        .load_factor(load_factor),
        .load_shift(load_shift),
        .load_last_symbol(load_last_symbol),
        .load_index(load_index),
        .drop(drop),
        .drop_index(drop_index),
        .overwritten(overwritten),
        .flush(flush),
        .release_valid(release_valid),
        .release_pointer(release_pointer),
        .request_valid(request_valid),
        .request_address(request_address),
        .word_valid(word_valid),
        .word_first(word_first),
        .word_index(word_index)
    );

    vsr_interpolator u_interpolator (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .flush(flush),
        .word_valid(word_valid),
        .word_first(word_first),
        .word_index(word_index),
        .word_data(win_rd_data_q),
        .wr_ptr(job_wr_ptr_q),
        .lag16(job_lag16_q),
        .lag64(job_lag64_q),
        .lag256(job_lag256_q),
        .grid_valid(grid_valid),
        .grid_word(grid_word),
        .grid_sum(grid_sum),
        .grid_difference(grid_difference),
        .grid_usable(grid_usable),
        .grid_old(grid_old)
    );

    for (genvar c = 0; c < NUM_CORR; c++) begin : g_corr
        vsr_correlator u_correlator (
            .clk(clk_core),
            .rst_n(rst_core_n),
            .test_mode(test_mode),
            .flush(flush),
            .load(load[c]),
            .load_seed(load_seed),
            .load_start(load_start),
            .load_quarter(load_quarter),
            .load_factor(load_factor),
            .load_shift(load_shift),
            .load_last_symbol(load_last_symbol),
            .load_index(load_index),
            .drop(drop),
            .drop_index(drop_index),
            .overwritten(overwritten[c]),
            .grid_valid(grid_valid),
            .grid_word(grid_word),
            .grid_sum(grid_sum),
            .grid_difference(grid_difference),
            .grid_usable(grid_usable),
            .grid_old(grid_old),
            .running(corr_running[c]),
            .free(corr_free[c]),
            .factor(corr_factor[c]),
            .next_word(corr_next_word[c]),
            .decline(corr_decline[c]),
            .entry_valid(entry_valid[c]),
            .entry_taken(entry_taken[c]),
            .entry_last(entry_last[c]),
            .entry_abort(entry_abort[c]),
            .entry_dropped(entry_dropped[c]),
            .entry_sum_i(entry_sum_i[c]),
            .entry_sum_q(entry_sum_q[c]),
            .entry_index(entry_index[c]),
            .entry_shift(entry_shift[c])
        );
    end

    vsr_symbol_output #(
        .NUM_CORR(NUM_CORR)
    ) u_symbol_output (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .flush(flush),
        .entry_valid(entry_valid),
        .entry_last(entry_last),
        .entry_abort(entry_abort),
        .entry_dropped(entry_dropped),
        .entry_sum_i(entry_sum_i),
        .entry_sum_q(entry_sum_q),
        .entry_index(entry_index),
        .entry_shift(entry_shift),
        .entry_taken(entry_taken),
        .release_valid(release_valid),
        .release_pointer(release_pointer),
        .ring_full(ring_full),
        .ring_write_pointer(ring_write_pointer),
        .finish_valid(finish_valid),
        .finish_status(finish_status),
        .finish_index(finish_index),
        .clk_dec(clk_dec),
        .rst_dec_n(rst_dec_n),
        .dec_sym_rd_en(dec_sym_rd_en),
        .dec_sym_rd_addr(dec_sym_rd_addr),
        .dec_sym_rd_data(dec_sym_rd_data)
    );

    vsr_replica u_replica (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .job_valid(job_valid_q),
        .job_kind(job_kind_q),
        .job_data(job_data_q),
        .rep_valid(replica_valid),
        .rep_data(replica_data),
        .cancel_ready(cancel_ready),
        .cancel_done(cancel_done),
        .cancel_error(cancel_error),
        .clk_dec(clk_dec),
        .rst_dec_n(rst_dec_n),
        .dec_enc_wr_en(dec_enc_wr_en),
        .dec_enc_wr_addr(dec_enc_wr_addr),
        .dec_enc_wr_data(dec_enc_wr_data)
    );

    // Drive every core output from a register
    // Block finish reports while a flush is in the input register, because no
    // report of a flushed burst may follow the flush.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            win_rd_valid <= 1'b0;
            win_rd_addr <= '0;
            rep_valid <= 1'b0;
            rep_data <= '0;
            sts_fin_valid <= 1'b0;
            sts_fin_status <= '0;
            sts_fin_index <= '0;
            sts_cancel_ready <= 1'b0;
            sts_cancel_done <= 1'b0;
            sts_cancel_error <= 1'b0;
            sts_ring_wr <= '0;
        end else begin
            win_rd_valid <= request_valid;
            if (request_valid) begin
                win_rd_addr <= request_address;
            end
            rep_valid <= replica_valid;
            rep_data <= replica_data;
            sts_fin_valid <= finish_valid && !flush;
            sts_fin_status <= finish_status;
            sts_fin_index <= finish_index;
            sts_cancel_ready <= cancel_ready;
            sts_cancel_done <= cancel_done;
            sts_cancel_error <= cancel_error;
            sts_ring_wr <= ring_write_pointer;
        end
    end

    // Leave the scan chains to insertion
    assign scan_out = 2'b00;

endmodule
