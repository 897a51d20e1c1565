// Partition jobs and clock enables

module vsr_job_arbiter (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              time_restart,
    input  logic              job_hold,

    // Ingress jobs (DROP, RELEASE)
    input  logic              ingress_request,
    input  logic [1:0]        ingress_partition,
    input  logic [2:0]        ingress_kind,
    input  logic [63:0]       ingress_data,
    output logic              ingress_grant,

    // Cancel jobs
    input  logic              cancel_active,
    input  logic              cancel_request,
    input  logic [1:0]        cancel_partition,
    input  logic [63:0]       cancel_data_a,
    output logic              cancel_grant,
    input  logic              cancel_second,
    input  logic [63:0]       cancel_data_b,

    // BURST jobs
    input  logic              dispatch_active,
    input  logic [1:0]        dispatch_partition,
    input  logic              dispatch_request,
    input  logic [63:0]       dispatch_data,
    output logic              dispatch_grant,

    // Partition state
    input  logic [3:0]        correlator_busy,
    input  logic [3:0]        cancel_busy,
    input  logic [3:0]        sts_fin_valid,
    input  logic [3:0]        sts_cancel_done,
    output logic [3:0]        flush_sent,
    output logic [3:0]        flush_pending,
    output logic [3:0]        partition_blank,

    // Job outputs
    output logic [3:0]        job_valid,
    output logic [3:0][2:0]   job_kind,
    output logic [3:0][63:0]  job_data,

    // Root clock gate enables
    output logic [3:0]        part_clk_en,
    output logic              cancel_clk_en
);

    import vsr_control_pkg::*;

    // Wake partitions ahead of their jobs
    logic [3:0] wake;
    logic [3:0] awake;
    logic [3:0][1:0] enable_age;

    always_comb begin
        for (int part = 0; part < 4; part++) begin
            wake[part] = flush_pending[part]
                || (ingress_request && ingress_partition == 2'(part))
                || (cancel_active && cancel_partition == 2'(part))
                || (dispatch_active && dispatch_partition == 2'(part));
            awake[part] = enable_age[part] == 2'd3;
        end
    end

    // Grant one job source per cycle. CANCEL_B always follows CANCEL_A,
    // and no other job starts while the canceller holds the bus.
    logic [3:0] flush_go;
    logic [3:0] blocked;
    logic [3:0] settled;
    logic       any_flush;

    always_comb begin
        for (int part = 0; part < 4; part++) begin
            blocked[part] = flush_pending[part] || !awake[part];
            settled[part] = !blocked[part] && !partition_blank[part];
        end
        flush_go = (cancel_second || job_hold) ? 4'd0 : (flush_pending & awake);
        any_flush = flush_go != 4'd0;
        ingress_grant = !cancel_second && !job_hold && !any_flush
            && ingress_request && !blocked[ingress_partition];
        cancel_grant = !cancel_second && !job_hold && !any_flush && !ingress_grant
            && cancel_request && settled[cancel_partition];
        dispatch_grant = !cancel_second && !job_hold && !any_flush && !ingress_grant && !cancel_grant
            && dispatch_request && settled[dispatch_partition];
    end

    // Select the one job word of this cycle and register it, then route it
    // to its partition
    logic        data_valid;
    logic [1:0]  data_partition;
    logic [2:0]  data_kind;
    logic [63:0] data_word;

    always_comb begin
        data_valid = 1'b1;
        data_partition = dispatch_partition;
        data_kind = vsr_pkg::JOB_BURST;
        data_word = dispatch_data;
        if (cancel_second) begin
            data_partition = cancel_partition;
            data_kind = vsr_pkg::JOB_CANCEL_B;
            data_word = cancel_data_b;
        end else if (ingress_grant) begin
            data_partition = ingress_partition;
            data_kind = ingress_kind;
            data_word = ingress_data;
        end else if (cancel_grant) begin
            data_partition = cancel_partition;
            data_kind = vsr_pkg::JOB_CANCEL_A;
            data_word = cancel_data_a;
        end else if (!dispatch_grant) begin
            data_valid = 1'b0;
        end
    end

    logic        job_word_valid;
    logic [1:0]  job_partition;
    logic [2:0]  job_word_kind;
    logic [63:0] job_word;
    logic [3:0]  flush_job;
    logic        word_clk;

    vsr_clock_gate u_word_gate (
        .clk(clk),
        .enable(data_valid || !rst_n),
        .test_enable(test_mode),
        .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            job_partition <= 2'd0;
            job_word_kind <= vsr_pkg::JOB_BURST;
            job_word <= '0;
        end else begin
            job_partition <= data_partition;
            job_word_kind <= data_kind;
            job_word <= data_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_word_valid <= 1'b0;
            flush_job <= '0;
        end else begin
            job_word_valid <= data_valid;
            flush_job <= flush_go;
        end
    end

    always_comb begin
        for (int part = 0; part < 4; part++) begin
            job_valid[part] = 1'b0;
            job_kind[part] = vsr_pkg::JOB_BURST;
            job_data[part] = '0;
            if (flush_job[part]) begin
                job_valid[part] = 1'b1;
                job_kind[part] = vsr_pkg::JOB_FLUSH;
            end
            if (job_word_valid && job_partition == 2'(part)) begin
                job_valid[part] = 1'b1;
                job_kind[part] = job_word_kind;
                job_data[part] = job_word;
            end
        end
    end

    assign flush_sent = flush_go;

    // Track FLUSH and ignore stale status after it
    logic [3:0][3:0] blank_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_pending <= '0;
            blank_count <= '0;
        end else begin
            for (int part = 0; part < 4; part++) begin
                if (time_restart) begin
                    flush_pending[part] <= 1'b1;
                end else if (flush_go[part]) begin
                    flush_pending[part] <= 1'b0;
                end
                // Count the blank from the cycle that the FLUSH leaves the job register
                if (flush_go[part]) begin
                    blank_count[part] <= 4'(FLUSH_BLANK + 1);
                end else if (blank_count[part] != 4'd0) begin
                    blank_count[part] <= blank_count[part] - 4'd1;
                end
            end
        end
    end

    for (genvar part = 0; part < 4; part++) begin : g_blank
        assign partition_blank[part] = blank_count[part] != 4'd0;
    end

    // Keep each partition clock on while it works and for a tail after
    logic [3:0][6:0] tail;
    logic [6:0]      cancel_tail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= {4{7'(CLOCK_TAIL)}};
            part_clk_en <= '1;
            enable_age <= '0;
            cancel_tail <= 7'(CLOCK_TAIL);
            cancel_clk_en <= 1'b1;
        end else begin
            for (int part = 0; part < 4; part++) begin
                if (flush_go[part] || (data_valid && data_partition == 2'(part)) || sts_fin_valid[part]
                    || sts_cancel_done[part]) begin
                    tail[part] <= 7'(CLOCK_TAIL);
                end else if (tail[part] != 7'd0) begin
                    tail[part] <= tail[part] - 7'd1;
                end
                part_clk_en[part] <= wake[part] || correlator_busy[part] || cancel_busy[part]
                    || partition_blank[part] || tail[part] != 7'd0;
                if (!part_clk_en[part]) begin
                    enable_age[part] <= 2'd0;
                end else if (enable_age[part] != 2'd3) begin
                    enable_age[part] <= enable_age[part] + 2'd1;
                end
            end

            if (cancel_grant || sts_cancel_done != 4'd0) begin
                cancel_tail <= 7'(CLOCK_TAIL);
            end else if (cancel_tail != 7'd0) begin
                cancel_tail <= cancel_tail - 7'd1;
            end
            cancel_clk_en <= cancel_active || cancel_busy != 4'd0 || cancel_tail != 7'd0;
        end
    end

endmodule
