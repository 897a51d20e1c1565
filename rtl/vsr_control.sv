// Descriptor link and burst scheduler

module vsr_control (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              desc_in_valid,
    output logic              desc_in_ready,
    input  logic [63:0]       desc_in_data,
    output logic              desc_out_valid,
    input  logic              desc_out_ready,
    output logic [63:0]       desc_out_data,
    input  logic [16:0]       wr_ptr,
    input  logic [16:0]       oldest_word,
    input  logic              window_started,
    input  logic              time_moved,
    input  logic              time_restart,
    input  logic              restart_smp,
    output logic [3:0]        job_valid,
    output logic [3:0][2:0]   job_kind,
    output logic [3:0][63:0]  job_data,
    input  logic              job_hold,
    output logic [11:0]       lag16,
    output logic [11:0]       lag64,
    output logic [11:0]       lag256,
    input  logic [3:0]        sts_fin_valid,
    input  logic [3:0][1:0]   sts_fin_status,
    input  logic [3:0][7:0]   sts_fin_index,
    input  logic [3:0]        sts_cancel_done,
    input  logic [3:0]        sts_cancel_error,
    input  logic [3:0][8:0]   sts_ring_wr,
    output logic [3:0]        seg_valid,
    output logic [3:0][16:0]  seg_lo,
    output logic [3:0][16:0]  seg_hi,
    output logic              lead_valid,
    output logic [1:0]        lead_partition,
    output logic [3:0]        part_clk_en,
    output logic              cancel_clk_en
);

    import vsr_control_pkg::*;

    // Table SRAM requesters
    logic        ingress_sram_request;
    logic        ingress_sram_write;
    logic [7:0]  ingress_sram_address;
    logic [63:0] ingress_sram_write_data;
    logic        ingress_sram_grant;
    logic        dispatch_sram_request;
    logic        dispatch_sram_write;
    logic [7:0]  dispatch_sram_address;
    logic [63:0] dispatch_sram_write_data;
    logic        dispatch_sram_grant;
    logic        cancel_sram_request;
    logic [7:0]  cancel_sram_address;
    logic        cancel_sram_grant;
    logic        report_sram_request;
    logic [7:0]  report_sram_address;
    logic        report_sram_grant;
    logic        scan_sram_request;
    logic        scan_sram_grant;
    logic [7:0]  scan_index;

    // Table SRAM port. Ingress always wins, so that a packet never waits
    // for the SRAM; the other requesters take turns.
    logic [3:0]  background_request;
    logic [3:0]  background_grant;
    logic [1:0]  turn;
    logic        table_enable;
    logic        table_write;
    logic [7:0]  table_address;
    logic [63:0] table_write_data;
    logic [63:0] table_read_raw;
    logic [63:0] table_read_data;
    logic        table_read_issued;

    assign background_request = {scan_sram_request, report_sram_request, cancel_sram_request, dispatch_sram_request};

    always_comb begin
        logic [1:0] candidate;
        background_grant = 4'd0;
        for (int step = 3; step >= 0; step--) begin
            candidate = turn + 2'(step);
            if (!ingress_sram_request && background_request[candidate]) begin
                background_grant = 4'd0;
                background_grant[candidate] = 1'b1;
            end
        end
    end

    assign ingress_sram_grant = ingress_sram_request;
    assign dispatch_sram_grant = background_grant[0];
    assign cancel_sram_grant = background_grant[1];
    assign report_sram_grant = background_grant[2];
    assign scan_sram_grant = background_grant[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= 2'd0;
        end else if (background_grant != 4'd0) begin
            turn <= turn + 2'd1;
        end
    end

    always_comb begin
        table_enable = ingress_sram_request || background_grant != 4'd0;
        table_write = 1'b0;
        table_address = scan_index;
        table_write_data = dispatch_sram_write_data;
        if (ingress_sram_request) begin
            table_write = ingress_sram_write;
            table_address = ingress_sram_address;
            table_write_data = ingress_sram_write_data;
        end else if (background_grant[0]) begin
            table_write = dispatch_sram_write;
            table_address = dispatch_sram_address;
        end else if (background_grant[1]) begin
            table_address = cancel_sram_address;
        end else if (background_grant[2]) begin
            table_address = report_sram_address;
        end
    end

    vsr_sram_table u_table (
        .clk(clk),
        .enable(table_enable),
        .write(table_write),
        .addr(table_address),
        .wdata(table_write_data),
        .rdata(table_read_raw)
    );

    // Register read data right after the macro
    logic read_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read_issued <= 1'b0;
        end else begin
            table_read_issued <= table_enable && !table_write;
        end
    end

    vsr_clock_gate u_read_gate (
        .clk(clk),
        .enable(table_read_issued),
        .test_enable(test_mode),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read_data <= '0;
        end else begin
            table_read_data <= table_read_raw;
        end
    end

    // Entry state
    logic [255:0]      free_mask;
    logic [2:0][255:0] wait_mask;
    logic [255:0]      report_mask;
    logic              entry_valid;
    logic [1:0]        entry_op;
    logic [7:0]        entry_index;
    logic [1:0]        entry_factor;
    logic              entry_free;
    logic              commit_valid;
    logic [7:0]        commit_index;
    logic              report_valid;
    logic [1:0]        report_op;
    logic [7:0]        report_index;
    logic              report_busy;
    logic [7:0]        report_query_index;
    logic              report_query_hit;
    logic              ingress_claim;
    logic              ingress_read;
    logic [7:0]        ingress_read_index;
    logic              ingress_used;
    logic [1:0]        ingress_stage;
    logic              ingress_closing;
    logic              report_read;
    logic [7:0]        report_read_index;
    logic              report_read_grant;
    logic              report_accept;
    logic [1:0]        report_aux;
    logic              scan_read;
    logic              scan_read_grant;
    logic              scan_candidate;
    logic              commit_held;
    logic              commit_pending;
    logic              wait_removed;
    logic [8:0]        used_count;
    logic              free_write;
    logic              mask_write;
    logic              report_write;
    logic [3:0]        partition_blank;
    logic [3:0]        flush_pending;

    vsr_entry_table u_entries (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .flush(time_restart),
        .ingress_valid(entry_valid),
        .ingress_op(entry_op),
        .ingress_index(entry_index),
        .ingress_factor(entry_factor),
        .ingress_free(entry_free),
        .ingress_waiting(wait_removed),
        .dispatch_valid(commit_valid),
        .dispatch_index(commit_index),
        .dispatch_held(commit_held),
        .dispatch_pending(commit_pending),
        .fin_valid(sts_fin_valid & ~partition_blank & ~flush_pending),
        .fin_index(sts_fin_index),
        .fin_status(sts_fin_status),
        .report_valid(report_valid),
        .report_op(report_op),
        .report_index(report_index),
        .report_busy(report_busy),
        .cancel_query_index(report_query_index),
        .cancel_query_hit(report_query_hit),
        .free_mask(free_mask),
        .wait_mask(wait_mask),
        .report_mask(report_mask),
        .ingress_claim(ingress_claim),
        .ingress_read(ingress_read),
        .ingress_read_index(ingress_read_index),
        .ingress_used(ingress_used),
        .ingress_stage(ingress_stage),
        .ingress_closing(ingress_closing),
        .report_read(report_read),
        .report_read_index(report_read_index),
        .report_read_grant(report_read_grant),
        .report_accept(report_accept),
        .report_aux(report_aux),
        .scan_read(scan_read),
        .scan_read_index(scan_index),
        .scan_read_grant(scan_read_grant),
        .scan_candidate(scan_candidate),
        .used_count(used_count),
        .free_write(free_write),
        .mask_write(mask_write),
        .report_write(report_write)
    );

    // Lowest free entry
    logic       free_found;
    logic [7:0] free_index;

    vsr_find_first u_free_search (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .refresh(free_write),
        .request(free_mask),
        .found(free_found),
        .index(free_index)
    );

    // Ingress
    logic        hold_valid;
    logic        hold_active;
    logic [7:0]  hold_index;
    logic        lock_valid;
    logic [7:0]  lock_index;
    logic        enqueue_valid;
    cancel_t     enqueue_cancel;
    logic        queue_full;
    logic [7:0]  ingress_query_index;
    logic        ingress_query_hit;
    logic        expire_valid;
    logic [7:0]  expire_index;
    logic [3:0]  expire_generation;
    logic        expire_taken;
    logic [6:0]  error_increment;
    logic        config_write;
    logic        config_read;
    logic [7:0]  config_address;
    logic [31:0] config_write_data;
    logic [31:0] config_read_data;
    logic        read_busy;
    logic        ingress_job_request;
    logic [1:0]  ingress_job_partition;
    logic [2:0]  ingress_job_kind;
    logic [63:0] ingress_job_data;
    logic        ingress_job_grant;
    logic        dispatch_enable;

    vsr_link_ingress u_ingress (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .time_restart(time_restart),
        .desc_in_valid(desc_in_valid),
        .desc_in_ready(desc_in_ready),
        .desc_in_data(desc_in_data),
        .wr_ptr(wr_ptr),
        .oldest_word(oldest_word),
        .window_started(window_started),
        .time_moved(time_moved),
        .free_found(free_found),
        .free_index(free_index),
        .sram_request(ingress_sram_request),
        .sram_write(ingress_sram_write),
        .sram_address(ingress_sram_address),
        .sram_write_data(ingress_sram_write_data),
        .sram_grant(ingress_sram_grant),
        .sram_read_data(table_read_data),
        .entry_valid(entry_valid),
        .entry_op(entry_op),
        .entry_index(entry_index),
        .entry_factor(entry_factor),
        .entry_free(entry_free),
        .port_claim(ingress_claim),
        .read_claim(ingress_read),
        .read_index(ingress_read_index),
        .read_used(ingress_used),
        .read_stage(ingress_stage),
        .read_closing(ingress_closing),
        .hold_valid(hold_valid),
        .hold_active(hold_active),
        .hold_index(hold_index),
        .dispatch_lock_valid(lock_valid),
        .dispatch_lock_index(lock_index),
        .wait_removed(wait_removed),
        .enqueue_valid(enqueue_valid),
        .enqueue_cancel(enqueue_cancel),
        .queue_full(queue_full),
        .cancel_query_index(ingress_query_index),
        .cancel_query_hit(ingress_query_hit),
        .expire_valid(expire_valid),
        .expire_index(expire_index),
        .error_increment(error_increment),
        .config_write(config_write),
        .config_read(config_read),
        .config_address(config_address),
        .config_data(config_write_data),
        .read_busy(read_busy),
        .ring_write(sts_ring_wr),
        .job_request(ingress_job_request),
        .job_partition(ingress_job_partition),
        .job_kind(ingress_job_kind),
        .job_data(ingress_job_data),
        .job_grant(ingress_job_grant)
    );

    // Registers
    vsr_config u_config (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .write(config_write),
        .address(config_address),
        .write_data(config_write_data),
        .read_data(config_read_data),
        .wr_ptr(wr_ptr),
        .oldest_word(oldest_word),
        .window_started(window_started),
        .used_count(used_count),
        .lag16(lag16),
        .lag64(lag64),
        .lag256(lag256),
        .dispatch_enable(dispatch_enable)
    );

    // Error counts
    logic [6:0][6:0] error_count;
    logic            error_pending;
    logic            error_taken;

    vsr_error_counters u_errors (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .increment(error_increment),
        .taken(error_taken),
        .count(error_count),
        .pending(error_pending)
    );

    // Cancels
    logic        scan_query_hit;
    logic        cancel_issue_active;
    logic        cancel_job_request;
    logic [1:0]  cancel_job_partition;
    logic [63:0] cancel_job_data_a;
    logic        cancel_job_grant;
    logic        cancel_job_second;
    logic [63:0] cancel_job_data_b;
    logic [3:0]  cancel_busy;
    logic        done_valid;
    logic [7:0]  done_index;
    logic [3:0]  done_generation;
    logic [7:0]  done_first;
    logic        done_error;
    logic        done_taken;

    vsr_cancel_queue u_cancels (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .flush(time_restart),
        .enqueue_valid(enqueue_valid),
        .enqueue_cancel(enqueue_cancel),
        .queue_full(queue_full),
        .ingress_query_index(ingress_query_index),
        .ingress_query_hit(ingress_query_hit),
        .report_query_index(report_query_index),
        .report_query_hit(report_query_hit),
        .scan_query_index(scan_index),
        .scan_query_hit(scan_query_hit),
        .sram_request(cancel_sram_request),
        .sram_address(cancel_sram_address),
        .sram_grant(cancel_sram_grant),
        .sram_read_data(table_read_data),
        .partition_blank(partition_blank),
        .issue_active(cancel_issue_active),
        .job_request(cancel_job_request),
        .job_partition(cancel_job_partition),
        .job_data_a(cancel_job_data_a),
        .job_grant(cancel_job_grant),
        .job_second(cancel_job_second),
        .job_data_b(cancel_job_data_b),
        .sts_cancel_done(sts_cancel_done),
        .sts_cancel_error(sts_cancel_error),
        .cancel_busy(cancel_busy),
        .seg_valid(seg_valid),
        .seg_lo(seg_lo),
        .seg_hi(seg_hi),
        .lead_valid(lead_valid),
        .lead_partition(lead_partition),
        .done_valid(done_valid),
        .done_index(done_index),
        .done_generation(done_generation),
        .done_first(done_first),
        .done_error(done_error),
        .done_taken(done_taken)
    );

    // Dispatch
    logic        dispatch_job_request;
    logic [1:0]  dispatch_job_partition;
    logic [63:0] dispatch_job_data;
    logic        dispatch_job_grant;
    logic [3:0]  correlator_busy;
    logic [3:0]  flush_sent;

    vsr_dispatch u_dispatch (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .flush(time_restart),
        .enable(dispatch_enable),
        .wait_mask(wait_mask),
        .mask_write(mask_write),
        .wait_removed(wait_removed),
        .hold_valid(hold_valid),
        .hold_active(hold_active),
        .hold_index(hold_index),
        .lock_valid(lock_valid),
        .lock_index(lock_index),
        .sram_request(dispatch_sram_request),
        .sram_write(dispatch_sram_write),
        .sram_address(dispatch_sram_address),
        .sram_write_data(dispatch_sram_write_data),
        .sram_grant(dispatch_sram_grant),
        .sram_read_data(table_read_data),
        .partition_blank(partition_blank),
        .flush_sent(flush_sent),
        .sts_fin_valid(sts_fin_valid),
        .job_request(dispatch_job_request),
        .job_partition(dispatch_job_partition),
        .job_data(dispatch_job_data),
        .job_grant(dispatch_job_grant),
        .correlator_busy(correlator_busy),
        .commit_valid(commit_valid),
        .commit_index(commit_index),
        .commit_held(commit_held),
        .commit_pending(commit_pending)
    );

    // Expiry scan
    vsr_expiry_scan u_scan (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .flush(time_restart),
        .active(used_count != 9'd0),
        .time_moved(time_moved),
        .wr_ptr(wr_ptr),
        .scan_index(scan_index),
        .scan_read(scan_read),
        .scan_read_grant(scan_read_grant),
        .scan_candidate(scan_candidate),
        .cancel_hit(scan_query_hit),
        .hold_valid(hold_valid),
        .hold_index(hold_index),
        .sram_request(scan_sram_request),
        .sram_grant(scan_sram_grant),
        .sram_read_data(table_read_data),
        .expire_valid(expire_valid),
        .expire_index(expire_index),
        .expire_generation(expire_generation),
        .expire_taken(expire_taken)
    );

    // Egress
    vsr_link_egress u_egress (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .time_restart(time_restart),
        .desc_out_valid(desc_out_valid),
        .desc_out_ready(desc_out_ready),
        .desc_out_data(desc_out_data),
        .oldest_word(oldest_word),
        .window_started(window_started),
        .restart_smp(restart_smp),
        .config_read(config_read),
        .config_address(config_address),
        .config_read_data(config_read_data),
        .read_busy(read_busy),
        .error_count(error_count),
        .error_pending(error_pending),
        .error_taken(error_taken),
        .ring_write(sts_ring_wr),
        .ring_settled(flush_pending == 4'd0 && partition_blank == 4'd0),
        .done_valid(done_valid),
        .done_index(done_index),
        .done_generation(done_generation),
        .done_first(done_first),
        .done_error(done_error),
        .done_taken(done_taken),
        .expire_valid(expire_valid),
        .expire_index(expire_index),
        .expire_generation(expire_generation),
        .expire_taken(expire_taken),
        .report_mask(report_mask),
        .report_write(report_write),
        .report_read(report_read),
        .report_read_index(report_read_index),
        .report_read_grant(report_read_grant),
        .report_accept(report_accept),
        .report_aux(report_aux),
        .hold_valid(hold_valid),
        .hold_index(hold_index),
        .sram_request(report_sram_request),
        .sram_address(report_sram_address),
        .sram_grant(report_sram_grant),
        .sram_read_data(table_read_data),
        .report_valid(report_valid),
        .report_op(report_op),
        .report_index(report_index),
        .report_busy(report_busy)
    );

    // Partition jobs and clock enables
    vsr_job_arbiter u_jobs (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .time_restart(time_restart),
        .job_hold(job_hold),
        .ingress_request(ingress_job_request),
        .ingress_partition(ingress_job_partition),
        .ingress_kind(ingress_job_kind),
        .ingress_data(ingress_job_data),
        .ingress_grant(ingress_job_grant),
        .cancel_active(cancel_issue_active),
        .cancel_request(cancel_job_request),
        .cancel_partition(cancel_job_partition),
        .cancel_data_a(cancel_job_data_a),
        .cancel_grant(cancel_job_grant),
        .cancel_second(cancel_job_second),
        .cancel_data_b(cancel_job_data_b),
        .dispatch_active(lock_valid),
        .dispatch_partition(dispatch_job_partition),
        .dispatch_request(dispatch_job_request),
        .dispatch_data(dispatch_job_data),
        .dispatch_grant(dispatch_job_grant),
        .correlator_busy(correlator_busy),
        .cancel_busy(cancel_busy),
        .sts_fin_valid(sts_fin_valid),
        .sts_cancel_done(sts_cancel_done),
        .flush_sent(flush_sent),
        .flush_pending(flush_pending),
        .partition_blank(partition_blank),
        .job_valid(job_valid),
        .job_kind(job_kind),
        .job_data(job_data),
        .part_clk_en(part_clk_en),
        .cancel_clk_en(cancel_clk_en)
    );

endmodule
