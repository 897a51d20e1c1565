// Gold-code generator

module vsr_gold_code (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [17:0] seed,
    input  logic        advance_single,
    output logic [1:0]  code_current,
    output logic [1:0]  code_following
);

    logic [17:0] x_state;
    logic [17:0] y_state;
    logic [17:0] x_once;
    logic [17:0] y_once;
    logic [17:0] x_twice;
    logic [17:0] y_twice;

    // Step both registers by one and by two chips
    assign x_once = {x_state[0] ^ x_state[7], x_state[17:1]};
    assign y_once = {y_state[0] ^ y_state[5] ^ y_state[7] ^ y_state[10], y_state[17:1]};
    assign x_twice = {x_once[0] ^ x_once[7], x_once[17:1]};
    assign y_twice = {y_once[0] ^ y_once[5] ^ y_once[7] ^ y_once[10], y_once[17:1]};

    // Form the codes {c_i, c_q} of this chip and the next
    assign code_current[1] = x_state[0] ^ y_state[0];
    assign code_current[0] = x_state[4] ^ x_state[6] ^ x_state[15] ^ y_state[5] ^ y_state[6] ^ (^y_state[15:8]);
    assign code_following[1] = x_once[0] ^ y_once[0];
    assign code_following[0] = x_once[4] ^ x_once[6] ^ x_once[15] ^ y_once[5] ^ y_once[6] ^ (^y_once[15:8]);

    // Load the seed or advance on every edge of the gated clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_state <= '0;
            y_state <= '1;
        end else if (load) begin
            x_state <= seed;
            y_state <= '1;
        end else begin
            x_state <= advance_single ? x_once : x_twice;
            y_state <= advance_single ? y_once : y_twice;
        end
    end

endmodule
