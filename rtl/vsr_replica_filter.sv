// Replica shaping filter

module vsr_replica_filter (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              flush,
    input  logic [1:0]        chip_valid,
    input  logic [1:0][1:0]   chip_rotation,
    input  logic              word_valid,
    input  logic              word_last,
    input  logic [1:0]        early,
    input  logic [15:0][16:0] tap_i,
    input  logic [15:0][16:0] tap_q,
    output logic              rep_valid,
    output logic              rep_last,
    output logic [63:0]       rep_data
);

    // Keep sums modulo 2^18, because the largest tap magnitude sum of any
    // phase is 220 and 220 * 512 + 64 fits in 18 bits signed
    localparam int SUM_BITS = 18;

    typedef struct packed {
        logic straight;
        logic swapped;
        logic negate_i;
        logic negate_q;
    } chip_t;

    function automatic logic [2*SUM_BITS-1:0] compress(
        input logic [SUM_BITS-1:0] a,
        input logic [SUM_BITS-1:0] b,
        input logic [SUM_BITS-1:0] c,
        input logic                carry_in
    );
        logic [SUM_BITS-1:0] sum;
        logic [SUM_BITS-2:0] majority;
        sum = a ^ b ^ c;
        majority = (a[SUM_BITS-2:0] & b[SUM_BITS-2:0]) | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0]) | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]);
        return {majority, carry_in, sum};
    endfunction

    chip_t [9:0] window;
    chip_t [1:0] incoming;
    logic        window_valid;
    logic        window_last;

    // Decode rotation j^r into swap and negate, I negated for r = 1, 2 and Q for r = 2, 3
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            incoming[k].straight = chip_valid[k] && !chip_rotation[k][0];
            incoming[k].swapped = chip_valid[k] && chip_rotation[k][0];
            incoming[k].negate_i = chip_valid[k] && (chip_rotation[k][1] ^ chip_rotation[k][0]);
            incoming[k].negate_q = chip_valid[k] && chip_rotation[k][1];
        end
    end

    // Shift two chips into the window each cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
            window_valid <= 1'b0;
            window_last <= 1'b0;
        end else begin
            window <= {incoming, window[9:2]};
            window_valid <= word_valid && !flush;
            window_last <= word_last;
        end
    end

    // Select the rotated taps and compress eight terms to two

    logic [7:0][SUM_BITS-1:0] partial_sum;
    logic [7:0][SUM_BITS-1:0] partial_carry;
    logic [7:0][1:0]          partial_negate;

    always_comb begin
        chip_t                     chip;
        logic [16:0]               own;
        logic [16:0]               other;
        logic [16:0]               value;
        logic [7:0][SUM_BITS-1:0]  term;
        logic [7:0]                negate;
        logic [2*SUM_BITS-1:0]     level_a;
        logic [2*SUM_BITS-1:0]     level_b;
        logic [2*SUM_BITS-1:0]     level_c;
        logic [2*SUM_BITS-1:0]     level_d;
        logic [2*SUM_BITS-1:0]     level_e;
        logic [2*SUM_BITS-1:0]     level_f;
        int                        parity;
        int                        half;
        for (int o = 0; o < 8; o++) begin
            parity = (o >> 1) & 1;
            half = o >> 2;
            for (int m = 0; m < 8; m++) begin
                chip = early[parity] ? window[half + 7 - m] : window[half + 8 - m];
                own = o[0] ? tap_q[8 * parity + m] : tap_i[8 * parity + m];
                other = o[0] ? tap_i[8 * parity + m] : tap_q[8 * parity + m];
                value = ({17{chip.straight}} & own) | ({17{chip.swapped}} & other);
                negate[m] = o[0] ? chip.negate_q : chip.negate_i;
                term[m] = {value[16], value} ^ {SUM_BITS{negate[m]}};
            end

            // Add the ones of each negated term into free carry bits
            level_a = compress(term[0], term[1], term[2], negate[0]);
            level_b = compress(term[3], term[4], term[5], negate[1]);
            level_c = compress(level_a[SUM_BITS-1:0], level_a[2*SUM_BITS-1:SUM_BITS], level_b[SUM_BITS-1:0], negate[2]);
            level_d = compress(level_b[2*SUM_BITS-1:SUM_BITS], term[6], term[7], negate[3]);
            level_e = compress(level_c[SUM_BITS-1:0], level_c[2*SUM_BITS-1:SUM_BITS], level_d[SUM_BITS-1:0], negate[4]);
            level_f = compress(level_e[SUM_BITS-1:0], level_e[2*SUM_BITS-1:SUM_BITS], level_d[2*SUM_BITS-1:SUM_BITS], negate[5]);
            partial_sum[o] = level_f[SUM_BITS-1:0];
            partial_carry[o] = level_f[2*SUM_BITS-1:SUM_BITS];
            partial_negate[o] = negate[7:6];
        end
    end

    logic [7:0][SUM_BITS-1:0] stage_sum;
    logic [7:0][SUM_BITS-1:0] stage_carry;
    logic [7:0][1:0]          stage_negate;
    logic                     stage_valid;
    logic                     stage_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_sum <= '0;
            stage_carry <= '0;
            stage_negate <= '0;
            stage_valid <= 1'b0;
            stage_last <= 1'b0;
        end else begin
            stage_sum <= partial_sum;
            stage_carry <= partial_carry;
            stage_negate <= partial_negate;
            stage_valid <= window_valid && !flush;
            stage_last <= window_last;
        end
    end

    // Add the rounding constant and the last two ones, then saturate

    logic [63:0]      word;
    logic [7:0][10:0] rounded;
    logic [7:0][6:0]  unused_fraction;

    always_comb begin
        logic [2*SUM_BITS-1:0] merged;
        logic [SUM_BITS-1:0]   constant;
        logic [7:0]            sample;
        for (int o = 0; o < 8; o++) begin
            constant = SUM_BITS'(64) | SUM_BITS'(stage_negate[o][1]);
            merged = compress(stage_sum[o], stage_carry[o], constant, stage_negate[o][0]);
            {rounded[o], unused_fraction[o]} = merged[SUM_BITS-1:0] + merged[2*SUM_BITS-1:SUM_BITS];
            if (rounded[o][10:7] == {4{rounded[o][7]}}) begin
                sample = rounded[o][7:0];
            end else if (rounded[o][10]) begin
                sample = 8'h80;
            end else begin
                sample = 8'h7f;
            end
            word[16 * (o >> 1) + 8 * (1 - o[0]) +: 8] = sample;
        end
    end

    // Feed the partition's output register directly, zero outside the sweep
    assign rep_valid = stage_valid;
    assign rep_last = stage_valid && stage_last;
    assign rep_data = stage_valid ? word : 64'd0;

endmodule
