// Saturating error counters

module vsr_error_counters (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,
    input  logic [6:0]      increment,
    input  logic            taken,
    output logic [6:0][6:0] count,
    output logic            pending
);

    // Register the increments, which come late in the ingress's cycle
    logic [6:0] counted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted <= 7'd0;
        end else begin
            counted <= increment;
        end
    end

    // Count, less what the ERROR packet took. The gate opens in reset, so
    // that the counts clear in simulation too.
    logic count_clk;

    vsr_clock_gate u_count_gate (
        .clk(clk),
        .enable(taken || counted != 7'd0 || !rst_n),
        .test_enable(test_mode),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            for (int counter = 0; counter < 7; counter++) begin
                if (taken) begin
                    count[counter] <= {6'd0, counted[counter]};
                end else if (counted[counter] && count[counter] != 7'd127) begin
                    count[counter] <= count[counter] + 7'd1;
                end
            end
        end
    end

    assign pending = count != '0;

endmodule
