// Sample writer

module vsr_sample_writer (
    input  logic        test_mode,

    // Sample domain
    input  logic        smp_clk,
    input  logic        rst_smp_n,
    input  logic        core_reset_smp,
    input  logic        smp_valid,
    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,

    // Core domain
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_reset_core,
    input  logic [2:0]  slot,
    output logic        wr_valid,
    output logic [11:0] wr_addr,
    output logic [63:0] wr_data,
    output logic [16:0] wr_ptr,
    output logic [16:0] oldest_word,
    output logic        window_started,
    output logic        time_moved,
    output logic        time_restart,
    output logic        restart_smp
);

    localparam int ENTRY_BITS = 1 + vsr_pkg::WORD_BITS + 64;
    localparam logic [12:0] FULL_WINDOW = 13'(vsr_pkg::WINDOW_WORDS);

    logic                  input_valid;
    logic [15:0]           input_sample;
    logic                  packer_valid;
    logic [15:0]           packer_sample;
    logic [1:0]            phase;
    logic [47:0]           lanes;
    logic [16:0]           word_count;
    logic                  word_clean;
    logic                  fresh;
    logic                  push;
    logic                  fifo_full;
    logic [ENTRY_BITS-1:0] push_entry;
    logic                  fifo_empty;
    logic [ENTRY_BITS-1:0] pop_entry;
    logic                  pop;
    logic                  pending;
    logic                  sent;
    logic                  written;
    logic [16:0]           pending_count;
    logic                  pending_fresh;
    logic                  taken;
    logic                  smp_reset_seen;
    logic                  restart;
    logic [12:0]           valid_words;

    // Capture samples in two stages without reset. A sample in the first
    // cycle after rst_smp_n rises then reaches the packer just after its
    // synchronized reset has been released, two edges later.
    logic input_clk;
    logic packer_clk;

    vsr_clock_gate u_input_gate (
        .clk(smp_clk),
        .enable(smp_valid),
        .test_enable(test_mode),
        .gated_clk(input_clk)
    );

    vsr_clock_gate u_packer_gate (
        .clk(smp_clk),
        .enable(input_valid),
        .test_enable(test_mode),
        .gated_clk(packer_clk)
    );

    always_ff @(posedge smp_clk) begin
        input_valid <= smp_valid;
        packer_valid <= input_valid;
    end

    always_ff @(posedge input_clk) begin
        input_sample <= {smp_i, smp_q};
    end

    always_ff @(posedge packer_clk) begin
        packer_sample <= input_sample;
    end

    // Count samples within the word
    always_ff @(posedge smp_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            phase <= 2'd0;
        end else if (packer_valid) begin
            phase <= phase + 2'd1;
        end
    end

    // Collect the first three samples
    // Each lane is written by a constant select, because a variable part-select on the left was
    // read with the upper lanes lost by the synthesis front end.
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
        logic lane_clk;

        vsr_clock_gate u_gate (
            .clk(smp_clk),
            .enable(packer_valid && phase == 2'(lane)),
            .test_enable(test_mode),
            .gated_clk(lane_clk)
        );

        always_ff @(posedge lane_clk or negedge rst_smp_n) begin
            if (!rst_smp_n) begin
                lanes[16*lane +: 16] <= '0;
            end else begin
                lanes[16*lane +: 16] <= packer_sample;
            end
        end
    end

    // Advance the time base on every fourth sample, in core reset too. The
    // gate stays open in reset, so that the count clears in simulation too.
    logic count_clk;

    vsr_clock_gate u_count_gate (
        .clk(smp_clk),
        .enable((packer_valid && phase == 2'd3) || !rst_smp_n),
        .test_enable(test_mode),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            word_count <= '0;
        end else begin
            word_count <= word_count + 17'd1;
        end
    end

    // Drop a word that saw any part of a core reset
    always_ff @(posedge smp_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            word_clean <= 1'b0;
        end else if (packer_valid && phase == 2'd0) begin
            word_clean <= !core_reset_smp;
        end else if (core_reset_smp) begin
            word_clean <= 1'b0;
        end
    end

    assign push = packer_valid && phase == 2'd3 && word_clean && !core_reset_smp;
    assign push_entry = {fresh, word_count, packer_sample, lanes};

    // Mark the first word sent after a sample reset
    always_ff @(posedge smp_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            fresh <= 1'b1;
        end else if (push && !fifo_full) begin
            fresh <= 1'b0;
        end
    end

    // Cross to the core clock. The core side empties the FIFO within ten
    // cycles and a word takes at least 62 cycles to arrive, so it never fills.
    vsr_async_fifo #(
        .WIDTH(ENTRY_BITS),
        .DEPTH_LOG2(2)
    ) u_fifo (
        .wr_clk(smp_clk),
        .wr_rst_n(rst_smp_n),
        .wr_clear(core_reset_smp),
        .wr_push(push),
        .wr_data(push_entry),
        .wr_full(fifo_full),
        .rd_clk(clk),
        .rd_rst_n(rst_n),
        .rd_clear(smp_reset_core),
        .rd_pop(pop),
        .rd_empty(fifo_empty),
        .rd_data(pop_entry)
    );

    // Detect a sample reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_reset_seen <= 1'b0;
        end else begin
            smp_reset_seen <= smp_reset_core;
        end
    end

    assign restart = smp_reset_core && !smp_reset_seen;

    // Report a restart only once words have been written. Before that the
    // scheduler holds nothing to flush and still owes its first RESTART.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_restart <= 1'b0;
        end else begin
            time_restart <= restart && window_started;
        end
    end

    // Hold one word until its bank reaches slot 5
    assign pop = !pending && !fifo_empty;
    assign taken = pending && !sent && (slot + 3'd5) == pending_count[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            sent <= 1'b0;
            written <= 1'b0;
        end else if (restart) begin
            pending <= 1'b0;
            sent <= 1'b0;
            written <= 1'b0;
        end else begin
            written <= taken;
            if (pop) begin
                pending <= 1'b1;
            end else if (written) begin
                pending <= 1'b0;
            end
            if (taken) begin
                sent <= 1'b1;
            end else if (written) begin
                sent <= 1'b0;
            end
        end
    end

    // Keep the data until the SRAM edge that writes it
    logic pop_clk;

    vsr_clock_gate u_pop_gate (
        .clk(clk),
        .enable(pop),
        .test_enable(test_mode),
        .gated_clk(pop_clk)
    );

    always_ff @(posedge pop_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_data <= '0;
            pending_count <= '0;
            pending_fresh <= 1'b0;
        end else begin
            wr_data <= pop_entry[63:0];
            pending_count <= pop_entry[64 +: vsr_pkg::WORD_BITS];
            pending_fresh <= pop_entry[ENTRY_BITS-1];
        end
    end

    assign wr_valid = pending && !sent;
    assign wr_addr = pending_count[11:0];

    // Track the written words
    logic word_clk;

    vsr_clock_gate u_word_gate (
        .clk(clk),
        .enable(restart || written || !rst_n),
        .test_enable(test_mode),
        .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= '0;
            oldest_word <= '0;
            valid_words <= '0;
            window_started <= 1'b0;
        end else if (restart) begin
            valid_words <= '0;
            window_started <= 1'b0;
        end else begin
            wr_ptr <= pending_count + 17'd1;
            window_started <= 1'b1;
            if (!window_started) begin
                oldest_word <= pending_count;
                valid_words <= 13'd1;
            end else if (valid_words == FULL_WINDOW) begin
                oldest_word <= oldest_word + 17'd1;
            end else begin
                valid_words <= valid_words + 13'd1;
            end
        end
    end

    // Flag the cycle after the time base moves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_moved <= 1'b0;
        end else begin
            time_moved <= restart || written;
        end
    end

    // Note a sample reset, seen directly or through the first word after it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_smp <= 1'b0;
        end else if (restart || (written && pending_fresh)) begin
            restart_smp <= 1'b1;
        end
    end

endmodule
