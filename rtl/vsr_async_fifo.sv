// Gray-pointer asynchronous FIFO

module vsr_async_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH_LOG2 = 2
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_clear,
    input  logic             wr_push,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_clear,
    input  logic             rd_pop,
    output logic             rd_empty,
    output logic [WIDTH-1:0] rd_data
);

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int POINTER_BITS = DEPTH_LOG2 + 1;

    logic [WIDTH-1:0]        memory [DEPTH];
    logic [POINTER_BITS-1:0] wr_binary;
    logic [POINTER_BITS-1:0] wr_gray;
    logic [POINTER_BITS-1:0] rd_binary;
    logic [POINTER_BITS-1:0] rd_gray;
    logic [POINTER_BITS-1:0] wr_gray_synced;
    logic [POINTER_BITS-1:0] wr_gray_seen;
    logic [POINTER_BITS-1:0] rd_gray_synced;
    logic [POINTER_BITS-1:0] rd_gray_seen;
    logic [POINTER_BITS-1:0] wr_binary_next;
    logic [POINTER_BITS-1:0] rd_binary_next;
    logic                    wr_accept;
    logic                    rd_accept;

    // Write side
    assign wr_full = wr_gray == {~rd_gray_seen[POINTER_BITS-1:POINTER_BITS-2],
                                 rd_gray_seen[POINTER_BITS-3:0]};
    assign wr_accept = wr_push && !wr_full && !wr_clear;
    assign wr_binary_next = wr_binary + POINTER_BITS'(1);

    // Clear the pointer while the read side is in reset
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray <= '0;
        end else if (wr_clear) begin
            wr_binary <= '0;
            wr_gray <= '0;
        end else if (wr_accept) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // Store the word
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                memory[entry] <= '0;
            end
        end else if (wr_accept) begin
            memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
        end
    end

    // Synchronize the read pointer
    vsr_sync #(
        .WIDTH(POINTER_BITS)
    ) u_rd_gray_sync (
        .clk(wr_clk),
        .rst_n(wr_rst_n),
        .async_in(rd_gray),
        .sync_out(rd_gray_synced)
    );

    // Delay the pointer one more cycle than the reset flag of the other side
    // so that a pointer torn by that side's reset is never used.
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_gray_seen <= '0;
        end else if (wr_clear) begin
            rd_gray_seen <= '0;
        end else begin
            rd_gray_seen <= rd_gray_synced;
        end
    end

    // Read side
    assign rd_empty = rd_clear || rd_gray == wr_gray_seen;
    assign rd_accept = rd_pop && !rd_empty;
    assign rd_binary_next = rd_binary + POINTER_BITS'(1);
    assign rd_data = memory[rd_binary[DEPTH_LOG2-1:0]];

    // Clear the pointer while the write side is in reset
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray <= '0;
        end else if (rd_clear) begin
            rd_binary <= '0;
            rd_gray <= '0;
        end else if (rd_accept) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // Synchronize the write pointer
    vsr_sync #(
        .WIDTH(POINTER_BITS)
    ) u_wr_gray_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .async_in(wr_gray),
        .sync_out(wr_gray_synced)
    );

    // Delay it likewise
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_seen <= '0;
        end else if (rd_clear) begin
            wr_gray_seen <= '0;
        end else begin
            wr_gray_seen <= wr_gray_synced;
        end
    end

endmodule
