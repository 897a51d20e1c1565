// Partition boundary registers

module vsr_boundary #(
    parameter int PARTITION = 0
) (
    input  logic        clk,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic [2:0]  slot,

    // Partition outputs
    input  logic        win_rd_valid,
    input  logic [11:0] win_rd_addr,
    input  logic        rep_valid,
    input  logic [63:0] rep_data,
    input  logic        sts_fin_valid,
    input  logic [1:0]  sts_fin_status,
    input  logic [7:0]  sts_fin_index,
    input  logic        sts_cancel_ready,
    input  logic        sts_cancel_done,
    input  logic        sts_cancel_error,
    input  logic [8:0]  sts_ring_wr,

    // Their registered copies
    output logic        win_rd_valid_q,
    output logic [11:0] win_rd_addr_q,
    output logic        rep_valid_q,
    output logic [63:0] rep_data_q,
    output logic        sts_fin_valid_q,
    output logic [1:0]  sts_fin_status_q,
    output logic [7:0]  sts_fin_index_q,
    output logic        sts_cancel_ready_q,
    output logic        sts_cancel_done_q,
    output logic        sts_cancel_error_q,
    output logic [8:0]  sts_ring_wr_q,

    // Jobs and broadcast state from the top
    input  logic        ctrl_job_valid,
    input  logic [2:0]  ctrl_job_kind,
    input  logic [63:0] ctrl_job_data,
    input  logic        go_valid,
    input  logic [63:0] go_data,
    input  logic [16:0] wr_ptr,
    input  logic [11:0] lag16,
    input  logic [11:0] lag64,
    input  logic [11:0] lag256,

    // Partition inputs
    output logic [2:0]  win_rd_bank,
    output logic        job_valid,
    output logic [2:0]  job_kind,
    output logic [63:0] job_data,
    output logic [16:0] job_wr_ptr,
    output logic [11:0] job_lag16,
    output logic [11:0] job_lag64,
    output logic [11:0] job_lag256
);

    // Register the partition outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_rd_valid_q <= 1'b0;
            win_rd_addr_q <= '0;
            rep_valid_q <= 1'b0;
            rep_data_q <= '0;
            sts_fin_valid_q <= 1'b0;
            sts_fin_status_q <= '0;
            sts_fin_index_q <= '0;
            sts_cancel_ready_q <= 1'b0;
            sts_cancel_done_q <= 1'b0;
            sts_cancel_error_q <= 1'b0;
            sts_ring_wr_q <= '0;
        end else begin
            win_rd_valid_q <= win_rd_valid;
            win_rd_addr_q <= win_rd_addr;
            rep_valid_q <= rep_valid;
            rep_data_q <= rep_data;
            sts_fin_valid_q <= sts_fin_valid;
            sts_fin_status_q <= sts_fin_status;
            sts_fin_index_q <= sts_fin_index;
            sts_cancel_ready_q <= sts_cancel_ready;
            sts_cancel_done_q <= sts_cancel_done;
            sts_cancel_error_q <= sts_cancel_error;
            sts_ring_wr_q <= sts_ring_wr;
        end
    end

    // Name the bank that a request sampled two edges after the partition
    // samples this register will reach. That request is presented to the
    // window four cycles after the cycle that loads the register. The
    // register runs on the ungated clock, so that the partition reads a
    // current bank in the first cycle after its clock is enabled.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_rd_bank <= 3'(PARTITION + 4);
        end else begin
            win_rd_bank <= slot + 3'(PARTITION + 4);
        end
    end

    // Give the canceller GO priority over the scheduler's jobs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
            job_kind <= '0;
            job_data <= '0;
        end else if (go_valid) begin
            job_valid <= 1'b1;
            job_kind <= vsr_pkg::JOB_GO;
            job_data <= go_data;
        end else begin
            job_valid <= ctrl_job_valid;
            job_kind <= ctrl_job_kind;
            job_data <= ctrl_job_data;
        end
    end

    // Register the broadcast state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_wr_ptr <= '0;
            job_lag16 <= '0;
            job_lag64 <= '0;
            job_lag256 <= '0;
        end else begin
            job_wr_ptr <= wr_ptr;
            job_lag16 <= lag16;
            job_lag64 <= lag64;
            job_lag256 <= lag256;
        end
    end

endmodule
