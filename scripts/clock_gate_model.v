// Clock gate cell model

// Netlist simulation takes every other cell from its Liberty function, which this integrated clock gate lacks.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable;

    // Hold the enable while the clock is high
    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
