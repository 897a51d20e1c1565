// Replica generator

module vsr_replica (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        job_valid,
    input  logic [2:0]  job_kind,
    input  logic [63:0] job_data,
    output logic        rep_valid,
    output logic [63:0] rep_data,
    output logic        cancel_ready,
    output logic        cancel_done,
    output logic        cancel_error,
    input  logic        clk_dec,
    input  logic        rst_dec_n,
    input  logic        dec_enc_wr_en,
    input  logic [7:0]  dec_enc_wr_addr,
    input  logic [15:0] dec_enc_wr_data
);

    // Delay the range stage after a GO so that word 0 is held in cycle
    // GO_TO_REPLICA - 2. The range, chip, window and compress stages and the
    // four pairs that fill the window take the other eight cycles.
    localparam logic [2:0] GO_DELAY = 3'(vsr_pkg::GO_TO_REPLICA - 10);

    typedef enum logic [2:0] {
        IDLE,
        FIELDS,
        PREPARE,
        LOAD,
        READY,
        STREAM
    } state_t;

    state_t state;

    // Decode jobs
    logic go_job;
    logic flush_job;
    logic cancel_a_job;
    logic cancel_b_job;

    assign go_job = job_valid && job_kind == vsr_pkg::JOB_GO && state == READY;
    assign flush_job = job_valid && job_kind == vsr_pkg::JOB_FLUSH;
    assign cancel_a_job = job_valid && job_kind == vsr_pkg::JOB_CANCEL_A && state == IDLE;
    assign cancel_b_job = job_valid && job_kind == vsr_pkg::JOB_CANCEL_B && state == FIELDS;

    // Capture the cancel fields
    logic [17:0] seed;
    logic [1:0]  factor;
    logic [17:0] start_chip;
    logic [3:0]  phase;
    logic [7:0]  first_symbol;
    logic [7:0]  symbol_count;
    logic [7:0]  first_entry;
    logic [9:0]  gain_i;
    logic [9:0]  gain_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed <= '0;
            factor <= '0;
            start_chip <= '0;
            phase <= '0;
            first_symbol <= '0;
        end else if (cancel_a_job) begin
            seed <= job_data[63:46];
            factor <= job_data[45:44];
            start_chip <= job_data[43:26];
            phase <= job_data[25:22];
            first_symbol <= job_data[21:14];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= '0;
            first_entry <= '0;
            gain_i <= '0;
            gain_q <= '0;
        end else if (cancel_b_job) begin
            symbol_count <= job_data[63:56];
            first_entry <= job_data[55:48];
            gain_i <= job_data[47:38];
            gain_q <= job_data[37:28];
        end
    end

    // Derive segment sizes from the factor
    logic [15:0] first_chip;
    logic [14:0] half_length;
    logic [6:0]  symbol_pairs;
    logic [5:0]  entry_count;

    always_comb begin
        case (factor)
            2'd0: begin
                first_chip = {4'd0, first_symbol, 4'd0};
                half_length = {4'd0, symbol_count, 3'd0};
                symbol_pairs = 7'd7;
            end
            2'd1: begin
                first_chip = {2'd0, first_symbol, 6'd0};
                half_length = {2'd0, symbol_count, 5'd0};
                symbol_pairs = 7'd31;
            end
            default: begin
                first_chip = {first_symbol, 8'd0};
                half_length = {symbol_count, 7'd0};
                symbol_pairs = 7'd127;
            end
        endcase
    end

    assign entry_count = 6'((9'(symbol_count) + 9'd7) >> 3);

    // Locate the segment in chip time
    logic [17:0] segment_chip;
    logic [16:0] segment_offset;
    logic [14:0] segment_pairs;
    logic        odd_start;
    logic [1:0]  early;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_chip <= '0;
            segment_offset <= '0;
            segment_pairs <= '0;
        end else begin
            segment_chip <= start_chip + {2'd0, first_chip};
            segment_offset <= segment_chip[17:1] + 17'd2;
            segment_pairs <= half_length;
        end
    end

    assign odd_start = segment_chip[0];
    assign early = {phase > 4'd8, phase != 4'd0};

    // Advance the Gold code to the first chip
    logic [7:0] jumps_left;
    logic [6:0] steps_left;
    logic       code_jump;
    logic       code_step;
    logic       code_ready;
    logic       pair_in_range;
    logic [1:0] code_i;
    logic [1:0] code_q;

    assign code_jump = state == PREPARE && jumps_left != 8'd0;
    assign code_step = (state == PREPARE && jumps_left == 8'd0 && steps_left != 7'd0) || pair_in_range;
    assign code_ready = jumps_left == 8'd0 && steps_left == 7'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jumps_left <= '0;
            steps_left <= '0;
        end else if (cancel_b_job) begin
            jumps_left <= first_chip[15:8];
            steps_left <= first_chip[7:1];
        end else if (code_jump) begin
            jumps_left <= jumps_left - 8'd1;
        end else if (state == PREPARE && steps_left != 7'd0) begin
            steps_left <= steps_left - 7'd1;
        end
    end

    vsr_replica_code u_code (
        .clk(clk),
        .rst_n(rst_n),
        .load(cancel_b_job),
        .seed(seed),
        .jump(code_jump),
        .step(code_step),
        .code_i(code_i),
        .code_q(code_q)
    );

    // Scale the taps by the gain
    logic              prepare_start;
    logic              taps_ready;
    logic [15:0][16:0] tap_i;
    logic [15:0][16:0] tap_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prepare_start <= 1'b0;
        end else begin
            prepare_start <= cancel_b_job;
        end
    end

    vsr_replica_taps u_taps (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .start(prepare_start),
        .abort(flush_job),
        .phase(phase),
        .gain_i(gain_i),
        .gain_q(gain_q),
        .ready(taps_ready),
        .tap_i(tap_i),
        .tap_q(tap_q)
    );

    // Check the written flags
    logic        check_pass;
    logic        check_fail;
    logic        check_passed;
    logic        mem_wr_en;
    logic [7:0]  mem_wr_addr;
    logic [15:0] mem_wr_data;

    vsr_replica_check u_check (
        .clk(clk),
        .rst_n(rst_n),
        .start(prepare_start),
        .abandon(flush_job),
        .entry(first_entry),
        .entries(entry_count),
        .pass(check_pass),
        .fail(check_fail),
        .clk_dec(clk_dec),
        .rst_dec_n(rst_dec_n),
        .wr_en(dec_enc_wr_en),
        .wr_addr(dec_enc_wr_addr),
        .wr_data(dec_enc_wr_data),
        .mem_wr_en(mem_wr_en),
        .mem_wr_addr(mem_wr_addr),
        .mem_wr_data(mem_wr_data)
    );

    // Re-encoded symbol buffer
    logic        read_en;
    logic [7:0]  read_addr;
    logic [15:0] read_data;
    logic [15:0] read_data_q;
    logic [15:0] unused_dec_rdata;

    vsr_sram_encoded u_encoded (
        .core_clk(clk),
        .core_enable(read_en),
        .core_write(1'b0),
        .core_addr(read_addr),
        .core_wdata(16'd0),
        .core_rdata(read_data),
        .dec_clk(clk_dec),
        .dec_enable(mem_wr_en),
        .dec_write(1'b1),
        .dec_addr(mem_wr_addr),
        .dec_wdata(mem_wr_data),
        .dec_rdata(unused_dec_rdata)
    );

    // Register read data straight after the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_q <= '0;
        end else begin
            read_data_q <= read_data;
        end
    end

    // Fetch symbols
    logic        fetch_issue;
    logic        load_issue;
    logic [1:0]  load_reads;
    logic [1:0]  fetch;
    logic        fill_current;
    logic [7:0]  fetch_entry;
    logic [15:0] current_symbols;
    logic [15:0] next_symbols;
    logic [6:0]  symbol_pair;
    logic [2:0]  entry_symbol;
    logic        symbol_end;
    logic        entry_end;

    assign symbol_end = symbol_pair == symbol_pairs;
    assign entry_end = symbol_end && entry_symbol == 3'd7;

    // Read the first two entries in LOAD, then one entry ahead of use
    assign load_issue = state == LOAD && load_reads != 2'd2;
    assign fetch_issue = (load_issue || (pair_in_range && entry_end)) && !flush_job;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
            read_addr <= '0;
            load_reads <= '0;
            fetch <= '0;
            fetch_entry <= '0;
        end else begin
            load_reads <= state == LOAD ? load_reads + {1'b0, load_issue} : 2'd0;

            // Empty the read pipe on FLUSH, because a cancel can follow in the
            // next cycle and must not take a stale entry as its first one
            read_en <= fetch_issue;
            fetch <= flush_job ? 2'b00 : {fetch[0], read_en};
            if (fetch_issue) begin
                read_addr <= fetch_entry;
                fetch_entry <= fetch_entry + 8'd1;
            end else if (cancel_b_job) begin
                fetch_entry <= job_data[55:48];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_current <= 1'b0;
            current_symbols <= '0;
            next_symbols <= '0;
            symbol_pair <= '0;
            entry_symbol <= '0;
        end else begin
            if (cancel_b_job) begin
                fill_current <= 1'b1;
            end else if (fetch[1] && fill_current) begin
                fill_current <= 1'b0;
            end

            if (fetch[1] && fill_current) begin
                current_symbols <= read_data_q;
            end else if (pair_in_range && entry_end) begin
                current_symbols <= next_symbols;
            end else if (pair_in_range && symbol_end) begin
                current_symbols <= current_symbols >> 2;
            end

            if (fetch[1] && !fill_current) begin
                next_symbols <= read_data_q;
            end

            if (cancel_b_job) begin
                symbol_pair <= '0;
                entry_symbol <= '0;
            end else if (pair_in_range) begin
                symbol_pair <= symbol_end ? 7'd0 : symbol_pair + 7'd1;
                entry_symbol <= entry_symbol + {2'd0, symbol_end};
            end
        end
    end

    // Place each chip pair of the sweep against the segment
    logic [2:0]  go_delay;
    logic        streaming;
    logic [16:0] pair_offset;
    logic [12:0] pairs_left;
    logic [2:0]  fill_pairs;
    logic        pair_word;
    logic        pair_last;
    logic [12:0] word_count;

    assign word_count = {job_data[11:0] == 12'd0, job_data[11:0]};

    // A sweep starts at or before the first word of its segment, so the
    // code state prepared at the segment's first chip needs no further advance.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            go_delay <= '0;
            streaming <= 1'b0;
            pair_offset <= '0;
            pairs_left <= '0;
            fill_pairs <= '0;
            pair_in_range <= 1'b0;
            pair_word <= 1'b0;
            pair_last <= 1'b0;
        end else if (flush_job) begin
            go_delay <= '0;
            streaming <= 1'b0;
            pair_in_range <= 1'b0;
            pair_word <= 1'b0;
            pair_last <= 1'b0;
        end else begin
            if (go_job) begin
                go_delay <= GO_DELAY;
                pair_offset <= job_data[28:12] - segment_offset;
                pairs_left <= word_count + 13'd3;
                fill_pairs <= '0;
            end else if (go_delay != 3'd0) begin
                go_delay <= go_delay - 3'd1;
                streaming <= go_delay == 3'd1;
            end else if (streaming) begin
                pair_offset <= pair_offset + 17'd1;
                pairs_left <= pairs_left - 13'd1;
                fill_pairs <= fill_pairs + {2'd0, fill_pairs != 3'd4};
                streaming <= pairs_left != 13'd0;
            end

            pair_in_range <= streaming && !pair_offset[16] && pair_offset[15:0] < {1'b0, segment_pairs};
            pair_word <= streaming && fill_pairs == 3'd4;
            pair_last <= streaming && pairs_left == 13'd0;
        end
    end

    // Rotate each chip by its symbol and code
    logic [1:0]      symbol_rotation;
    logic [1:0][1:0] pair_rotation;
    logic [1:0]      held_rotation;
    logic            held_valid;
    logic [1:0]      chip_valid;
    logic [1:0][1:0] chip_rotation;

    // Take the quadrant of each symbol (0 for 1+j, 1 for -1+j, 2 for -1-j, 3 for 1-j)
    assign symbol_rotation = {current_symbols[0], current_symbols[1] ^ current_symbols[0]};

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            pair_rotation[k] = symbol_rotation + {code_q[k], code_i[k] ^ code_q[k]} + 2'd1;
        end
    end

    // An odd first chip takes the even slot from the previous pair's second chip
    always_comb begin
        if (odd_start) begin
            chip_valid = {pair_in_range, held_valid};
            chip_rotation = {pair_rotation[0], held_rotation};
        end else begin
            chip_valid = {pair_in_range, pair_in_range};
            chip_rotation = pair_rotation;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_rotation <= '0;
        end else begin
            held_valid <= pair_in_range;
            held_rotation <= pair_rotation[1];
        end
    end

    // Shape and sum
    logic rep_last;

    vsr_replica_filter u_filter (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush_job),
        .chip_valid(chip_valid),
        .chip_rotation(chip_rotation),
        .word_valid(pair_word),
        .word_last(pair_last),
        .early(early),
        .tap_i(tap_i),
        .tap_q(tap_q),
        .rep_valid(rep_valid),
        .rep_last(rep_last),
        .rep_data(rep_data)
    );

    // Sequence the cancel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            check_passed <= 1'b0;
            cancel_ready <= 1'b0;
            cancel_done <= 1'b0;
            cancel_error <= 1'b0;
        end else begin
            cancel_done <= 1'b0;
            cancel_error <= 1'b0;

            if (flush_job) begin
                state <= IDLE;
                cancel_ready <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (cancel_a_job) begin
                            state <= FIELDS;
                        end
                    end
                    FIELDS: begin
                        check_passed <= 1'b0;
                        state <= cancel_b_job ? PREPARE : IDLE;
                    end
                    PREPARE: begin
                        if (check_fail) begin
                            state <= IDLE;
                            cancel_done <= 1'b1;
                            cancel_error <= 1'b1;
                        end else if (check_pass) begin
                            check_passed <= 1'b1;
                        end else if (check_passed && taps_ready && code_ready) begin
                            state <= LOAD;
                        end
                    end
                    LOAD: begin
                        if (fetch[1] && !fill_current) begin
                            state <= READY;
                            cancel_ready <= 1'b1;
                        end
                    end
                    READY: begin
                        if (go_job) begin
                            state <= STREAM;
                        end
                    end
                    default: begin
                        if (rep_valid && rep_last) begin
                            state <= IDLE;
                            cancel_ready <= 1'b0;
                            cancel_done <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

endmodule
