// Descriptor link egress

module vsr_link_egress (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,
    input  logic                time_restart,

    // Link
    output logic                desc_out_valid,
    input  logic                desc_out_ready,
    output logic [63:0]         desc_out_data,

    // Time base
    // verilator lint_off UNUSEDSIGNAL
    input  logic [16:0]         oldest_word,
    // verilator lint_on UNUSEDSIGNAL
    input  logic                window_started,
    input  logic                restart_smp,

    // Register reads
    input  logic                config_read,
    input  logic [7:0]          config_address,
    input  logic [31:0]         config_read_data,
    output logic                read_busy,

    // Error counts
    input  logic [6:0][6:0]     error_count,
    input  logic                error_pending,
    output logic                error_taken,

    // Ring write pointers, settled once no FLUSH is pending or blanking a partition
    input  logic [3:0][8:0]     ring_write,
    input  logic                ring_settled,

    // Completed cancels
    input  logic                done_valid,
    input  logic [7:0]          done_index,
    input  logic [3:0]          done_generation,
    input  logic [7:0]          done_first,
    input  logic                done_error,
    output logic                done_taken,

    // Pending EXPIRED report
    input  logic                expire_valid,
    input  logic [7:0]          expire_index,
    input  logic [3:0]          expire_generation,
    output logic                expire_taken,

    // Entry reports
    input  logic [255:0]        report_mask,
    input  logic                report_write,
    output logic [7:0]          report_read_index,
    output logic                report_read,
    input  logic                report_read_grant,
    input  logic                report_accept,
    input  logic [1:0]          report_aux,
    input  logic                hold_valid,
    input  logic [7:0]          hold_index,

    // Table SRAM port
    output logic                sram_request,
    output logic [7:0]          sram_address,
    input  logic                sram_grant,
    input  logic [63:0]         sram_read_data,

    // Entry update
    output logic                report_valid,
    output logic [1:0]          report_op,
    output logic [7:0]          report_index,
    input  logic                report_busy
);

    import vsr_control_pkg::*;

    localparam int CLASS_ERROR = 0;
    localparam int CLASS_DONE = 1;
    localparam int CLASS_RING = 2;
    localparam int CLASS_ENTRY = 3;
    localparam int CLASS_EXPIRED = 4;

    typedef enum logic [2:0] {
        R_IDLE,
        R_READ,
        R_WAIT,
        R_DATA,
        R_STATE,
        R_HOLD
    } report_state_t;

    // Search entries with a report pending
    logic       search_found;
    logic [7:0] search_index;

    vsr_find_first u_search (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .refresh(report_write),
        .request(report_mask),
        .found(search_found),
        .index(search_index)
    );

    // Read the entry and build its ACCEPT or FINISH
    report_state_t report_state;
    logic [7:0]    entry_index;
    logic [63:0]   entry_packet;
    logic [3:0]    entry_generation;
    logic [17:0]   entry_seed;
    logic [15:0]   entry_start;
    logic [1:0]    entry_factor;
    logic [1:0]    entry_partition;
    logic          entry_is_accept;
    logic [1:0]    entry_status;
    logic [1:0]    settle;
    logic [1:0]    state_flight;
    logic          entry_staged;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0]   word;
    // verilator lint_on UNUSEDSIGNAL

    assign word = sram_read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_state <= R_IDLE;
            entry_index <= 8'd0;
            settle <= 2'd0;
            state_flight <= 2'd0;
        end else if (time_restart) begin
            report_state <= R_IDLE;
            settle <= 2'd2;
            state_flight <= 2'd0;
        end else begin
            state_flight <= {state_flight[0], report_read_grant};
            // Start the settle time once the table has taken the update
            if (settle != 2'd0 && !report_busy) begin
                settle <= settle - 2'd1;
            end
            case (report_state)
                R_IDLE: begin
                    if (settle == 2'd0 && search_found && !(hold_valid && hold_index == search_index)) begin
                        entry_index <= search_index;
                        report_state <= R_READ;
                    end
                end
                R_READ: begin
                    if (sram_grant) begin
                        report_state <= R_WAIT;
                    end
                end
                R_WAIT: report_state <= R_DATA;
                R_DATA: report_state <= R_STATE;
                // Keep the table word and retry only the state read when the
                // read port is taken. Going back for the word can lose the
                // SRAM to every ingress packet of a back-to-back stream.
                R_STATE: begin
                    if (state_flight[1]) begin
                        report_state <= R_HOLD;
                    end
                end
                R_HOLD: begin
                    if (entry_staged) begin
                        report_state <= R_IDLE;
                        settle <= 2'd3;
                    end
                end
                default: report_state <= R_IDLE;
            endcase
        end
    end

    // Keep the fields of the entry's table word
    logic word_clk;

    vsr_clock_gate u_word_gate (
        .clk(clk),
        .enable(report_state == R_DATA),
        .test_enable(test_mode),
        .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_generation <= 4'd0;
            entry_seed <= 18'd0;
            entry_start <= 16'd0;
            entry_factor <= 2'd0;
            entry_partition <= 2'd0;
        end else begin
            entry_generation <= word[WORD_GENERATION +: 4];
            entry_seed <= word[WORD_SEED +: 18];
            entry_start <= word[WORD_START +: 16];
            entry_factor <= word[WORD_FACTOR +: 2];
            entry_partition <= word[WORD_PARTITION +: 2];
        end
    end

    // Keep the entry's state from the read port, two cycles after its grant
    logic state_clk;

    vsr_clock_gate u_state_gate (
        .clk(clk),
        .enable(state_flight[1]),
        .test_enable(test_mode),
        .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_is_accept <= 1'b0;
            entry_status <= 2'd0;
        end else begin
            entry_is_accept <= report_accept;
            entry_status <= report_aux;
        end
    end

    // Build the entry's ACCEPT or FINISH
    always_comb begin
        if (entry_is_accept) begin
            entry_packet = {vsr_pkg::OUT_ACCEPT, entry_index, entry_generation, entry_seed, entry_start,
                            entry_factor, 12'd0};
        end else begin
            entry_packet = {vsr_pkg::OUT_FINISH, entry_index, entry_generation, entry_partition, entry_status,
                            44'd0};
        end
    end

    assign sram_request = report_state == R_READ && !time_restart;
    assign sram_address = entry_index;
    assign report_read_index = entry_index;
    // Ask for the entry's state from the cycle before its table word arrives
    assign report_read = (report_state == R_WAIT || report_state == R_DATA || report_state == R_STATE)
        && state_flight == 2'd0;

    // Find a ring that moved since its last RING packet
    logic [3:0][8:0] ring_reported;
    logic [3:0]      ring_moved;
    logic [1:0]      ring_pick;

    always_comb begin
        ring_pick = 2'd0;
        for (int part = 3; part >= 0; part--) begin
            ring_moved[part] = ring_write[part] != ring_reported[part];
            if (ring_moved[part]) begin
                ring_pick = 2'(part);
            end
        end
    end

    // Output register and its sources
    logic        read_valid;
    logic [63:0] read_data;
    logic        restart_frozen;
    logic        restart_pending;
    logic        restart_core;
    logic        restart_sample;
    logic        out_is_read;
    logic        out_open;
    logic        choose_restart;
    logic        choose_read;
    logic        load_restart;
    logic        load_read;
    logic        load_next;

    // Choose the next class in turn
    logic        next_valid;
    logic [63:0] next_data;
    logic        next_is_report;
    logic [4:0]  class_ready;
    logic [2:0]  class_last;
    logic [2:0]  class_pick;
    logic        class_found;
    logic        next_open;

    assign next_open = !next_valid;
    assign class_ready[CLASS_ERROR] = error_pending;
    // Stage no packet that updates an entry while the update before waits
    // for the port, because the table holds only one
    assign class_ready[CLASS_DONE] = done_valid && !time_restart && !report_busy
        && !(hold_valid && hold_index == done_index);
    assign class_ready[CLASS_RING] = ring_moved != 4'd0 && !(restart_pending && !restart_frozen);
    assign class_ready[CLASS_ENTRY] = report_state == R_HOLD && !time_restart && !report_busy
        && !(hold_valid && hold_index == entry_index);
    assign class_ready[CLASS_EXPIRED] = expire_valid && !time_restart && !report_busy
        && !(hold_valid && hold_index == expire_index);

    always_comb begin
        logic [3:0] candidate;
        class_found = 1'b0;
        class_pick = 3'd0;
        for (int step = 5; step >= 1; step--) begin
            candidate = {1'b0, class_last} + 4'(step);
            if (candidate >= 4'd5) begin
                candidate = candidate - 4'd5;
            end
            if (class_ready[candidate[2:0]]) begin
                class_found = 1'b1;
                class_pick = candidate[2:0];
            end
        end
    end

    logic stage_packet;

    assign stage_packet = next_open && class_found;
    assign error_taken = stage_packet && class_pick == 3'(CLASS_ERROR);
    assign done_taken = stage_packet && class_pick == 3'(CLASS_DONE);
    assign entry_staged = stage_packet && class_pick == 3'(CLASS_ENTRY);
    assign expire_taken = stage_packet && class_pick == 3'(CLASS_EXPIRED);

    // Update the entry that a staged report concerns. The table frees it
    // when it finds the entry closing, and with no cancel left.
    always_comb begin
        report_valid = 1'b0;
        report_op = REPORT_FREE;
        report_index = entry_index;
        if (entry_staged) begin
            report_valid = 1'b1;
            report_op = entry_is_accept ? REPORT_ACCEPT_SENT : REPORT_FINISH_SENT;
        end
        if (done_taken) begin
            report_valid = 1'b1;
            report_op = REPORT_DONE;
            report_index = done_index;
        end
        if (expire_taken) begin
            report_valid = 1'b1;
            report_index = expire_index;
        end
    end

    // Take the rings' write pointers for the RESTART once the first word
    // after the restart is written and every partition's FLUSH has settled.
    // Entries before them belong to bursts that the restart ended, so they
    // count as reported, and a new burst writes no entry before the RESTART
    // is staged, since its first symbol needs words written after it.
    logic            freeze_rings;
    logic [3:0][8:0] restart_ring;
    logic            ring_clk;

    assign freeze_rings = restart_pending && !restart_frozen && window_started && ring_settled && !time_restart;

    vsr_clock_gate u_ring_gate (
        .clk(clk),
        .enable(freeze_rings),
        .test_enable(test_mode),
        .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_ring <= '0;
        end else begin
            restart_ring <= ring_write;
        end
    end

    // Stage one packet behind the output register
    logic next_clk;

    vsr_clock_gate u_next_gate (
        .clk(clk),
        .enable(stage_packet || !rst_n),
        .test_enable(test_mode),
        .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_data <= '0;
            class_last <= 3'd0;
        end else begin
            class_last <= class_pick;
            case (class_pick)
                3'(CLASS_ERROR): next_data <= {vsr_pkg::OUT_ERROR, 4'd0, error_count, 7'd0};
                3'(CLASS_DONE): next_data <= {vsr_pkg::OUT_CANCEL_DONE, done_index, done_generation,
                                              done_first, 1'b0, done_error, 38'd0};
                3'(CLASS_RING): next_data <= {vsr_pkg::OUT_RING, ring_pick, 1'b0, ring_write[ring_pick], 48'd0};
                3'(CLASS_ENTRY): next_data <= entry_packet;
                default: next_data <= {vsr_pkg::OUT_EXPIRED, expire_index, expire_generation, 48'd0};
            endcase
        end
    end

    // Note each ring's pointer as reported when its RING packet is staged,
    // and every ring's when the RESTART takes them. The gate opens in reset,
    // so that the pointers clear in simulation too.
    logic reported_clk;

    vsr_clock_gate u_reported_gate (
        .clk(clk),
        .enable(freeze_rings || (stage_packet && class_pick == 3'(CLASS_RING)) || !rst_n),
        .test_enable(test_mode),
        .gated_clk(reported_clk)
    );

    always_ff @(posedge reported_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_reported <= '0;
        end else begin
            for (int part = 0; part < 4; part++) begin
                if (freeze_rings || ring_pick == 2'(part)) begin
                    ring_reported[part] <= ring_write[part];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_is_report <= 1'b0;
        end else begin
            if (stage_packet) begin
                next_valid <= 1'b1;
                next_is_report <= class_pick != 3'(CLASS_ERROR);
            end else if (load_next) begin
                next_valid <= 1'b0;
            end

            // Drop staged reports of entries and rings that a restart emptied
            if (time_restart && next_is_report) begin
                next_valid <= 1'b0;
            end
        end
    end

    // Load the output register, RESTART first
    assign out_open = !desc_out_valid || desc_out_ready;
    assign choose_restart = restart_pending && restart_frozen && !time_restart;
    assign choose_read = !restart_pending && read_valid;
    assign load_restart = out_open && choose_restart;
    assign load_read = out_open && choose_read;
    assign load_next = out_open && !restart_pending && !read_valid && next_valid;

    // Hold the answer to the one outstanding register read
    logic read_clk;

    vsr_clock_gate u_read_gate (
        .clk(clk),
        .enable(config_read),
        .test_enable(test_mode),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= {vsr_pkg::OUT_READ_DATA, 4'd0, config_address, 16'd0, config_read_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else if (config_read) begin
            read_valid <= 1'b1;
        end else if (load_read) begin
            read_valid <= 1'b0;
        end
    end

    // Load the output data only with a packet. The word is chosen without
    // out_open, so desc_out_ready reaches only the gate's enable.
    logic out_clk;

    vsr_clock_gate u_out_gate (
        .clk(clk),
        .enable(load_restart || load_read || load_next),
        .test_enable(test_mode),
        .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_out_data <= '0;
        end else if (choose_restart) begin
            desc_out_data <= {vsr_pkg::OUT_RESTART, restart_sample || restart_smp, restart_core,
                              6'd0, restart_ring, oldest_word[14:0], 1'b0};
        end else if (choose_read) begin
            desc_out_data <= read_data;
        end else begin
            desc_out_data <= next_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_out_valid <= 1'b0;
            out_is_read <= 1'b0;
            restart_frozen <= 1'b0;
            restart_pending <= 1'b1;
            restart_core <= 1'b1;
            restart_sample <= 1'b0;
        end else begin
            if (freeze_rings) begin
                restart_frozen <= 1'b1;
            end
            if (load_restart) begin
                desc_out_valid <= 1'b1;
                out_is_read <= 1'b0;
                restart_frozen <= 1'b0;
                restart_pending <= 1'b0;
                restart_core <= 1'b0;
                restart_sample <= 1'b0;
            end else if (load_read) begin
                desc_out_valid <= 1'b1;
                out_is_read <= 1'b1;
            end else if (load_next) begin
                desc_out_valid <= 1'b1;
                out_is_read <= 1'b0;
            end else if (out_open) begin
                desc_out_valid <= 1'b0;
                out_is_read <= 1'b0;
            end

            if (time_restart) begin
                restart_frozen <= 1'b0;
                restart_pending <= 1'b1;
                restart_sample <= 1'b1;
            end
        end
    end

    assign read_busy = read_valid || (desc_out_valid && out_is_read);

endmodule
