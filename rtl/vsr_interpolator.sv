// Quarter-chip interpolator

module vsr_interpolator (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            flush,

    // Window words in sweep order
    input  logic            word_valid,
    input  logic            word_first,
    input  logic [16:0]     word_index,
    input  logic [63:0]     word_data,

    // Write pointer and lags
    input  logic [16:0]     wr_ptr,
    input  logic [11:0]     lag16,
    input  logic [11:0]     lag64,
    input  logic [11:0]     lag256,

    // Grid broadcast
    output logic            grid_valid,
    output logic [16:0]     grid_word,
    output logic [7:0][8:0] grid_sum,
    output logic [7:0][8:0] grid_difference,
    output logic [2:0]      grid_usable,
    output logic            grid_old
);

    // History of the sweep
    logic        have_current;
    logic        have_earlier;
    logic [63:0] current_data;
    logic [16:0] current_index;
    logic [15:0] earlier_sample;

    // Grid points
    logic        point_valid;
    logic [16:0] point_word;
    logic [7:0][7:0] point_i;
    logic [7:0][7:0] point_q;

    logic [6:0][15:0] samples;
    logic        complete;
    logic        usable_16;
    logic        usable_64;
    logic        usable_256;
    logic        old;

    // Half-sample point between b and c, with a before and d after
    function automatic logic [7:0] midpoint(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c, input logic [7:0] d);
        logic signed [13:0] near;
        logic signed [13:0] weighted;
        logic signed [13:0] shifted;
        near = 14'(signed'(b)) + 14'(signed'(c));
        weighted = (near <<< 3) + near - 14'(signed'(a)) - 14'(signed'(d)) + 14'sd8;
        shifted = weighted >>> 4;
        if (shifted > 14'sd127) begin
            return 8'h7f;
        end else if (shifted < -14'sd128) begin
            return 8'h80;
        end
        return shifted[7:0];
    endfunction

    // Line up samples x[4N-1] to x[4N+5] for word N
    always_comb begin
        samples[0] = earlier_sample;
        for (int j = 0; j < 4; j++) begin
            samples[j + 1] = current_data[16 * j +: 16];
        end
        samples[5] = word_data[15:0];
        samples[6] = word_data[31:16];
    end

    // Keep the last two words of the sweep
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_current <= 1'b0;
            have_earlier <= 1'b0;
            current_data <= '0;
            current_index <= '0;
            earlier_sample <= '0;
        end else begin
            have_current <= word_valid && !flush;
            have_earlier <= word_valid && !flush && have_current && !word_first;
            current_data <= word_data;
            current_index <= word_index;
            earlier_sample <= current_data[63:48];
        end
    end

    assign complete = word_valid && !word_first && have_current && have_earlier;

    // Form the eight grid points
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
            point_word <= '0;
            point_i <= '0;
            point_q <= '0;
        end else begin
            point_valid <= complete && !flush;
            point_word <= current_index;
            for (int j = 0; j < 4; j++) begin
                point_i[2 * j] <= samples[j + 1][15:8];
                point_q[2 * j] <= samples[j + 1][7:0];
                point_i[2 * j + 1] <= midpoint(samples[j][15:8], samples[j + 1][15:8], samples[j + 2][15:8], samples[j + 3][15:8]);
                point_q[2 * j + 1] <= midpoint(samples[j][7:0], samples[j + 1][7:0], samples[j + 2][7:0], samples[j + 3][7:0]);
            end
        end
    end

    // Compare the word with the limits of use and with the overwrite margin
    // Start from the registered port values to keep the lag delay short. A
    // new lag then acts on the words decided two edges after it is sampled.
    // A word 4,032 or more words behind the newest may be overwritten before use.
    assign usable_16 = $signed(wr_ptr - 17'd2 - {5'd0, lag16} - point_word) >= 17'sd0;
    assign usable_64 = $signed(wr_ptr - 17'd2 - {5'd0, lag64} - point_word) >= 17'sd0;
    assign usable_256 = $signed(wr_ptr - 17'd2 - {5'd0, lag256} - point_word) >= 17'sd0;
    assign old = $signed(wr_ptr - 17'd1 - point_word) >= 17'sd4032;

    // Broadcast I + Q and I - Q of every point
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_valid <= 1'b0;
            grid_word <= '0;
            grid_sum <= '0;
            grid_difference <= '0;
            grid_usable <= '0;
            grid_old <= 1'b0;
        end else begin
            grid_valid <= point_valid && !flush;
            grid_word <= point_word;
            for (int p = 0; p < 8; p++) begin
                grid_sum[p] <= 9'(signed'(point_i[p])) + 9'(signed'(point_q[p]));
                grid_difference[p] <= 9'(signed'(point_i[p])) - 9'(signed'(point_q[p]));
            end
            grid_usable <= {usable_256, usable_64, usable_16};
            grid_old <= old;
        end
    end

endmodule
