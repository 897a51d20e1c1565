// Replica Gold-code generator

module vsr_replica_code (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [17:0] seed,
    input  logic        jump,
    input  logic        step,
    output logic [1:0]  code_i,
    output logic [1:0]  code_q
);

    // Feedback and quadrature taps of x and y
    localparam logic [17:0] X_FEEDBACK = 18'h00081;
    localparam logic [17:0] Y_FEEDBACK = 18'h004A1;
    localparam logic [17:0] X_QUADRATURE = 18'h08050;
    localparam logic [17:0] Y_QUADRATURE = 18'h0FF60;
    localparam int JUMP_CHIPS = 256;

    function automatic logic [17:0] advance(input logic [17:0] state, input logic [17:0] feedback);
        return {^(state & feedback), state[17:1]};
    endfunction

    // Build the 256-chip jump matrix, one column per state bit
    function automatic logic [17:0][17:0] jump_matrix(input logic [17:0] feedback);
        logic [17:0][17:0] matrix;
        logic [17:0] column;
        matrix = '0;
        for (int b = 0; b < 18; b++) begin
            column = 18'd1 << b;
            for (int n = 0; n < JUMP_CHIPS; n++) begin
                column = advance(column, feedback);
            end
            for (int i = 0; i < 18; i++) begin
                matrix[i][b] = column[i];
            end
        end
        return matrix;
    endfunction

    localparam logic [17:0][17:0] X_JUMP = jump_matrix(X_FEEDBACK);
    localparam logic [17:0][17:0] Y_JUMP = jump_matrix(Y_FEEDBACK);

    logic [17:0] x;
    logic [17:0] y;
    logic [17:0] x_one;
    logic [17:0] y_one;
    logic [17:0] x_two;
    logic [17:0] y_two;
    logic [17:0] x_jumped;
    logic [17:0] y_jumped;

    // Step one and two chips
    assign x_one = advance(x, X_FEEDBACK);
    assign y_one = advance(y, Y_FEEDBACK);
    assign x_two = advance(x_one, X_FEEDBACK);
    assign y_two = advance(y_one, Y_FEEDBACK);

    // Jump 256 chips
    always_comb begin
        for (int i = 0; i < 18; i++) begin
            x_jumped[i] = ^(X_JUMP[i] & x);
            y_jumped[i] = ^(Y_JUMP[i] & y);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= '0;
            y <= '0;
        end else if (load) begin
            x <= seed;
            y <= '1;
        end else if (jump) begin
            x <= x_jumped;
            y <= y_jumped;
        end else if (step) begin
            x <= x_two;
            y <= y_two;
        end
    end

    // Output the code of the current chip and the next
    assign code_i[0] = x[0] ^ y[0];
    assign code_i[1] = x_one[0] ^ y_one[0];
    assign code_q[0] = ^(x & X_QUADRATURE) ^ ^(y & Y_QUADRATURE);
    assign code_q[1] = ^(x_one & X_QUADRATURE) ^ ^(y_one & Y_QUADRATURE);

endmodule
