// Despreader partition

module vsr_despreader #(
    parameter int NUM_CORR = vsr_pkg::NUM_CORR
) (
    // North edge: clocks, resets and test
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,

    // Window reads
    output logic        win_rd_valid,
    output logic [11:0] win_rd_addr,
    input  logic [2:0]  win_rd_bank,
    input  logic [63:0] win_rd_data,

    // Replica words
    output logic        rep_valid,
    output logic [63:0] rep_data,

    // Jobs and broadcast state
    input  logic        job_valid,
    input  logic [2:0]  job_kind,
    input  logic [63:0] job_data,
    input  logic [16:0] job_wr_ptr,
    input  logic [11:0] job_lag16,
    input  logic [11:0] job_lag64,
    input  logic [11:0] job_lag256,

    // Status
    output logic        sts_fin_valid,
    output logic [1:0]  sts_fin_status,
    output logic [7:0]  sts_fin_index,
    output logic        sts_cancel_ready,
    output logic        sts_cancel_done,
    output logic        sts_cancel_error,
    output logic [8:0]  sts_ring_wr,

    // South edge: decoder
    input  logic        clk_dec,
    input  logic        rst_dec_n,
    input  logic        dec_sym_rd_en,
    input  logic [7:0]  dec_sym_rd_addr,
    output logic [31:0] dec_sym_rd_data,
    input  logic        dec_enc_wr_en,
    input  logic [7:0]  dec_enc_wr_addr,
    input  logic [15:0] dec_enc_wr_data
);

endmodule
