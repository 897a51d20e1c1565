// Cancel queue and issue

module vsr_cancel_queue (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_mode,
    input  logic                          flush,

    // Accepted cancels
    input  logic                          enqueue_valid,
    input  vsr_control_pkg::cancel_t      enqueue_cancel,
    output logic                          queue_full,

    // Queries by table index
    input  logic [7:0]                    ingress_query_index,
    output logic                          ingress_query_hit,
    input  logic [7:0]                    report_query_index,
    output logic                          report_query_hit,
    input  logic [7:0]                    scan_query_index,
    output logic                          scan_query_hit,

    // Table SRAM port
    output logic                          sram_request,
    output logic [7:0]                    sram_address,
    input  logic                          sram_grant,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0]                   sram_read_data,
    // verilator lint_on UNUSEDSIGNAL

    // Partition jobs
    input  logic [3:0]                    partition_blank,
    output logic                          issue_active,
    output logic                          job_request,
    output logic [1:0]                    job_partition,
    output logic [63:0]                   job_data_a,
    input  logic                          job_grant,
    output logic                          job_second,
    output logic [63:0]                   job_data_b,

    // Partition status
    input  logic [3:0]                    sts_cancel_done,
    input  logic [3:0]                    sts_cancel_error,
    output logic [3:0]                    cancel_busy,
    output logic [3:0]                    seg_valid,
    output logic [3:0][16:0]              seg_lo,
    output logic [3:0][16:0]              seg_hi,
    output logic                          lead_valid,
    output logic [1:0]                    lead_partition,

    // Completed cancels
    output logic                          done_valid,
    output logic [7:0]                    done_index,
    output logic [3:0]                    done_generation,
    output logic [7:0]                    done_first,
    output logic                          done_error,
    input  logic                          done_taken
);

    import vsr_control_pkg::*;

    typedef enum logic [1:0] {
        SLOT_FREE,
        SLOT_WAIT,
        SLOT_RUN,
        SLOT_DONE
    } slot_state_t;

    typedef enum logic [2:0] {
        I_IDLE,
        I_READ,
        I_WAIT,
        I_DATA,
        I_REQUEST,
        I_SECOND
    } issue_state_t;

    slot_state_t [7:0]    slot_state;
    cancel_t [7:0]        slot;
    logic [7:0]           slot_error;
    logic [3:0][2:0]      running_slot;
    issue_state_t         issue_state;
    logic [2:0]           issue_slot;

    // Find free, issuable and completed slots
    logic [7:0] free_slots;
    logic [7:0] issuable_slots;
    logic [7:0] done_slots;
    logic [2:0] free_pick;
    logic [2:0] issue_pick;
    logic [2:0] done_pick;
    logic [2:0] done_slot;

    function automatic logic [2:0] lowest8(input logic [7:0] bits);
        logic [2:0] position;
        position = 3'd0;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            if (bits[bit_index]) begin
                position = 3'(bit_index);
            end
        end
        return position;
    endfunction

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            free_slots[index] = slot_state[index] == SLOT_FREE;
            issuable_slots[index] = slot_state[index] == SLOT_WAIT
                && !cancel_busy[slot[index].partition]
                && !partition_blank[slot[index].partition];
            done_slots[index] = slot_state[index] == SLOT_DONE;
        end
    end

    // Keep the slots in acceptance order. Bit j of older[i] is set while
    // slot j holds a cancel accepted before slot i's. Issue and report take
    // the oldest candidate, so a cancel waits behind at most seven older
    // ones and none starves while younger slots refill.
    logic [7:0][7:0] older;

    function automatic logic [2:0] oldest8(input logic [7:0] bits, input logic [7:0][7:0] order);
        logic [2:0] position;
        position = 3'd0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (bits[bit_index] && (order[bit_index] & bits) == 8'd0) begin
                position = 3'(bit_index);
            end
        end
        return position;
    endfunction

    logic order_clk;

    vsr_clock_gate u_order_gate (
        .clk(clk),
        .enable(enqueue_valid),
        .test_enable(test_mode),
        .gated_clk(order_clk)
    );

    always_ff @(posedge order_clk or negedge rst_n) begin
        if (!rst_n) begin
            older <= '0;
        end else begin
            for (int index = 0; index < 8; index++) begin
                older[index][free_pick] <= 1'b0;
            end
            older[free_pick] <= ~free_slots;
        end
    end

    assign free_pick = lowest8(free_slots);
    assign issue_pick = oldest8(issuable_slots, older);
    assign done_pick = oldest8(done_slots, older);
    assign queue_full = free_slots == 8'd0;

    // Answer index queries
    always_comb begin
        ingress_query_hit = 1'b0;
        report_query_hit = 1'b0;
        scan_query_hit = 1'b0;
        for (int index = 0; index < 8; index++) begin
            if (slot_state[index] != SLOT_FREE) begin
                if (slot[index].index == ingress_query_index) begin
                    ingress_query_hit = 1'b1;
                end
                if (slot[index].index == report_query_index) begin
                    report_query_hit = 1'b1;
                end
                if (slot[index].index == scan_query_index) begin
                    scan_query_hit = 1'b1;
                end
            end
        end
    end

    // Hold the oldest completed slot in a register for the report
    logic done_load;
    logic done_clk;

    assign done_load = !done_valid && done_slots != 8'd0;

    vsr_clock_gate u_done_gate (
        .clk(clk),
        .enable(done_load),
        .test_enable(test_mode),
        .gated_clk(done_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
        end else if (flush || done_taken) begin
            done_valid <= 1'b0;
        end else if (done_load) begin
            done_valid <= 1'b1;
        end
    end

    always_ff @(posedge done_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_slot <= 3'd0;
            done_index <= 8'd0;
            done_generation <= 4'd0;
            done_first <= 8'd0;
            done_error <= 1'b0;
        end else begin
            done_slot <= done_pick;
            done_index <= slot[done_pick].index;
            done_generation <= slot[done_pick].generation;
            done_first <= slot[done_pick].first;
            done_error <= slot_error[done_pick];
        end
    end

    // Issue one cancel at a time
    logic [1:0] issue_partition;
    logic       issue_start;
    logic [8:0] issue_end;

    assign issue_partition = slot[issue_slot].partition;
    assign issue_start = issue_state == I_REQUEST && job_grant;

    // Keep the table word's fields of the issued cancel; the rest comes from
    // its slot, which stays unchanged until the cancel completes
    logic        word_clk;
    logic [41:0] issue_word;

    vsr_clock_gate u_word_gate (
        .clk(clk),
        .enable(issue_state == I_DATA),
        .test_enable(test_mode),
        .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_word <= '0;
            issue_end <= 9'd0;
        end else begin
            issue_word <= sram_read_data[63:22];
            issue_end <= {1'b0, slot[issue_slot].first} + {1'b0, slot[issue_slot].count};
        end
    end

    assign job_data_a = {issue_word, slot[issue_slot].first, 6'd0, slot[issue_slot].index};
    assign job_data_b = {slot[issue_slot].count, slot[issue_slot].entry, slot[issue_slot].gain_i,
                         slot[issue_slot].gain_q, 28'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_state <= I_IDLE;
            issue_slot <= 3'd0;
        end else begin
            case (issue_state)
                I_IDLE: begin
                    if (!flush && issuable_slots != 8'd0) begin
                        issue_slot <= issue_pick;
                        issue_state <= I_READ;
                    end
                end
                I_READ: begin
                    if (sram_grant) begin
                        issue_state <= I_WAIT;
                    end
                end
                I_WAIT: issue_state <= I_DATA;
                I_DATA: issue_state <= I_REQUEST;
                I_REQUEST: begin
                    if (job_grant) begin
                        issue_state <= I_SECOND;
                    end
                end
                I_SECOND: issue_state <= I_IDLE;
                default: issue_state <= I_IDLE;
            endcase

            // Drop an issue in progress on a restart, but always follow CANCEL_A with CANCEL_B
            if (flush && issue_state != I_SECOND && !issue_start) begin
                issue_state <= I_IDLE;
            end
        end
    end

    assign sram_request = issue_state == I_READ && !flush;
    assign sram_address = slot[issue_slot].index;
    assign issue_active = issue_state != I_IDLE;
    assign job_request = issue_state == I_REQUEST && !flush;
    assign job_partition = issue_partition;
    assign job_second = issue_state == I_SECOND;

    // Find the words of the issued segment from its table word

    logic [17:0] issue_chip;
    logic [17:0] issue_first_shifted;
    logic [17:0] issue_end_shifted;
    // verilator lint_off UNUSEDSIGNAL
    logic [17:0] issue_low;
    logic [17:0] issue_high;
    // verilator lint_on UNUSEDSIGNAL

    assign issue_chip = issue_word[21:4];

    always_comb begin
        case (job_data_a[45:44])
            2'd0: begin
                issue_first_shifted = {6'd0, job_data_a[21:14], 4'd0};
                issue_end_shifted = {5'd0, issue_end, 4'd0};
            end
            2'd1: begin
                issue_first_shifted = {4'd0, job_data_a[21:14], 6'd0};
                issue_end_shifted = {3'd0, issue_end, 6'd0};
            end
            default: begin
                issue_first_shifted = {2'd0, job_data_a[21:14], 8'd0};
                issue_end_shifted = {1'b0, issue_end, 8'd0};
            end
        endcase
    end

    assign issue_low = issue_chip - 18'd4 + issue_first_shifted;
    assign issue_high = issue_chip + 18'd3 + issue_end_shifted;

    // Track slots
    logic [3:0] partition_done;

    for (genvar part = 0; part < 4; part++) begin : g_done
        assign partition_done[part] = sts_cancel_done[part] && cancel_busy[part] && !partition_blank[part];
    end

    // Write each slot's cancel through a clock gate of its own
    for (genvar index = 0; index < 8; index++) begin : g_slot
        logic slot_clk;

        vsr_clock_gate u_gate (
            .clk(clk),
            .enable(enqueue_valid && free_pick == 3'(index)),
            .test_enable(test_mode),
            .gated_clk(slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                slot[index] <= '0;
            end else begin
                slot[index] <= enqueue_cancel;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_state <= {8{SLOT_FREE}};
            slot_error <= '0;
        end else if (flush) begin
            slot_state <= {8{SLOT_FREE}};
        end else begin
            for (int index = 0; index < 8; index++) begin
                if (enqueue_valid && free_pick == 3'(index)) begin
                    slot_state[index] <= SLOT_WAIT;
                end
                if (issue_start && issue_slot == 3'(index)) begin
                    slot_state[index] <= SLOT_RUN;
                end
                for (int part = 0; part < 4; part++) begin
                    if (partition_done[part] && running_slot[part] == 3'(index)) begin
                        slot_state[index] <= SLOT_DONE;
                        slot_error[index] <= sts_cancel_error[part];
                    end
                end
                if (done_taken && done_slot == 3'(index)) begin
                    slot_state[index] <= SLOT_FREE;
                end
            end
        end
    end

    // Track running cancels and their segments
    for (genvar part = 0; part < 4; part++) begin : g_segment
        logic segment_clk;

        vsr_clock_gate u_gate (
            .clk(clk),
            .enable(issue_start && issue_partition == 2'(part)),
            .test_enable(test_mode),
            .gated_clk(segment_clk)
        );

        always_ff @(posedge segment_clk or negedge rst_n) begin
            if (!rst_n) begin
                running_slot[part] <= 3'd0;
                seg_lo[part] <= 17'd0;
                seg_hi[part] <= 17'd0;
            end else begin
                running_slot[part] <= issue_slot;
                seg_lo[part] <= issue_low[17:1];
                seg_hi[part] <= issue_high[17:1];
            end
        end
    end

    // Name the partition of the oldest running cancel for the next cycle.
    // The canceller starts every sweep with it, so each sweep completes the
    // oldest open cancel.
    logic [7:0] running_next;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            running_next[index] = slot_state[index] == SLOT_RUN;
            for (int part = 0; part < 4; part++) begin
                if (partition_done[part] && running_slot[part] == 3'(index)) begin
                    running_next[index] = 1'b0;
                end
            end
            if (issue_start && issue_slot == 3'(index)) begin
                running_next[index] = 1'b1;
            end
        end
        if (flush) begin
            running_next = '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_valid <= 1'b0;
            lead_partition <= 2'd0;
        end else begin
            lead_valid <= running_next != 8'd0;
            lead_partition <= slot[oldest8(running_next, older)].partition;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_busy <= '0;
            seg_valid <= '0;
        end else if (flush) begin
            cancel_busy <= '0;
            seg_valid <= '0;
        end else begin
            for (int part = 0; part < 4; part++) begin
                if (issue_start && issue_partition == 2'(part)) begin
                    cancel_busy[part] <= 1'b1;
                    seg_valid[part] <= 1'b1;
                end
                if (partition_done[part]) begin
                    cancel_busy[part] <= 1'b0;
                    seg_valid[part] <= 1'b0;
                end
            end
        end
    end

endmodule
