// Soft-symbol ring SRAM wrapper

module vsr_sram_ring (
    input  logic        core_clk,
    input  logic        core_enable,
    input  logic        core_write,
    input  logic [7:0]  core_addr,
    input  logic [31:0] core_wdata,
    output logic [31:0] core_rdata,
    input  logic        dec_clk,
    input  logic        dec_enable,
    input  logic        dec_write,
    input  logic [7:0]  dec_addr,
    input  logic [31:0] dec_wdata,
    output logic [31:0] dec_rdata
);

    // Port A on clk_core, port B on clk_dec; delay select high, BIST off
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(core_clk),
        .A_MEN(core_enable),
        .A_WEN(core_write),
        .A_REN(~core_write),
        .A_ADDR(core_addr),
        .A_DIN(core_wdata),
        .A_DLY(1'b1),
        .A_DOUT(core_rdata),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(dec_clk),
        .B_MEN(dec_enable),
        .B_WEN(dec_write),
        .B_REN(~dec_write),
        .B_ADDR(dec_addr),
        .B_DIN(dec_wdata),
        .B_DLY(1'b1),
        .B_DOUT(dec_rdata),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

endmodule
