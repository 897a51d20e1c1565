// Descriptor link ingress

module vsr_link_ingress (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_mode,
    input  logic                          time_restart,

    // Link
    input  logic                          desc_in_valid,
    output logic                          desc_in_ready,
    input  logic [63:0]                   desc_in_data,

    // Time base
    input  logic [16:0]                   wr_ptr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [16:0]                   oldest_word,
    // verilator lint_on UNUSEDSIGNAL
    input  logic                          window_started,
    input  logic                          time_moved,

    // Free entry search
    input  logic                          free_found,
    input  logic [7:0]                    free_index,

    // Table SRAM port
    output logic                          sram_request,
    output logic                          sram_write,
    output logic [7:0]                    sram_address,
    output logic [63:0]                   sram_write_data,
    input  logic                          sram_grant,
    input  logic [63:0]                   sram_read_data,

    // Entry updates and reads
    output logic                          entry_valid,
    output logic [1:0]                    entry_op,
    output logic [7:0]                    entry_index,
    output logic [1:0]                    entry_factor,
    output logic                          entry_free,
    output logic                          port_claim,
    output logic                          read_claim,
    output logic [7:0]                    read_index,
    input  logic                          read_used,
    input  logic [1:0]                    read_stage,
    input  logic                          read_closing,

    // Exclusion against other table users
    output logic                          hold_valid,
    output logic                          hold_active,
    output logic [7:0]                    hold_index,
    input  logic                          dispatch_lock_valid,
    input  logic [7:0]                    dispatch_lock_index,
    output logic                          wait_removed,

    // Cancel queue
    output logic                          enqueue_valid,
    output vsr_control_pkg::cancel_t      enqueue_cancel,
    input  logic                          queue_full,
    output logic [7:0]                    cancel_query_index,
    input  logic                          cancel_query_hit,

    // Pending expiry report
    input  logic                          expire_valid,
    input  logic [7:0]                    expire_index,

    // Errors
    output logic [6:0]                    error_increment,

    // Registers
    output logic                          config_write,
    output logic                          config_read,
    output logic [7:0]                    config_address,
    output logic [31:0]                   config_data,
    input  logic                          read_busy,

    // Soft-symbol rings
    input  logic [3:0][8:0]               ring_write,

    // Partition jobs
    output logic                          job_request,
    output logic [1:0]                    job_partition,
    output logic [2:0]                    job_kind,
    output logic [63:0]                   job_data,
    input  logic                          job_grant
);

    import vsr_control_pkg::*;

    typedef enum logic [2:0] {
        S_IDLE,
        S_C0,
        S_C1,
        S_C2,
        S_C3,
        S_JOB
    } state_t;

    state_t      state;
    state_t      state_next;
    logic [63:0] packet;
    logic        ready;
    logic        abort;

    // Packet fields
    logic [1:0]  packet_type;
    logic [1:0]  command;
    logic        is_burst;
    logic        is_config;
    logic        is_cancel;
    logic        is_drop;
    logic        is_release;
    logic [7:0]  packet_index;
    logic [3:0]  packet_generation;

    assign packet_type = packet[63:62];
    assign command = packet[61:60];
    assign is_burst = packet_type == vsr_pkg::IN_BURST;
    assign is_config = packet_type == vsr_pkg::IN_CONFIG;
    assign is_cancel = packet_type == vsr_pkg::IN_COMMAND && command == vsr_pkg::CMD_CANCEL;
    assign is_drop = packet_type == vsr_pkg::IN_COMMAND && command == vsr_pkg::CMD_DROP;
    assign is_release = packet_type == vsr_pkg::IN_COMMAND && command == vsr_pkg::CMD_RELEASE;
    assign packet_index = packet[59:52];
    assign packet_generation = packet[51:48];

    // Register time base bounds
    logic [17:0] newest_chip;
    logic [15:0] oldest_chip;
    logic [17:0] usable_bound;
    logic [17:0] age_bound;

    logic time_clk;

    vsr_clock_gate u_time_gate (
        .clk(clk),
        .enable(time_moved || !rst_n),
        .test_enable(test_mode),
        .gated_clk(time_clk)
    );

    always_ff @(posedge time_clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_chip <= '0;
            oldest_chip <= '0;
            usable_bound <= '0;
            age_bound <= '0;
        end else begin
            newest_chip <= {wr_ptr, 1'b0} - 18'd1;
            oldest_chip <= {oldest_word[14:0], 1'b0};
            usable_bound <= {wr_ptr, 1'b0} - 18'd6;
            age_bound <= 18'd7166 - {wr_ptr, 1'b0};
        end
    end

    // Generation prefetch for the lowest free entry. The table SRAM keeps
    // each entry's generation across rst_core_n, so every allocation reads it.
    logic [1:0]  settle;
    logic        prefetch_loaded;
    logic [7:0]  prefetch_index;
    logic [3:0]  prefetch_generation;
    logic [7:0]  prefetch_issue_index;
    logic [1:0]  prefetch_flight;
    logic        prefetch_match;
    logic        prefetch_ready;
    logic        prefetch_want;
    logic        prefetch_granted;
    logic        fsm_sram_request;
    logic        allocate;

    assign prefetch_match = prefetch_loaded && prefetch_index == free_index;
    assign prefetch_ready = settle == 2'd0 && (!free_found || prefetch_match);
    assign prefetch_want = settle == 2'd0 && free_found && !prefetch_match && prefetch_flight == 2'd0;
    assign prefetch_granted = prefetch_want && !fsm_sram_request && sram_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'd0;
            prefetch_loaded <= 1'b0;
            prefetch_index <= 8'd0;
            prefetch_generation <= 4'd0;
            prefetch_issue_index <= 8'd0;
            prefetch_flight <= 2'd0;
        end else if (allocate) begin
            // Drop any read in flight, it may return the old generation
            settle <= 2'd2;
            prefetch_loaded <= 1'b0;
            prefetch_flight <= 2'd0;
        end else begin
            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
            prefetch_flight <= {prefetch_flight[0], prefetch_granted};
            if (prefetch_granted) begin
                prefetch_issue_index <= free_index;
                prefetch_loaded <= 1'b0;
            end
            if (prefetch_flight[1]) begin
                prefetch_loaded <= 1'b1;
                prefetch_index <= prefetch_issue_index;
                prefetch_generation <= sram_read_data[WORD_GENERATION +: 4] + 4'd1;
            end
        end
    end

    // Check a BURST against the window
    logic [16:0] burst_age_wide;
    logic [15:0] burst_age;
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] burst_from_oldest;
    // verilator lint_on UNUSEDSIGNAL
    logic        burst_bad_now;
    logic        burst_late_now;
    logic [1:0]  burst_upper_now;
    logic        burst_bad;
    logic        burst_late;
    logic        burst_full;
    logic [1:0]  burst_upper;
    logic [7:0]  burst_index;
    logic [3:0]  burst_generation;

    assign burst_age_wide = {1'b0, newest_chip[15:0]} - {1'b0, packet[41:26]};
    assign burst_age = burst_age_wide[15:0];
    assign burst_from_oldest = packet[41:26] - oldest_chip;
    assign burst_bad_now = packet[43:42] == 2'd3 || packet[13:6] == 8'd0;
    assign burst_late_now = !window_started
        || $signed(burst_age) < -16'sd4096
        || $signed(burst_age) > 16'sd7680
        || burst_from_oldest[15];

    // Extend the start to 18 bits from the newest written chip
    always_comb begin
        burst_upper_now = newest_chip[17:16];
        if (!burst_age[15] && burst_age_wide[16]) begin
            burst_upper_now = newest_chip[17:16] - 2'd1;
        end else if (burst_age[15] && !burst_age_wide[16]) begin
            burst_upper_now = newest_chip[17:16] + 2'd1;
        end
    end

    // Take the entry state of the packet's index from the read port, which
    // shows in the second check cycle the entry as it was in the first. Only
    // a FINISH can change it before it is used, because every other table
    // user is held off this index.
    logic        entry_used;
    logic [1:0]  entry_stage;
    logic        entry_closing;
    logic        entry_cancel_hit;

    assign entry_used = read_used;
    assign entry_stage = read_stage;
    assign entry_closing = read_closing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_cancel_hit <= 1'b0;
        end else begin
            entry_cancel_hit <= cancel_query_hit;
        end
    end

    // Add the segment's first symbol and count ahead of the table read
    logic [8:0]  cancel_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_end <= '0;
        end else begin
            cancel_end <= {1'b0, packet[46:39]} + {1'b0, packet[38:31]};
        end
    end

    // Check a CANCEL against its table word
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] table_word;
    logic [17:0] usable_margin;
    logic [17:0] age_margin;
    // verilator lint_on UNUSEDSIGNAL
    logic [1:0]  table_factor;
    logic [17:0] table_start;
    logic [15:0] cancel_half_span;
    logic [17:0] shifted_first;
    logic [17:0] shifted_end;
    logic        cancel_stale;
    logic        cancel_rejected;
    logic [1:0]  cancel_partition;

    assign table_word = sram_read_data;
    assign table_factor = table_word[WORD_FACTOR +: 2];
    assign table_start = table_word[WORD_START +: 18];

    always_comb begin
        case (table_factor)
            2'd0: begin
                cancel_half_span = {5'd0, packet[38:31], 3'd0};
                shifted_first = {6'd0, packet[46:39], 4'd0};
                shifted_end = {5'd0, cancel_end, 4'd0};
            end
            2'd1: begin
                cancel_half_span = {3'd0, packet[38:31], 5'd0};
                shifted_first = {4'd0, packet[46:39], 6'd0};
                shifted_end = {3'd0, cancel_end, 6'd0};
            end
            default: begin
                cancel_half_span = {1'b0, packet[38:31], 7'd0};
                shifted_first = {2'd0, packet[46:39], 8'd0};
                shifted_end = {1'b0, cancel_end, 8'd0};
            end
        endcase
    end

    assign usable_margin = usable_bound - table_start - shifted_end;
    assign age_margin = age_bound + table_start + shifted_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_stale <= 1'b0;
            cancel_rejected <= 1'b0;
            cancel_partition <= '0;
        end else if (state == S_C2 && is_cancel) begin
            cancel_stale <= !entry_used || entry_closing
                || table_word[WORD_GENERATION +: 4] != packet_generation;
            cancel_rejected <= entry_stage == STAGE_WAIT
                || packet[38:31] == 8'd0
                || cancel_end > {1'b0, table_word[WORD_LENGTH +: 8]}
                || {1'b0, cancel_half_span} + {16'd0, table_start[0]} > 17'd2044
                || usable_margin[17] || age_margin[17];
            cancel_partition <= table_word[WORD_PARTITION +: 2];
        end
    end

    // Decide a CANCEL
    logic cancel_reject;

    assign cancel_reject = cancel_rejected || queue_full;

    // Check a DROP against its table word. The decision is registered and
    // taken a cycle later, while the index is still held.
    logic drop_stale_now;
    logic drop_stale;
    logic drop_free;
    logic drop_running;
    logic drop_waiting;
    logic [1:0] drop_partition;

    assign drop_stale_now = !entry_used || table_word[WORD_GENERATION +: 4] != packet_generation;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_stale <= 1'b0;
            drop_free <= 1'b0;
            drop_running <= 1'b0;
            drop_waiting <= 1'b0;
            drop_partition <= 2'd0;
        end else if (state == S_C2 && is_drop) begin
            drop_stale <= drop_stale_now;
            drop_free <= entry_stage == STAGE_REPORTED && !entry_cancel_hit
                && !(expire_valid && expire_index == packet_index);
            drop_running <= entry_stage == STAGE_RUNNING;
            drop_waiting <= entry_stage == STAGE_WAIT;
            drop_partition <= table_word[WORD_PARTITION +: 2];
        end
    end

    // Check a RELEASE against its ring
    logic [1:0]      release_partition;
    logic [8:0]      release_pointer;
    logic [3:0][8:0] ring_read;
    logic [8:0]      release_span;
    logic [8:0]      release_limit;
    logic            release_ok;

    assign release_partition = packet[59:58];
    assign release_pointer = packet[56:48];
    assign release_span = release_pointer - ring_read[release_partition];
    assign release_limit = ring_write[release_partition] - ring_read[release_partition];
    assign release_ok = release_span <= release_limit;

    // Step the packet through its checks
    logic dispatch_conflict;
    logic decide_burst;
    logic decide_cancel;
    logic decide_drop;
    logic decide_release;
    logic abort_now;

    assign dispatch_conflict = dispatch_lock_valid && dispatch_lock_index == packet_index;
    assign abort_now = abort || time_restart;
    assign decide_burst = state == S_C1 && is_burst;
    assign decide_cancel = state == S_C3 && is_cancel;
    assign decide_drop = state == S_C3 && is_drop;
    assign decide_release = state == S_C0 && is_release;
    assign allocate = decide_burst && !burst_bad && !burst_late && !burst_full && !abort_now;
    assign fsm_sram_request = (state == S_C0 && (is_cancel || is_drop) && !dispatch_conflict) || allocate;

    always_comb begin
        state_next = state;
        case (state)
            S_IDLE: state_next = S_IDLE;
            S_C0: begin
                if (is_burst) begin
                    if (prefetch_ready) begin
                        state_next = S_C1;
                    end
                end else if (is_cancel || is_drop) begin
                    if (fsm_sram_request && sram_grant) begin
                        state_next = S_C1;
                    end
                end else if (decide_release && release_ok) begin
                    state_next = S_JOB;
                end else begin
                    state_next = S_IDLE;
                end
            end
            S_C1: state_next = is_burst ? S_IDLE : S_C2;
            S_C2: state_next = S_C3;
            S_C3: begin
                if (decide_drop && !abort_now && !drop_stale && drop_running) begin
                    state_next = S_JOB;
                end else begin
                    state_next = S_IDLE;
                end
            end
            S_JOB: state_next = job_grant ? S_IDLE : S_JOB;
            default: state_next = S_IDLE;
        endcase
    end

    // Take a packet
    logic packet_clk;

    vsr_clock_gate u_packet_gate (
        .clk(clk),
        .enable(desc_in_valid && ready),
        .test_enable(test_mode),
        .gated_clk(packet_clk)
    );

    always_ff @(posedge packet_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet <= '0;
        end else begin
            packet <= desc_in_data;
        end
    end

    // Claim the entry port in the cycles that may read or update an entry,
    // from a register of its own, so that the port's read select is short
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            port_claim <= 1'b0;
            ready <= 1'b0;
            abort <= 1'b0;
        end else begin
            if (desc_in_valid && ready) begin
                state <= S_C0;
                port_claim <= 1'b0;
                ready <= 1'b0;
                abort <= 1'b0;
            end else begin
                state <= state_next;
                port_claim <= state_next == S_C1 || state_next == S_C3;
                // Raise ready a cycle early where the last step always takes one cycle
                ready <= state_next == S_IDLE || (state_next == S_C1 && is_burst) || (state_next == S_C3
                    && !(is_drop && !drop_stale_now && entry_stage == STAGE_RUNNING));
                if (time_restart && state != S_IDLE) begin
                    abort <= 1'b1;
                end
            end
        end
    end

    assign desc_in_ready = ready;

    // Hold BURST check results
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_bad <= 1'b0;
            burst_late <= 1'b0;
            burst_full <= 1'b0;
            burst_upper <= 2'd0;
            burst_index <= 8'd0;
            burst_generation <= 4'd0;
        end else if (state == S_C0 && is_burst) begin
            burst_bad <= burst_bad_now;
            burst_late <= burst_late_now;
            burst_full <= !free_found;
            burst_upper <= burst_upper_now;
            burst_index <= free_index;
            burst_generation <= prefetch_generation;
        end
    end

    // Drive the table SRAM
    always_comb begin
        sram_request = fsm_sram_request || prefetch_want;
        sram_write = 1'b0;
        sram_address = free_index;
        sram_write_data = '0;
        if (fsm_sram_request) begin
            if (is_burst) begin
                sram_write = 1'b1;
                sram_address = burst_index;
                sram_write_data = {packet[61:42], burst_upper, packet[41:6], burst_generation, 2'd0};
            end else begin
                sram_address = packet_index;
            end
        end
    end

    // Update table entries
    always_comb begin
        entry_valid = 1'b0;
        entry_op = ENTRY_ALLOC;
        entry_index = packet_index;
        entry_factor = packet[43:42];
        entry_free = 1'b0;
        wait_removed = 1'b0;
        if (decide_burst) begin
            entry_valid = allocate;
            entry_index = burst_index;
        end
        if (decide_drop && !abort_now && !drop_stale) begin
            entry_valid = 1'b1;
            entry_op = ENTRY_DROP;
            entry_free = drop_free;
            wait_removed = drop_waiting;
        end
        if (decide_cancel && !abort_now && !cancel_stale && !cancel_reject && packet[47]) begin
            entry_valid = 1'b1;
            entry_op = ENTRY_CLOSE;
        end
    end

    // Ask for the entry's read a cycle ahead of each check cycle that uses it
    assign read_claim = (is_cancel || is_drop) && ((state == S_C0 && !dispatch_conflict) || state == S_C1);
    assign read_index = packet_index;
    assign cancel_query_index = packet_index;
    assign hold_valid = (is_cancel || is_drop) && (state == S_C0 || state == S_C1 || state == S_C2 || state == S_C3);
    assign hold_active = hold_valid && state != S_C0;
    assign hold_index = packet_index;

    // Queue an accepted CANCEL
    assign enqueue_valid = decide_cancel && !abort_now && !cancel_stale && !cancel_reject;
    assign enqueue_cancel = '{
        index: packet_index,
        generation: packet_generation,
        first: packet[46:39],
        count: packet[38:31],
        entry: packet[30:23],
        gain_i: packet[21:12],
        gain_q: packet[11:2],
        partition: cancel_partition
    };

    // Count dropped packets
    always_comb begin
        error_increment = '0;
        if (state == S_C0) begin
            if (packet_type == 2'd3 || (packet_type == vsr_pkg::IN_COMMAND && command == 2'd3)) begin
                error_increment[ERR_BAD_PACKET] = 1'b1;
            end
            if (decide_release && !release_ok) begin
                error_increment[ERR_RELEASE_REJECT] = 1'b1;
            end
            if (is_config && !packet[61] && read_busy) begin
                error_increment[ERR_READ_OVERFLOW] = 1'b1;
            end
        end
        if (decide_burst) begin
            if (burst_bad) begin
                error_increment[ERR_BAD_PACKET] = 1'b1;
            end else if (burst_late || abort_now) begin
                error_increment[ERR_LATE_BURST] = 1'b1;
            end else if (burst_full) begin
                error_increment[ERR_TABLE_FULL] = 1'b1;
            end
        end
        if (decide_drop && (abort_now || drop_stale)) begin
            error_increment[ERR_STALE] = 1'b1;
        end
        if (decide_cancel) begin
            if (abort_now || cancel_stale) begin
                error_increment[ERR_STALE] = 1'b1;
            end else if (cancel_reject) begin
                error_increment[ERR_CANCEL_REJECT] = 1'b1;
            end
        end
    end

    // Pass register accesses on
    assign config_write = state == S_C0 && is_config && packet[61];
    assign config_read = state == S_C0 && is_config && !packet[61] && !read_busy;
    assign config_address = packet[55:48];
    assign config_data = packet[31:0];

    // Track ring read pointers and send jobs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_read <= '0;
            job_partition <= 2'd0;
            job_kind <= vsr_pkg::JOB_DROP;
            job_data <= '0;
        end else begin
            if (decide_release && release_ok) begin
                for (int part = 0; part < 4; part++) begin
                    if (release_partition == 2'(part)) begin
                        ring_read[part] <= release_pointer;
                    end
                end
                job_partition <= release_partition;
                job_kind <= vsr_pkg::JOB_RELEASE;
                job_data <= {55'd0, release_pointer};
            end
            if (decide_drop) begin
                job_partition <= drop_partition;
                job_kind <= vsr_pkg::JOB_DROP;
                job_data <= {56'd0, packet_index};
            end
        end
    end

    assign job_request = state == S_JOB;

endmodule
