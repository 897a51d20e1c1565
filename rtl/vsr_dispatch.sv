// Burst dispatch to correlators

module vsr_dispatch (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,
    input  logic                flush,
    input  logic                enable,

    // Waiting entries by factor
    input  logic [2:0][255:0]   wait_mask,
    input  logic                mask_write,
    input  logic                wait_removed,

    // Exclusion against ingress
    input  logic                hold_valid,
    input  logic                hold_active,
    input  logic [7:0]          hold_index,
    output logic                lock_valid,
    output logic [7:0]          lock_index,

    // Table SRAM port
    output logic                sram_request,
    output logic                sram_write,
    output logic [7:0]          sram_address,
    output logic [63:0]         sram_write_data,
    input  logic                sram_grant,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0]         sram_read_data,
    // verilator lint_on UNUSEDSIGNAL

    // Partition jobs
    input  logic [3:0]          partition_blank,
    input  logic [3:0]          flush_sent,
    input  logic [3:0]          sts_fin_valid,
    output logic                job_request,
    output logic [1:0]          job_partition,
    output logic [63:0]         job_data,
    input  logic                job_grant,
    output logic [3:0]          correlator_busy,

    // Entry update
    output logic                commit_valid,
    output logic [7:0]          commit_index,
    input  logic                commit_held,
    input  logic                commit_pending
);

    import vsr_control_pkg::*;

    localparam int NUM_CORR = vsr_pkg::NUM_CORR;

    typedef enum logic [2:0] {
        D_IDLE,
        D_READ,
        D_WAIT,
        D_DATA,
        D_COMMIT,
        D_WRITE
    } dispatch_state_t;

    dispatch_state_t dispatch_state;

    // Search the lowest factor that has a waiting burst
    logic [1:0]   factor_any;
    logic [255:0] search_mask;
    logic         search_found;
    logic [7:0]   search_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_any <= '0;
        end else begin
            for (int factor = 0; factor < 2; factor++) begin
                factor_any[factor] <= |wait_mask[factor];
            end
        end
    end

    assign search_mask = factor_any[0] ? wait_mask[0] : (factor_any[1] ? wait_mask[1] : wait_mask[2]);

    // The search mask follows a table write twice, the second time through the factor flags
    logic mask_write_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_write_seen <= 1'b0;
        end else begin
            mask_write_seen <= mask_write;
        end
    end

    vsr_find_first u_search (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .refresh(mask_write || mask_write_seen),
        .request(search_mask),
        .found(search_found),
        .index(search_index)
    );

    // Count free correlators
    logic [3:0][5:0] credit;
    logic [3:0]      credit_available;
    logic [1:0]      partition_pick;
    logic            partition_found;

    always_comb begin
        partition_found = 1'b0;
        partition_pick = 2'd0;
        for (int part = 3; part >= 0; part--) begin
            credit_available[part] = credit[part] != 6'd0 && !partition_blank[part];
            if (credit_available[part]) begin
                partition_found = 1'b1;
                partition_pick = 2'(part);
            end
        end
    end

    // Step through one dispatch
    logic [1:0]  settle;
    logic [7:0]  entry_index;
    logic [1:0]  entry_partition;
    logic [63:2] entry_word;
    logic        start;
    logic        commit;

    assign start = dispatch_state == D_IDLE && enable && !flush && settle == 2'd0 && search_found
        && partition_found && !(hold_valid && hold_index == search_index);
    assign commit = job_request && job_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_state <= D_IDLE;
            settle <= 2'd0;
            entry_index <= 8'd0;
            entry_partition <= 2'd0;
        end else begin
            // Start the settle time once the table has taken the update
            if (settle != 2'd0 && !commit_pending) begin
                settle <= settle - 2'd1;
            end
            case (dispatch_state)
                D_IDLE: begin
                    if (start) begin
                        entry_index <= search_index;
                        entry_partition <= partition_pick;
                        dispatch_state <= D_READ;
                    end
                end
                D_READ: begin
                    if (sram_grant) begin
                        dispatch_state <= D_WAIT;
                    end
                end
                D_WAIT: dispatch_state <= D_DATA;
                D_DATA: dispatch_state <= sram_grant ? D_COMMIT : D_WRITE;
                D_WRITE: begin
                    if (sram_grant) begin
                        dispatch_state <= D_COMMIT;
                    end
                end
                D_COMMIT: begin
                    if (commit) begin
                        dispatch_state <= D_IDLE;
                        settle <= 2'd3;
                    end
                end
                default: dispatch_state <= D_IDLE;
            endcase

            // Let the search catch up after a waiting entry leaves. The
            // table writes the ingress's update a cycle after it is decided,
            // and a flush in its own cycle. The full count is never shortened,
            // since it may belong to a dispatch update still held.
            if (wait_removed) begin
                settle <= 2'd3;
            end
            if (flush) begin
                settle <= 2'd2;
            end
            if (flush) begin
                dispatch_state <= D_IDLE;
            end
        end
    end

    // Keep the entry's table word for the job
    logic word_clk;

    vsr_clock_gate u_word_gate (
        .clk(clk),
        .enable(dispatch_state == D_DATA),
        .test_enable(test_mode),
        .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_word <= '0;
        end else begin
            entry_word <= sram_read_data[63:2];
        end
    end

    // Keep credits per partition. A dispatch takes its credit a cycle after
    // the grant, which the settle time after a dispatch covers.
    logic       credit_taken;
    logic [1:0] credit_partition;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_taken <= 1'b0;
            credit_partition <= 2'd0;
        end else begin
            credit_taken <= commit;
            credit_partition <= entry_partition;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= {4{6'(NUM_CORR)}};
        end else begin
            for (int part = 0; part < 4; part++) begin
                if (flush_sent[part]) begin
                    credit[part] <= 6'(NUM_CORR);
                end else begin
                    credit[part] <= credit[part]
                        - 6'(credit_taken && credit_partition == 2'(part))
                        + 6'(sts_fin_valid[part] && !partition_blank[part] && credit[part] != 6'(NUM_CORR));
                end
            end
        end
    end

    for (genvar part = 0; part < 4; part++) begin : g_busy
        assign correlator_busy[part] = credit[part] != 6'(NUM_CORR);
    end

    // Read the entry, then write its partition back straight from the read
    // data, or from the kept word when the SRAM is taken
    logic write_back;

    assign write_back = dispatch_state == D_DATA || dispatch_state == D_WRITE;
    assign sram_request = (dispatch_state == D_READ || write_back) && !flush;
    assign sram_write = write_back;
    assign sram_address = entry_index;
    assign sram_write_data = {dispatch_state == D_DATA ? sram_read_data[63:2] : entry_word, entry_partition};

    // Ask for the job once the write-back is done, so that the job request
    // does not wait on the SRAM grant. Until the job is taken the entry
    // still waits, so no reader uses its partition.
    assign job_request = dispatch_state == D_COMMIT && !flush && !(hold_active && hold_index == entry_index);
    assign job_partition = entry_partition;
    assign job_data = {entry_word[WORD_SEED +: 18], entry_word[WORD_FACTOR +: 2], entry_word[WORD_START +: 18],
        entry_word[WORD_PHASE + 2 +: 2], entry_word[WORD_AMPLITUDE +: 8], entry_word[WORD_LENGTH +: 8], entry_index};

    assign lock_valid = dispatch_state != D_IDLE || commit_held;
    assign lock_index = entry_index;
    assign commit_valid = commit;
    assign commit_index = entry_index;

endmodule
