// Descriptor table entry state

module vsr_entry_table (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,
    input  logic                flush,

    // Ingress updates
    input  logic                ingress_valid,
    input  logic [1:0]          ingress_op,
    input  logic [7:0]          ingress_index,
    input  logic [1:0]          ingress_factor,
    input  logic                ingress_free,
    input  logic                ingress_waiting,

    // Dispatch updates
    input  logic                dispatch_valid,
    input  logic [7:0]          dispatch_index,
    output logic                dispatch_held,
    output logic                dispatch_pending,

    // Partition status
    input  logic [3:0]          fin_valid,
    input  logic [3:0][7:0]     fin_index,
    input  logic [3:0][1:0]     fin_status,

    // Report updates
    input  logic                report_valid,
    input  logic [1:0]          report_op,
    input  logic [7:0]          report_index,
    output logic                report_busy,

    // Cancels queued for the entry of the update in its register
    output logic [7:0]          cancel_query_index,
    input  logic                cancel_query_hit,

    // Search masks
    output logic [255:0]        free_mask,
    output logic [2:0][255:0]   wait_mask,
    output logic [255:0]        report_mask,

    // Read port, shared in this order: the ingress, the update port, the
    // report builder, the expiry scan. A read granted in one cycle selects
    // its entry in the next, and its reader sees the entry a cycle later.
    input  logic                ingress_claim,
    input  logic                ingress_read,
    input  logic [7:0]          ingress_read_index,
    output logic                ingress_used,
    output logic [1:0]          ingress_stage,
    output logic                ingress_closing,
    input  logic                report_read,
    input  logic [7:0]          report_read_index,
    output logic                report_read_grant,
    output logic                report_accept,
    output logic [1:0]          report_aux,
    input  logic                scan_read,
    input  logic [7:0]          scan_read_index,
    output logic                scan_read_grant,
    output logic                scan_candidate,

    output logic [8:0]          used_count,
    output logic                free_write,
    output logic                mask_write,
    output logic                report_write
);

    import vsr_control_pkg::*;

    // Each entry keeps a word of six bits that only the update port writes,
    // an accept flag that reports clear, and a finish code that the
    // partitions' status sets (0 while unfinished, else status plus one).
    // Status is taken only from partitions with no FLUSH pending, so it
    // always names a running entry.
    localparam int BIT_USED = 0;
    localparam int BIT_CLOSING = 1;
    localparam int BIT_WAIT = 2;
    localparam int BIT_SENT = 5;
    localparam logic [5:0] DISPATCH_WORD = 6'd1 << BIT_USED;

    logic [255:0][5:0] state;
    logic [255:0]      accept;
    logic [255:0][1:0] code;
    logic [255:0]      finished;

    function automatic logic [15:0] lines(input logic enable, input logic all, input logic [3:0] nibble);
        logic [15:0] result;
        result = {16{all}};
        result[nibble] = enable || all;
        return result;
    endfunction

    // Hold dispatch and report updates until the port takes them
    logic       report_pending;
    logic [1:0] report_pending_op;
    logic [7:0] report_pending_index;
    logic [7:0] dispatch_held_index;
    logic       accept_clear;
    logic [7:0] accept_clear_index;
    logic       take_ingress;
    logic       take_report;
    logic       take_dispatch;

    // The ingress claims the port in every cycle that may update an entry.
    // A CANCEL_DONE update is taken only in the cycle that its entry's read
    // arrives, and is read again when the ingress claims that cycle. The
    // other report updates need no read of their own. A dispatch needs no
    // read and is written straight from its register whenever the update
    // register is empty.
    logic write_valid;
    logic data_report;

    assign take_ingress = ingress_valid;
    assign take_report = !ingress_claim && report_pending && (report_pending_op != REPORT_DONE || data_report);
    assign take_dispatch = !write_valid && dispatch_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_pending <= 1'b0;
            report_pending_op <= REPORT_FREE;
            report_pending_index <= 8'd0;
            dispatch_held <= 1'b0;
            dispatch_held_index <= 8'd0;
            accept_clear <= 1'b0;
            accept_clear_index <= 8'd0;
        end else begin
            accept_clear <= report_valid && report_op == REPORT_ACCEPT_SENT;
            accept_clear_index <= report_index;
            if (flush) begin
                report_pending <= 1'b0;
            end else if (report_valid && report_op != REPORT_ACCEPT_SENT) begin
                report_pending <= 1'b1;
                report_pending_op <= report_op;
                report_pending_index <= report_index;
            end else if (take_report) begin
                report_pending <= 1'b0;
            end
            if (flush) begin
                dispatch_held <= 1'b0;
            end else if (dispatch_valid) begin
                dispatch_held <= 1'b1;
                dispatch_held_index <= dispatch_index;
            end else if (take_dispatch) begin
                dispatch_held <= 1'b0;
            end
        end
    end

    // Tell the searchers while an update is not yet written. A taken
    // report update is written at the end of the next cycle.
    assign dispatch_pending = dispatch_held && !take_dispatch;
    assign report_busy = report_pending;
    assign cancel_query_index = report_pending_index;

    // Select one update for the port
    logic [7:0] port_index;
    logic       port_write;
    logic [5:0] port_word;
    logic       port_code_write;
    logic [1:0] port_code;
    logic       port_allocate;
    logic       port_release;
    logic       port_closing;
    logic       port_sent;

    // Registered update, written at the end of the next cycle
    logic [7:0]  write_index;
    logic [15:0] write_high;
    logic [15:0] write_low;
    logic [5:0]  write_word;
    logic        write_code_write;
    logic [1:0]  write_code;
    logic        write_allocate;
    logic        write_release;

    // Read one entry for the port's own update or for a reader
    logic        report_ask;
    logic        select_next;
    logic        select_next_report;
    logic [7:0]  select_next_index;
    logic        select_valid;
    logic        select_report;
    logic        select_builder;

    // Ask for a CANCEL_DONE update's read only once it waits in its register,
    // so that the egress's staging logic stays off the read select
    assign report_ask = report_pending && report_pending_op == REPORT_DONE && !select_report && !take_report;

    always_comb begin
        select_next = 1'b1;
        select_next_report = 1'b0;
        report_read_grant = 1'b0;
        scan_read_grant = 1'b0;
        if (ingress_read) begin
            select_next_index = ingress_read_index;
        end else if (report_ask) begin
            select_next_index = report_pending_index;
            select_next_report = 1'b1;
        end else if (report_read) begin
            select_next_index = report_read_index;
            report_read_grant = 1'b1;
        end else begin
            select_next_index = scan_read_index;
            scan_read_grant = scan_read;
            select_next = scan_read;
        end
    end

    // Register the read select with its index decoded into a group and a
    // line, so that the 256-way multiplexer starts at registers
    logic        data_builder;
    logic [7:0]  select_index;
    logic [15:0] select_high;
    logic [15:0] select_low;
    logic        select_clk;

    vsr_clock_gate u_select_gate (
        .clk(clk),
        .enable(select_next),
        .test_enable(test_mode),
        .gated_clk(select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_index <= 8'd0;
            select_high <= 16'd0;
            select_low <= 16'd0;
        end else begin
            select_index <= select_next_index;
            select_high <= lines(1'b1, 1'b0, select_next_index[7:4]);
            select_low <= lines(1'b1, 1'b0, select_next_index[3:0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_report <= 1'b0;
            select_builder <= 1'b0;
            data_report <= 1'b0;
            data_builder <= 1'b0;
        end else begin
            select_valid <= select_next;
            select_report <= select_next_report && !flush;
            select_builder <= report_read_grant;
            data_report <= select_valid && select_report && !flush;
            data_builder <= select_valid && select_builder;
        end
    end

    // Multiplex the selected entry from its group and line
    logic [5:0] select_word;
    logic       select_accept;
    logic [1:0] select_code;

    always_comb begin
        select_word = 6'd0;
        select_accept = 1'b0;
        select_code = 2'd0;
        for (int group = 0; group < 16; group++) begin
            logic [5:0] group_word;
            logic       group_accept;
            logic [1:0] group_code;
            group_word = 6'd0;
            group_accept = 1'b0;
            group_code = 2'd0;
            for (int line = 0; line < 16; line++) begin
                group_word = group_word | (state[group * 16 + line] & {6{select_low[line]}});
                group_accept = group_accept | (accept[group * 16 + line] & select_low[line]);
                group_code = group_code | (code[group * 16 + line] & {2{select_low[line]}});
            end
            select_word = select_word | (group_word & {6{select_high[group]}});
            select_accept = select_accept | (group_accept & select_high[group]);
            select_code = select_code | (group_code & {2{select_high[group]}});
        end
    end

    // Register the entry read, showing an update that waits in the update
    // register as already written
    logic       select_forward;
    logic [7:0] data_index;
    logic [5:0] data_word;
    logic       data_accept;
    logic [1:0] data_code;
    logic       data_clk;

    assign select_forward = write_valid && write_index == select_index;

    vsr_clock_gate u_data_gate (
        .clk(clk),
        .enable(select_valid),
        .test_enable(test_mode),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_index <= 8'd0;
            data_word <= 6'd0;
            data_accept <= 1'b0;
            data_code <= 2'd0;
        end else begin
            data_index <= select_index;
            data_word <= select_forward ? write_word : select_word;
            data_accept <= (select_forward && write_allocate) || select_accept;
            data_code <= (select_forward && write_code_write) ? write_code : select_code;
        end
    end

    // Show the update that the register holds in the cycle that the read is
    // used, too. The accept flag and finish code are kept as they were read,
    // since their readers only register them.
    logic       read_forward;
    logic [5:0] read_word;
    logic       read_waiting;

    assign read_forward = write_valid && write_index == data_index;
    assign read_word = read_forward ? write_word : data_word;
    assign read_waiting = |read_word[BIT_WAIT +: 3];
    assign port_closing = read_word[BIT_CLOSING];
    assign port_sent = read_word[BIT_SENT];

    // Keep the closing bit of the report builder's entry from its read on,
    // following every write to it, so that a FINISH update needs no read
    // of its own and frees the entry as early as before
    logic builder_closing;
    logic finish_closing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            builder_closing <= 1'b0;
        end else if (data_builder) begin
            builder_closing <= read_word[BIT_CLOSING];
        end else if (write_valid && write_index == report_read_index) begin
            builder_closing <= write_word[BIT_CLOSING];
        end else if (flush || (take_dispatch && dispatch_held_index == report_read_index)) begin
            builder_closing <= 1'b0;
        end
    end

    assign finish_closing = (write_valid && write_index == report_pending_index)
        ? write_word[BIT_CLOSING] : builder_closing;

    always_comb begin
        port_index = ingress_index;
        port_write = 1'b0;
        port_word = 6'd0;
        port_word[BIT_USED] = 1'b1;
        port_code_write = 1'b0;
        port_code = 2'd0;
        port_allocate = 1'b0;
        port_release = 1'b0;
        if (take_ingress) begin
            port_index = ingress_index;
            port_write = 1'b1;
            case (ingress_op)
                ENTRY_ALLOC: begin
                    port_word[BIT_WAIT +: 3] = 3'b001 << ingress_factor;
                    port_code_write = 1'b1;
                    port_allocate = 1'b1;
                end
                ENTRY_DROP: begin
                    port_word[BIT_CLOSING] = 1'b1;
                    port_word[BIT_SENT] = port_sent;
                    port_code_write = ingress_waiting;
                    port_code = vsr_pkg::FIN_DROPPED + 2'd1;
                    if (ingress_free) begin
                        port_word = 6'd0;
                        port_code_write = 1'b1;
                        port_code = 2'd0;
                        port_release = 1'b1;
                    end
                end
                default: begin
                    port_word[BIT_CLOSING] = 1'b1;
                    port_word[BIT_SENT] = port_sent;
                end
            endcase
        end else if (take_report) begin
            port_index = report_pending_index;
            case (report_pending_op)
                // Free on FINISH once the entry is closing and no cancel is left. The queue is asked in the
                // cycle that takes the update, since a last segment can be queued after the report was staged.
                REPORT_FINISH_SENT: begin
                    port_write = 1'b1;
                    port_word[BIT_CLOSING] = finish_closing;
                    port_word[BIT_SENT] = 1'b1;
                    port_release = finish_closing && !cancel_query_hit;
                end
                // Free on CANCEL_DONE once the entry is reported and closing, and no other cancel is left
                REPORT_DONE: begin
                    port_release = port_closing && port_sent && !cancel_query_hit;
                    port_write = port_release;
                end
                default: begin
                    port_write = 1'b1;
                    port_release = 1'b1;
                end
            endcase
            if (port_release) begin
                port_word = 6'd0;
                port_code_write = 1'b1;
            end
        end
    end

    // Register the update with its index decoded into a group and a line,
    // so that each entry is written from registers. A flush empties the
    // register and writes every entry in its own cycle.
    logic write_clk;

    vsr_clock_gate u_write_gate (
        .clk(clk),
        .enable(port_write || write_valid || !rst_n),
        .test_enable(test_mode),
        .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_index <= 8'd0;
            write_high <= '0;
            write_low <= '0;
            write_word <= 6'd0;
            write_code_write <= 1'b0;
            write_code <= 2'd0;
            write_allocate <= 1'b0;
            write_release <= 1'b0;
        end else begin
            write_valid <= port_write && !flush;
            write_index <= port_index;
            write_high <= lines(port_write && !flush, 1'b0, port_index[7:4]);
            write_low <= lines(port_write && !flush, 1'b0, port_index[3:0]);
            write_word <= port_word;
            write_code_write <= port_code_write;
            write_code <= port_code;
            write_allocate <= port_write && port_allocate && !flush;
            write_release <= port_write && port_release && !take_ingress && !flush;
        end
    end

    // Decode the port, accept and finish lines. A flush selects every line,
    // and so does a reset, which opens every gate so that the reset reaches
    // the entries in simulation too.
    logic all_lines;

    assign all_lines = flush || !rst_n;

    logic [15:0]      port_high;
    logic [15:0]      port_low;
    logic [15:0]      port_high_allocate;
    logic [15:0]      port_high_code;
    logic [5:0]       entry_word;
    logic [1:0]       entry_code;
    logic [15:0]      accept_high;
    logic [15:0]      accept_low;
    logic [3:0][1:0][15:0] fin_high;
    logic [3:0][15:0] fin_low;
    logic [15:0]      group_enable;

    assign port_high = write_high | lines(take_dispatch, all_lines, dispatch_held_index[7:4]);
    assign port_low = write_low | lines(take_dispatch, all_lines, dispatch_held_index[3:0]);
    assign port_high_allocate = (write_allocate && !flush) ? write_high : 16'd0;
    assign port_high_code = flush ? 16'hffff : (write_code_write ? write_high : 16'd0);
    assign entry_word = flush ? 6'd0 : (write_valid ? write_word : DISPATCH_WORD);
    assign entry_code = flush ? 2'd0 : write_code;
    assign accept_high = lines(accept_clear, flush, accept_clear_index[7:4]);
    assign accept_low = lines(1'b1, flush, accept_clear_index[3:0]);

    always_comb begin
        group_enable = port_high | accept_high;
        for (int part = 0; part < 4; part++) begin
            logic [1:0] fin_code;
            fin_code = fin_status[part] + 2'd1;
            fin_low[part] = lines(1'b1, 1'b0, fin_index[part][3:0]);
            for (int code_bit = 0; code_bit < 2; code_bit++) begin
                fin_high[part][code_bit] = lines(fin_valid[part] && !flush && fin_code[code_bit], 1'b0,
                    fin_index[part][7:4]);
                group_enable = group_enable | fin_high[part][code_bit];
            end
        end
    end

    // Clock each group of sixteen entries only when one of them changes
    for (genvar group = 0; group < 16; group++) begin : g_group
        logic group_clk;

        vsr_clock_gate u_group_gate (
            .clk(clk),
            .enable(group_enable[group]),
            .test_enable(test_mode),
            .gated_clk(group_clk)
        );

        for (genvar line = 0; line < 16; line++) begin : g_entry
            localparam int ENTRY = group * 16 + line;
            logic       write;
            logic [1:0] fin_set;

            assign write = port_high[group] && port_low[line];
            for (genvar code_bit = 0; code_bit < 2; code_bit++) begin : g_fin
                assign fin_set[code_bit] = (fin_high[0][code_bit][group] && fin_low[0][line])
                    || (fin_high[1][code_bit][group] && fin_low[1][line])
                    || (fin_high[2][code_bit][group] && fin_low[2][line])
                    || (fin_high[3][code_bit][group] && fin_low[3][line]);
            end

            // Write the entry's word through a clock gate of its own
            logic entry_clk;

            vsr_clock_gate u_gate (
                .clk(clk),
                .enable(write),
                .test_enable(test_mode),
                .gated_clk(entry_clk)
            );

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    state[ENTRY] <= 6'd0;
                end else begin
                    state[ENTRY] <= entry_word;
                end
            end

            // Set and clear the accept flag and the finish code
            logic code_write;

            assign code_write = port_high_code[group] && port_low[line];

            always_ff @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    accept[ENTRY] <= 1'b0;
                    code[ENTRY] <= 2'd0;
                end else begin
                    accept[ENTRY] <= (port_high_allocate[group] && port_low[line])
                        || (accept[ENTRY] && !(accept_high[group] && accept_low[line]));
                    code[ENTRY] <= (code[ENTRY] & ~{2{code_write}}) | ({2{code_write}} & entry_code) | fin_set;
                end
            end

            // Form search masks. The free mask shows the update register
            // too, so that the free search keeps its latency.
            logic pending;

            assign pending = write_high[group] && write_low[line];
            assign finished[ENTRY] = code[ENTRY] != 2'd0;
            assign free_mask[ENTRY] = pending ? !write_word[BIT_USED] : !state[ENTRY][BIT_USED];
            for (genvar factor = 0; factor < 3; factor++) begin : g_wait
                assign wait_mask[factor][ENTRY] = state[ENTRY][BIT_WAIT + factor];
            end
            assign report_mask[ENTRY] = accept[ENTRY] || (finished[ENTRY] && !state[ENTRY][BIT_SENT]);
        end
    end

    // Decode the entry read for each reader
    assign ingress_used = read_word[BIT_USED];
    assign ingress_closing = read_word[BIT_CLOSING];

    always_comb begin
        ingress_stage = STAGE_REPORTED;
        if (read_waiting) begin
            ingress_stage = STAGE_WAIT;
        end else if (read_word[BIT_USED] && !read_word[BIT_SENT]) begin
            ingress_stage = data_code != 2'd0 ? STAGE_FINISHED : STAGE_RUNNING;
        end
    end

    assign report_accept = data_accept;
    assign report_aux = data_code - 2'd1;
    assign scan_candidate = read_word[BIT_SENT] && !read_word[BIT_CLOSING];

    // Flag the cycles in which the search masks show a change
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_write <= 1'b0;
            mask_write <= 1'b0;
            report_write <= 1'b0;
        end else begin
            free_write <= port_write || flush;
            mask_write <= write_valid || take_dispatch || flush;
            report_write <= write_valid || take_dispatch || flush || accept_clear || (fin_valid != 4'd0);
        end
    end

    // Count entries in use. The ingress's updates count when they are
    // taken, so that a register read right after a packet sees them.
    logic ingress_allocate;
    logic ingress_release;

    assign ingress_allocate = take_ingress && ingress_op == ENTRY_ALLOC;
    assign ingress_release = take_ingress && ingress_op == ENTRY_DROP && ingress_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used_count <= 9'd0;
        end else if (flush) begin
            used_count <= 9'd0;
        end else begin
            used_count <= used_count + 9'(ingress_allocate) - 9'(ingress_release) - 9'(write_release);
        end
    end

endmodule
