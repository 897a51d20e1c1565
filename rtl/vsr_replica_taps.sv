// Gain-scaled replica taps

module vsr_replica_taps (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              start,
    input  logic              abort,
    input  logic [3:0]        phase,
    input  logic [9:0]        gain_i,
    input  logic [9:0]        gain_q,
    output logic              ready,
    output logic [15:0][16:0] tap_i,
    output logic [15:0][16:0] tap_q
);

    logic        running;
    logic        done;
    logic [4:0]  product;
    logic [2:0]  bit_index;
    logic [7:0]  multiplier;
    logic [16:0] multiplicand;
    logic [16:0] accumulator;
    logic [16:0] addend;
    logic [16:0] result;
    logic        last_bit;
    logic        shift_taps;
    logic        tap_clk;
    logic [4:0]  next_product;
    logic [3:0]  residue;
    logic [6:0]  rom_tap;
    logic signed [7:0] rom_value;
    logic [9:0]  next_gain;
    logic [31:0][16:0] bank;

    assign last_bit = bit_index == 3'd7;
    assign shift_taps = running && last_bit;

    // Select the tap and gain of the product loaded next
    assign next_product = start ? 5'd0 : product + 5'd1;
    assign residue = {next_product[4], 3'b000} - phase;
    assign rom_tap = {next_product[3:1], 4'b0000} + {3'b000, residue} - 7'd1;
    assign next_gain = next_product[0] ? gain_q : gain_i;

    vsr_rrc_rom u_rom (
        .tap(rom_tap),
        .value(rom_value)
    );

    // Add the shifted gain for each tap bit, the sign bit with negative weight
    assign addend = multiplier[0] ? multiplicand : 17'd0;
    assign result = last_bit ? accumulator - addend : accumulator + addend;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            done <= 1'b0;
            product <= '0;
            bit_index <= '0;
            multiplier <= '0;
            multiplicand <= '0;
            accumulator <= '0;
        end else if (start) begin
            running <= 1'b1;
            done <= 1'b0;
            product <= '0;
            bit_index <= '0;
            multiplier <= rom_value;
            multiplicand <= {{7{next_gain[9]}}, next_gain};
            accumulator <= '0;
        end else if (abort) begin
            running <= 1'b0;
            done <= 1'b0;
        end else if (running) begin
            bit_index <= bit_index + 3'd1;
            if (last_bit) begin
                product <= next_product;
                multiplier <= rom_value;
                multiplicand <= {{7{next_gain[9]}}, next_gain};
                accumulator <= '0;
                if (product == 5'd31) begin
                    running <= 1'b0;
                    done <= 1'b1;
                end
            end else begin
                multiplier <= multiplier >> 1;
                multiplicand <= multiplicand << 1;
                accumulator <= result;
            end
        end
    end

    assign ready = done && !start;

    // Clock the bank only when a product is complete, to avoid 544 enable muxes
    vsr_clock_gate u_tap_gate (
        .clk(clk),
        .enable(shift_taps),
        .test_enable(test_mode),
        .gated_clk(tap_clk)
    );

    // Shift each product in, so that product k ends at bank entry k
    always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank <= '0;
        end else begin
            bank <= {result, bank[31:1]};
        end
    end

    always_comb begin
        for (int t = 0; t < 16; t++) begin
            tap_i[t] = bank[2 * t];
            tap_q[t] = bank[2 * t + 1];
        end
    end

endmodule
