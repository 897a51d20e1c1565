// Burst receiver top level

module vsr_top (
    // Clocks and resets
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    input  logic        clk_dec,
    input  logic        rst_dec_n,
    input  logic        clk_scan,

    // Test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // Samples
    input  logic        smp_valid,
    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,

    // Descriptor link
    input  logic        desc_in_valid,
    output logic        desc_in_ready,
    input  logic [63:0] desc_in_data,
    output logic        desc_out_valid,
    input  logic        desc_out_ready,
    output logic [63:0] desc_out_data,

    // Decoder, partition 0
    input  logic        dec0_sym_rd_en,
    input  logic [7:0]  dec0_sym_rd_addr,
    output logic [31:0] dec0_sym_rd_data,
    input  logic        dec0_enc_wr_en,
    input  logic [7:0]  dec0_enc_wr_addr,
    input  logic [15:0] dec0_enc_wr_data,

    // Decoder, partition 1
    input  logic        dec1_sym_rd_en,
    input  logic [7:0]  dec1_sym_rd_addr,
    output logic [31:0] dec1_sym_rd_data,
    input  logic        dec1_enc_wr_en,
    input  logic [7:0]  dec1_enc_wr_addr,
    input  logic [15:0] dec1_enc_wr_data,

    // Decoder, partition 2
    input  logic        dec2_sym_rd_en,
    input  logic [7:0]  dec2_sym_rd_addr,
    output logic [31:0] dec2_sym_rd_data,
    input  logic        dec2_enc_wr_en,
    input  logic [7:0]  dec2_enc_wr_addr,
    input  logic [15:0] dec2_enc_wr_data,

    // Decoder, partition 3
    input  logic        dec3_sym_rd_en,
    input  logic [7:0]  dec3_sym_rd_addr,
    output logic [31:0] dec3_sym_rd_data,
    input  logic        dec3_enc_wr_en,
    input  logic [7:0]  dec3_enc_wr_addr,
    input  logic [15:0] dec3_enc_wr_data
);

endmodule
