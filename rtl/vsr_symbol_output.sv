// Soft-symbol collector and ring

module vsr_symbol_output #(
    parameter int NUM_CORR = vsr_pkg::NUM_CORR
) (
    input  logic                       clk_core,
    input  logic                       rst_core_n,
    input  logic                       flush,

    // Correlator output registers
    input  logic [NUM_CORR-1:0]        entry_valid,
    input  logic [NUM_CORR-1:0]        entry_last,
    input  logic [NUM_CORR-1:0]        entry_abort,
    input  logic [NUM_CORR-1:0]        entry_dropped,
    input  logic [NUM_CORR-1:0][17:0]  entry_sum_i,
    input  logic [NUM_CORR-1:0][17:0]  entry_sum_q,
    input  logic [NUM_CORR-1:0][7:0]   entry_index,
    input  logic [NUM_CORR-1:0][3:0]   entry_shift,
    output logic [NUM_CORR-1:0]        entry_taken,

    // Ring pointers
    input  logic                       release_valid,
    input  logic [8:0]                 release_pointer,
    output logic                       ring_full,
    output logic [8:0]                 ring_write_pointer,

    // Finished bursts
    output logic                       finish_valid,
    output logic [1:0]                 finish_status,
    output logic [7:0]                 finish_index,

    // Decoder read port
    input  logic                       clk_dec,
    input  logic                       rst_dec_n,
    input  logic                       dec_sym_rd_en,
    input  logic [7:0]                 dec_sym_rd_addr,
    output logic [31:0]                dec_sym_rd_data
);

    import vsr_pkg::*;

    // Ring pointers
    logic        room;
    logic [8:0]  grant_pointer;
    logic [8:0]  read_pointer;
    logic [8:0]  read_pointer_next;
    logic [8:0]  commit_pointer_next;
    logic        room_now;
    logic        room_after_grant;
    logic        room_after_flush;
    logic        any_entry;
    logic        granting;

    // Collected entry
    logic        collect_valid;
    logic        collect_last;
    logic        collect_abort;
    logic        collect_dropped;
    logic [7:0]  collect_index;
    logic [3:0]  collect_shift;
    logic [17:0] collect_sum_i;
    logic [17:0] collect_sum_q;
    logic [7:0]  collect_address;

    // Rounding
    logic signed [18:0] round_bias;
    logic signed [18:0] rounded_i;
    logic signed [18:0] rounded_q;

    // Ring write
    logic        write_valid;
    logic [7:0]  write_address;
    logic [31:0] write_entry;

    // Decoder side
    logic        read_enable;
    logic [7:0]  read_address;
    logic        read_done;
    logic [31:0] ring_read_data;
    logic [31:0] unused_core_data;

    logic [NUM_CORR-1:0] selected;
    logic        muxed_last;
    logic        muxed_abort;
    logic        muxed_dropped;
    logic [7:0]  muxed_index;
    logic [3:0]  muxed_shift;
    logic [17:0] muxed_sum_i;
    logic [17:0] muxed_sum_q;

    // Shift right with rounding already added, then saturate to 11 bits
    function automatic logic [10:0] saturate_shift(input logic signed [18:0] value, input logic [3:0] amount);
        logic signed [18:0] shifted;
        shifted = value >>> amount;
        if (shifted > 19'sd1023) begin
            return 11'h3ff;
        end else if (shifted < -19'sd1024) begin
            return 11'h400;
        end
        return shifted[10:0];
    endfunction

    // Grant the lowest full output register while the ring has room
    assign any_entry = |entry_valid;
    assign granting = room && any_entry && !flush;
    assign selected = entry_valid & (~entry_valid + 1'b1);
    assign entry_taken = granting ? selected : '0;

    always_comb begin
        muxed_last = 1'b0;
        muxed_abort = 1'b0;
        muxed_dropped = 1'b0;
        muxed_index = '0;
        muxed_shift = '0;
        muxed_sum_i = '0;
        muxed_sum_q = '0;
        for (int c = 0; c < NUM_CORR; c++) begin
            muxed_last = muxed_last | (selected[c] & entry_last[c]);
            muxed_abort = muxed_abort | (selected[c] & entry_abort[c]);
            muxed_dropped = muxed_dropped | (selected[c] & entry_dropped[c]);
            muxed_index = muxed_index | ({8{selected[c]}} & entry_index[c]);
            muxed_shift = muxed_shift | ({4{selected[c]}} & entry_shift[c]);
            muxed_sum_i = muxed_sum_i | ({18{selected[c]}} & entry_sum_i[c]);
            muxed_sum_q = muxed_sum_q | ({18{selected[c]}} & entry_sum_q[c]);
        end
    end

    // Track ring occupancy from granted entries
    // Compute the room flag for both outcomes of this cycle's grant, to keep
    // the grant itself off the pointer arithmetic.
    assign read_pointer_next = release_valid ? release_pointer : read_pointer;
    assign commit_pointer_next = ring_write_pointer + {8'd0, write_valid};
    assign room_now = 9'(grant_pointer - read_pointer_next) < 9'd256;
    assign room_after_grant = 9'(grant_pointer + 9'd1 - read_pointer_next) < 9'd256;
    assign room_after_flush = 9'(commit_pointer_next - read_pointer_next) < 9'd256;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            room <= 1'b1;
            grant_pointer <= '0;
            read_pointer <= '0;
            ring_write_pointer <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            ring_write_pointer <= commit_pointer_next;
            if (flush) begin
                grant_pointer <= commit_pointer_next;
                room <= room_after_flush;
            end else if (granting) begin
                grant_pointer <= grant_pointer + 9'd1;
                room <= room_after_grant;
            end else begin
                room <= room_now;
            end
        end
    end

    assign ring_full = !room;

    // Register the granted entry
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            collect_valid <= 1'b0;
            collect_last <= 1'b0;
            collect_abort <= 1'b0;
            collect_dropped <= 1'b0;
            collect_index <= '0;
            collect_shift <= '0;
            collect_sum_i <= '0;
            collect_sum_q <= '0;
            collect_address <= '0;
        end else begin
            collect_valid <= granting;
            collect_last <= muxed_last;
            collect_abort <= muxed_abort;
            collect_dropped <= muxed_dropped;
            collect_index <= muxed_index;
            collect_shift <= muxed_shift;
            collect_sum_i <= muxed_sum_i;
            collect_sum_q <= muxed_sum_q;
            collect_address <= grant_pointer[7:0];
        end
    end

    // Report a burst when its last entry is collected
    assign finish_valid = collect_valid && collect_last;
    assign finish_status = !collect_abort ? FIN_COMPLETE : collect_dropped ? FIN_DROPPED : FIN_OVERWRITTEN;
    assign finish_index = collect_index;

    // Round, shift, saturate and pack the ring entry
    assign round_bias = (collect_shift == 4'd0) ? 19'sd0 : (19'sd1 <<< (collect_shift - 4'd1));
    assign rounded_i = 19'(signed'(collect_sum_i)) + round_bias;
    assign rounded_q = 19'(signed'(collect_sum_q)) + round_bias;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_valid <= 1'b0;
            write_address <= '0;
            write_entry <= '0;
        end else begin
            write_valid <= collect_valid && !flush;
            write_address <= collect_address;
            write_entry <= {collect_index, collect_last, collect_abort, saturate_shift(rounded_i, collect_shift), saturate_shift(rounded_q, collect_shift)};
        end
    end

    vsr_sram_ring u_ring (
        .core_clk(clk_core),
        .core_enable(write_valid),
        .core_write(1'b1),
        .core_addr(write_address),
        .core_wdata(write_entry),
        .core_rdata(unused_core_data),
        .dec_clk(clk_dec),
        .dec_enable(read_enable),
        .dec_write(1'b0),
        .dec_addr(read_address),
        .dec_wdata(32'd0),
        .dec_rdata(ring_read_data)
    );

    // Register the decoder request
    always_ff @(posedge clk_dec or negedge rst_dec_n) begin
        if (!rst_dec_n) begin
            read_enable <= 1'b0;
            read_address <= '0;
            read_done <= 1'b0;
        end else begin
            read_enable <= dec_sym_rd_en;
            read_address <= dec_sym_rd_addr;
            read_done <= read_enable;
        end
    end

    // Register the read data after the macro
    // Load the register only on a completed read, because it must show zero
    // from the decoder reset until the first read.
    always_ff @(posedge clk_dec or negedge rst_dec_n) begin
        if (!rst_dec_n) begin
            dec_sym_rd_data <= '0;
        end else if (read_done) begin
            dec_sym_rd_data <= ring_read_data;
        end
    end

endmodule
