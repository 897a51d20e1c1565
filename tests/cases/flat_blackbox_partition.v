// Despreader partition left as a black box: ports and no cells

module vsr_despreader (clk_core, rst_core_n, test_mode, scan_en, scan_in, scan_out, win_rd_valid, win_rd_addr,
    win_rd_bank, win_rd_data, rep_valid, rep_data, job_valid, job_kind, job_data, job_wr_ptr, job_lag16, job_lag64,
    job_lag256, sts_fin_valid, sts_fin_status, sts_fin_index, sts_cancel_ready, sts_cancel_done, sts_cancel_error,
    sts_ring_wr, clk_dec, rst_dec_n, dec_sym_rd_en, dec_sym_rd_addr, dec_sym_rd_data, dec_enc_wr_en, dec_enc_wr_addr,
    dec_enc_wr_data);
  input clk_core;
  input rst_core_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output win_rd_valid;
  output [11:0] win_rd_addr;
  input [2:0] win_rd_bank;
  input [63:0] win_rd_data;
  output rep_valid;
  output [63:0] rep_data;
  input job_valid;
  input [2:0] job_kind;
  input [63:0] job_data;
  input [16:0] job_wr_ptr;
  input [11:0] job_lag16;
  input [11:0] job_lag64;
  input [11:0] job_lag256;
  output sts_fin_valid;
  output [1:0] sts_fin_status;
  output [7:0] sts_fin_index;
  output sts_cancel_ready;
  output sts_cancel_done;
  output sts_cancel_error;
  output [8:0] sts_ring_wr;
  input clk_dec;
  input rst_dec_n;
  input dec_sym_rd_en;
  input [7:0] dec_sym_rd_addr;
  output [31:0] dec_sym_rd_data;
  input dec_enc_wr_en;
  input [7:0] dec_enc_wr_addr;
  input [15:0] dec_enc_wr_data;
endmodule
