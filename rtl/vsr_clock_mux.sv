// Scan clock mux wrapper

module vsr_clock_mux (
    input  logic functional_clk,
    input  logic scan_clk,
    input  logic test_mode,
    output logic clk
);

    sg13g2_mux2_2 u_cell (
        .X(clk),
        .A0(functional_clk),
        .A1(scan_clk),
        .S(test_mode)
    );

endmodule
