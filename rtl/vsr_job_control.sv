// Despreader job control

module vsr_job_control #(
    parameter int NUM_CORR = vsr_pkg::NUM_CORR
) (
    input  logic                       clk,
    input  logic                       rst_n,

    // Registered partition inputs
    input  logic                       job_valid,
    input  logic [2:0]                 job_kind,
    input  logic [63:0]                job_data,
    input  logic [16:0]                job_wr_ptr,
    input  logic [11:0]                job_lag16,
    input  logic [11:0]                job_lag64,
    input  logic [11:0]                job_lag256,
    input  logic [2:0]                 read_bank,

    // Correlator state
    input  logic [NUM_CORR-1:0]        corr_running,
    input  logic [NUM_CORR-1:0]        corr_free,
    input  logic [NUM_CORR-1:0]        corr_decline,
    input  logic [NUM_CORR-1:0][1:0]   corr_factor,
    input  logic [NUM_CORR-1:0][16:0]  corr_next_word,
    input  logic                       ring_full,

    // Burst start, stop and flush
    output logic [NUM_CORR-1:0]        load,
    output logic [17:0]                load_seed,
    output logic [17:0]                load_start,
    output logic [1:0]                 load_quarter,
    output logic [1:0]                 load_factor,
    output logic [3:0]                 load_shift,
    output logic [7:0]                 load_last_symbol,
    output logic [7:0]                 load_index,
    output logic                       drop,
    output logic [7:0]                 drop_index,
    output logic [NUM_CORR-1:0]        overwritten,
    output logic                       flush,
    output logic                       release_valid,
    output logic [8:0]                 release_pointer,

    // Window reads
    output logic                       request_valid,
    output logic [11:0]                request_address,
    output logic                       word_valid,
    output logic                       word_first,
    output logic [16:0]                word_index
);

    import vsr_pkg::*;

    localparam int SLOT_BITS = $clog2(NUM_CORR);
    localparam int READ_STAGES = READ_LATENCY + 2;
    localparam logic [3:0] SETTLE_CYCLES = 4'd12;

    // Job decode
    logic                 job_burst;
    logic                 job_drop;
    logic                 job_release;
    logic                 job_flush;
    logic [NUM_CORR-1:0]  allocation;
    logic [7:0]           amplitude;
    logic [2:0]           exponent;
    logic [4:0]           scale_sum;
    logic [3:0]           shift;

    // Limits of use
    logic [16:0]          limit_16;
    logic [16:0]          limit_64;
    logic [16:0]          limit_256;
    logic [16:0]          newest_word;

    // Sweep end
    logic [2:0]           present;
    logic [12:0]          lag_candidate_16;
    logic [12:0]          lag_candidate_64;
    logic [12:0]          lag_candidate_256;
    logic [12:0]          lag_lower;
    logic [12:0]          nearest_lag;
    logic [16:0]          end_word;
    logic                 end_allowed;

    // Correlator scan
    logic [3:0]           settle;
    logic [SLOT_BITS-1:0] scan_slot;
    logic                 sample_valid;
    logic                 sample_last;
    logic [SLOT_BITS-1:0] sample_slot;
    logic                 sample_running;
    logic [1:0]           sample_factor;
    logic [16:0]          sample_word;
    logic [16:0]          sample_limit;
    logic                 sample_old;
    logic                 sample_eligible;
    logic                 sample_oldest;
    logic                 pass_any;
    logic [16:0]          pass_start;
    logic                 plan_valid;
    logic [16:0]          plan_start;

    // Sweep
    logic                 sweeping;
    logic                 first_pending;
    logic [16:0]          address;
    logic                 in_range;
    logic                 decline_seen;
    logic                 restart;
    logic                 stop;
    logic                 start;
    logic                 issue;
    logic                 invalidate;
    logic [16:0]          origin;
    logic [READ_STAGES-1:0] tag_valid;
    logic [READ_STAGES-1:0] tag_first;
    logic [16:0]          previous_index;

    // Decode the job word
    assign job_burst = job_valid && (job_kind == JOB_BURST);
    assign job_drop = job_valid && (job_kind == JOB_DROP);
    assign job_release = job_valid && (job_kind == JOB_RELEASE);
    assign job_flush = job_valid && (job_kind == JOB_FLUSH);

    // Pick the lowest free correlator
    assign allocation = corr_free & (~corr_free + 1'b1);

    // Derive the soft-symbol shift from factor and amplitude
    assign amplitude = job_data[23:16];
    always_comb begin
        exponent = 3'd0;
        for (int b = 1; b < 8; b++) begin
            if (amplitude[b]) begin
                exponent = 3'(b);
            end
        end
    end
    assign scale_sum = {2'b00, job_data[45:44], 1'b0} + {2'b00, exponent};
    assign shift = (scale_sum < 5'd2) ? 4'd0 : 4'(scale_sum - 5'd2);

    // Act on the job in the cycle after it is sampled
    assign load = job_burst ? allocation : '0;
    assign load_seed = job_data[63:46];
    assign load_factor = job_data[45:44];
    assign load_start = job_data[43:26];
    assign load_quarter = job_data[25:24];
    assign load_shift = shift;
    assign load_last_symbol = job_data[15:8] - 8'd1;
    assign load_index = job_data[7:0];
    assign drop = job_drop;
    assign drop_index = job_data[7:0];
    assign flush = job_flush;
    assign release_valid = job_release;
    assign release_pointer = job_data[8:0];

    // Compute the limits of use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit_16 <= '0;
            limit_64 <= '0;
            limit_256 <= '0;
            newest_word <= '0;
        end else begin
            limit_16 <= job_wr_ptr - 17'd2 - {5'd0, job_lag16};
            limit_64 <= job_wr_ptr - 17'd2 - {5'd0, job_lag64};
            limit_256 <= job_wr_ptr - 17'd2 - {5'd0, job_lag256};
            newest_word <= job_wr_ptr - 17'd1;
        end
    end

    // Find the last word that a running factor may use
    assign lag_candidate_16 = {!present[0], job_lag16};
    assign lag_candidate_64 = {!present[1], job_lag64};
    assign lag_candidate_256 = {!present[2], job_lag256};
    assign lag_lower = (lag_candidate_16 < lag_candidate_64) ? lag_candidate_16 : lag_candidate_64;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present <= '0;
            nearest_lag <= '1;
            end_word <= '0;
            end_allowed <= 1'b0;
        end else begin
            for (int f = 0; f < 3; f++) begin
                present[f] <= 1'b0;
                for (int c = 0; c < NUM_CORR; c++) begin
                    if (corr_running[c] && (corr_factor[c] == 2'(f))) begin
                        present[f] <= 1'b1;
                    end
                end
            end
            nearest_lag <= (lag_candidate_256 < lag_lower) ? lag_candidate_256 : lag_lower;
            end_word <= newest_word - {5'd0, nearest_lag[11:0]};
            end_allowed <= !nearest_lag[12];
        end
    end

    // Scan the correlators one per cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= SETTLE_CYCLES;
            scan_slot <= '0;
            sample_valid <= 1'b0;
            sample_last <= 1'b0;
            sample_slot <= '0;
            sample_running <= 1'b0;
            sample_factor <= '0;
            sample_word <= '0;
        end else if (invalidate) begin
            settle <= SETTLE_CYCLES;
            scan_slot <= '0;
            sample_valid <= 1'b0;
        end else if (settle != 4'd0) begin
            settle <= settle - 4'd1;
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= 1'b1;
            sample_last <= (scan_slot == SLOT_BITS'(NUM_CORR - 1));
            sample_slot <= scan_slot;
            sample_running <= corr_running[scan_slot];
            sample_factor <= corr_factor[scan_slot];
            sample_word <= corr_next_word[scan_slot];
            scan_slot <= (scan_slot == SLOT_BITS'(NUM_CORR - 1)) ? '0 : scan_slot + 1'b1;
        end
    end

    // Check the sampled correlator
    assign sample_limit = (sample_factor == 2'd0) ? limit_16 : (sample_factor == 2'd1) ? limit_64 : limit_256;
    assign sample_old = sample_running && ($signed(newest_word - sample_word) >= 17'sd4032);
    assign sample_eligible = sample_valid && sample_running && !sample_old && ($signed(sample_limit - sample_word) >= 17'sd0);
    assign sample_oldest = !pass_any || ($signed(sample_word - pass_start) < 17'sd0);

    // Keep the oldest word needed in this pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_any <= 1'b0;
            pass_start <= '0;
            plan_valid <= 1'b0;
            plan_start <= '0;
            overwritten <= '0;
        end else if (invalidate) begin
            pass_any <= 1'b0;
            plan_valid <= 1'b0;
            overwritten <= '0;
        end else begin
            overwritten <= '0;
            if (sample_valid && sample_old) begin
                overwritten[sample_slot] <= 1'b1;
            end
            if (sample_valid && sample_last) begin
                pass_any <= 1'b0;
                plan_valid <= pass_any || sample_eligible;
                plan_start <= (sample_eligible && sample_oldest) ? sample_word : pass_start;
            end else begin
                if (sample_eligible) begin
                    pass_any <= 1'b1;
                end
                if (sample_eligible && sample_oldest) begin
                    pass_start <= sample_word;
                end
                if (start) begin
                    plan_valid <= 1'b0;
                end
            end
        end
    end

    // Run the sweep
    // The sweep ends at the last usable word, on a declined word, and when a
    // new burst or a flush arrives; the scan then settles and plans afresh.
    assign in_range = end_allowed && ($signed(end_word - address) >= 17'sd0);
    assign decline_seen = |corr_decline;
    assign restart = (|load) || flush;
    assign stop = sweeping && (!in_range || decline_seen || restart);
    assign start = !sweeping && plan_valid && !ring_full && !restart;
    assign issue = sweeping && !stop && (address[2:0] == read_bank);
    assign invalidate = stop || restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping <= 1'b0;
            first_pending <= 1'b0;
            address <= '0;
            origin <= '0;
        end else if (stop) begin
            sweeping <= 1'b0;
        end else if (start) begin
            sweeping <= 1'b1;
            first_pending <= 1'b1;
            address <= plan_start - 17'd1;
            origin <= plan_start - 17'd1;
        end else if (issue) begin
            first_pending <= 1'b0;
            address <= address + 17'd1;
        end
    end

    assign request_valid = issue;
    assign request_address = address[11:0];

    // Follow each read to its data
    // Mark only the first word of a sweep and count the rest from the sweep
    // origin, because words of a sweep arrive in consecutive cycles. Sweeps
    // start further apart than the read latency, which keeps the origin valid.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
            tag_first <= '0;
            previous_index <= '0;
        end else begin
            tag_valid <= flush ? '0 : {tag_valid[READ_STAGES-2:0], issue};
            tag_first <= {tag_first[READ_STAGES-2:0], first_pending};
            previous_index <= word_index;
        end
    end

    assign word_valid = tag_valid[READ_STAGES-1];
    assign word_first = tag_first[READ_STAGES-1];
    assign word_index = word_first ? origin : previous_index + 17'd1;

endmodule
