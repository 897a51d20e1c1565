// Burst correlator

module vsr_correlator (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,
    input  logic            flush,

    // Burst start
    input  logic            load,
    input  logic [17:0]     load_seed,
    input  logic [17:0]     load_start,
    input  logic [1:0]      load_quarter,
    input  logic [1:0]      load_factor,
    input  logic [3:0]      load_shift,
    input  logic [7:0]      load_last_symbol,
    input  logic [7:0]      load_index,

    // Stop requests
    input  logic            drop,
    input  logic [7:0]      drop_index,
    input  logic            overwritten,

    // Grid of one window word
    input  logic            grid_valid,
    input  logic [16:0]     grid_word,
    input  logic [7:0][8:0] grid_sum,
    input  logic [7:0][8:0] grid_difference,
    input  logic [2:0]      grid_usable,
    input  logic            grid_old,

    // State seen by the sweep planner
    output logic            running,
    output logic            free,
    output logic [1:0]      factor,
    output logic [16:0]     next_word,
    output logic            decline,

    // Output register
    output logic            entry_valid,
    input  logic            entry_taken,
    output logic            entry_last,
    output logic            entry_abort,
    output logic            entry_dropped,
    output logic [17:0]     entry_sum_i,
    output logic [17:0]     entry_sum_q,
    output logic [7:0]      entry_index,
    output logic [3:0]      entry_shift
);

    // Burst parameters
    logic [1:0]  quarter;
    logic        odd_start;

    // Position in the burst
    logic        first_word;
    logic [6:0]  words_left;
    logic [7:0]  symbols_left;
    logic        stop_pending;
    logic        stop_dropped;

    // Chip sums of the taken word
    logic        stage_valid;
    logic        stage_end;
    logic        stage_last;
    logic [10:0] stage_closing_i;
    logic [10:0] stage_closing_q;
    logic [21:0] stage_opening;

    // Accumulators with the carry of a negated chip held over
    logic signed [17:0] accumulator_i;
    logic signed [17:0] accumulator_q;
    logic        pending_i;
    logic        pending_q;

    logic [1:0]  code_current;
    logic [1:0]  code_following;
    logic [1:0]  code_second;
    logic [6:0]  words_per_symbol;
    logic        match;
    logic        usable;
    logic        symbol_end;
    logic        split;
    logic        final_word;
    logic        take;
    logic        stop_old;
    logic        stop_drop;
    logic        stop_now;
    logic [21:0] chip_first;
    logic [21:0] chip_second;
    logic [21:0] addend_first;
    logic [21:0] addend_second;
    logic [10:0] closing_i;
    logic [10:0] closing_q;
    logic signed [17:0] total_i;
    logic signed [17:0] total_q;
    logic        write_symbol;
    logic        write_abort;
    logic        burst_clk;
    logic        advance_clk;
    logic        stage_clk;
    logic        accumulate_clk;
    logic        entry_clk;

    // Multiply one grid point by the conjugate code
    // With u = I + Q and v = I - Q, equal code bits give (u, -v) and unequal
    // bits give (v, u), each negated by its own code bit. A negation is left
    // as inverted bits plus a carry, which the accumulator adds.
    function automatic logic [21:0] despread(input logic [8:0] sum, input logic [8:0] difference, input logic [1:0] code);
        logic [9:0] pick_i;
        logic [9:0] pick_q;
        pick_i = (code[1] == code[0]) ? {sum[8], sum} : {difference[8], difference};
        pick_q = (code[1] == code[0]) ? {difference[8], difference} : {sum[8], sum};
        return {pick_i ^ {10{code[1]}}, code[1], pick_q ^ {10{!code[0]}}, !code[0]};
    endfunction

    vsr_gold_code u_gold_code (
        .clk(advance_clk),
        .rst_n(rst_n),
        .load(load),
        .seed(load_seed),
        .advance_single(first_word),
        .code_current(code_current),
        .code_following(code_following)
    );

    // Decide on the broadcast word
    assign words_per_symbol = (factor == 2'd0) ? 7'd7 : (factor == 2'd1) ? 7'd31 : 7'd127;
    assign match = running && grid_valid && (grid_word == next_word);
    assign usable = grid_usable[factor];
    assign symbol_end = (words_left == 7'd0) && !first_word;
    assign split = symbol_end && odd_start;
    assign final_word = symbol_end && (symbols_left == 8'd0);
    assign take = match && !grid_old && usable && !(symbol_end && (entry_valid || (stage_valid && stage_end)));
    assign stop_old = (match && grid_old) || overwritten;
    assign stop_drop = drop && (drop_index == entry_index);
    assign stop_now = running && (stop_old || stop_drop) && !(take && final_word);

    // Select the chips of this word
    // The first word of an odd start carries only chip 0, in the second half.
    // At a symbol end of an odd start the first chip closes the symbol and
    // the second chip opens the next one.
    assign code_second = first_word ? code_current : code_following;
    assign chip_first = despread(grid_sum[{1'b0, quarter}], grid_difference[{1'b0, quarter}], code_current);
    assign chip_second = despread(grid_sum[{1'b1, quarter}], grid_difference[{1'b1, quarter}], code_second);
    assign addend_first = first_word ? 22'd0 : chip_first;
    assign addend_second = split ? 22'd0 : chip_second;

    // Sum the chips that belong to the current symbol
    assign closing_i = 11'(signed'(addend_first[21:12])) + 11'(signed'(addend_second[21:12])) + 11'(addend_first[11]) + 11'(addend_second[11]);
    assign closing_q = 11'(signed'(addend_first[10:1])) + 11'(signed'(addend_second[10:1])) + 11'(addend_first[0]) + 11'(addend_second[0]);

    // Add them to the accumulators one cycle later
    assign total_i = accumulator_i + 18'(signed'(stage_closing_i)) + 18'(pending_i);
    assign total_q = accumulator_q + 18'(signed'(stage_closing_q)) + 18'(pending_q);

    // Gate the register groups by their own updates
    // Every register that holds its value between updates sits behind a gate
    // instead of a hold multiplexer, and an idle correlator clocks none of them.
    assign write_symbol = stage_valid && stage_end;
    assign write_abort = stop_pending && !entry_valid && !stage_valid;

    vsr_clock_gate u_burst_gate (
        .clk(clk),
        .enable(load),
        .test_enable(test_mode),
        .gated_clk(burst_clk)
    );

    vsr_clock_gate u_advance_gate (
        .clk(clk),
        .enable(load || take),
        .test_enable(test_mode),
        .gated_clk(advance_clk)
    );

    vsr_clock_gate u_stage_gate (
        .clk(clk),
        .enable(take),
        .test_enable(test_mode),
        .gated_clk(stage_clk)
    );

    vsr_clock_gate u_accumulate_gate (
        .clk(clk),
        .enable(load || stage_valid),
        .test_enable(test_mode),
        .gated_clk(accumulate_clk)
    );

    vsr_clock_gate u_entry_gate (
        .clk(clk),
        .enable(write_symbol || write_abort),
        .test_enable(test_mode),
        .gated_clk(entry_clk)
    );

    // Keep the burst parameters
    always_ff @(posedge burst_clk or negedge rst_n) begin
        if (!rst_n) begin
            factor <= '0;
            quarter <= '0;
            odd_start <= 1'b0;
            entry_index <= '0;
            entry_shift <= '0;
        end else begin
            factor <= load_factor;
            quarter <= load_quarter;
            odd_start <= load_start[0];
            entry_index <= load_index;
            entry_shift <= load_shift;
        end
    end

    // Step the position, or start it
    always_ff @(posedge advance_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_word <= '0;
            first_word <= 1'b0;
            words_left <= '0;
            symbols_left <= '0;
        end else if (load) begin
            next_word <= load_start[17:1];
            first_word <= load_start[0];
            words_left <= load_start[0] ? 7'd0 : ((load_factor == 2'd0) ? 7'd7 : (load_factor == 2'd1) ? 7'd31 : 7'd127);
            symbols_left <= load_last_symbol;
        end else begin
            next_word <= next_word + 17'd1;
            first_word <= 1'b0;
            words_left <= (words_left == 7'd0) ? words_per_symbol : words_left - 7'd1;
            symbols_left <= symbol_end ? symbols_left - 8'd1 : symbols_left;
        end
    end

    // Register the chip sums
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_end <= 1'b0;
            stage_last <= 1'b0;
            stage_closing_i <= '0;
            stage_closing_q <= '0;
            stage_opening <= '0;
        end else begin
            stage_end <= symbol_end;
            stage_last <= final_word;
            stage_closing_i <= closing_i;
            stage_closing_q <= closing_q;
            stage_opening <= split ? chip_second : 22'd0;
        end
    end

    // Accumulate, or close the symbol and open the next with its first chip
    always_ff @(posedge accumulate_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_i <= '0;
            accumulator_q <= '0;
            pending_i <= 1'b0;
            pending_q <= 1'b0;
        end else if (load) begin
            accumulator_i <= '0;
            accumulator_q <= '0;
            pending_i <= 1'b0;
            pending_q <= 1'b0;
        end else if (stage_end) begin
            accumulator_i <= 18'(signed'(stage_opening[21:12]));
            accumulator_q <= 18'(signed'(stage_opening[10:1]));
            pending_i <= stage_opening[11];
            pending_q <= stage_opening[0];
        end else begin
            accumulator_i <= total_i;
            accumulator_q <= total_q;
            pending_i <= 1'b0;
            pending_q <= 1'b0;
        end
    end

    // Fill the output register with a symbol or the abort entry
    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_last <= 1'b0;
            entry_abort <= 1'b0;
            entry_dropped <= 1'b0;
            entry_sum_i <= '0;
            entry_sum_q <= '0;
        end else begin
            entry_last <= write_symbol ? stage_last : 1'b1;
            entry_abort <= !write_symbol;
            entry_dropped <= !write_symbol && stop_dropped;
            entry_sum_i <= write_symbol ? total_i : 18'd0;
            entry_sum_q <= write_symbol ? total_q : 18'd0;
        end
    end

    // Run and stop the burst
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            stop_pending <= 1'b0;
            stop_dropped <= 1'b0;
            decline <= 1'b0;
            stage_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else if (flush) begin
            running <= 1'b0;
            stop_pending <= 1'b0;
            decline <= 1'b0;
            stage_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            decline <= match && !grid_old && usable && !take;
            stage_valid <= take;
            if (load) begin
                running <= 1'b1;
                stop_dropped <= 1'b0;
            end else if (stop_now) begin
                running <= 1'b0;
                stop_pending <= 1'b1;
                stop_dropped <= stop_drop;
            end else if (take && final_word) begin
                running <= 1'b0;
            end else if (write_abort) begin
                stop_pending <= 1'b0;
            end
            if (write_symbol || write_abort) begin
                entry_valid <= 1'b1;
            end else if (entry_taken) begin
                entry_valid <= 1'b0;
            end
        end
    end

    assign free = !running && !stop_pending && !stage_valid && !entry_valid;

endmodule
