// Sample window and bank crossbar

module vsr_window (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    output logic [2:0]       slot,

    // Partition reads, slots 0 to 3
    input  logic [3:0]       part_rd_valid,
    input  logic [3:0][11:0] part_rd_addr,
    output logic [3:0][63:0] part_rd_data,

    // Canceller read, slot 4, and write-back, slot 7
    input  logic             cancel_rd_valid,
    input  logic [11:0]      cancel_rd_addr,
    output logic [63:0]      cancel_rd_data,
    input  logic             cancel_wr_valid,
    input  logic [11:0]      cancel_wr_addr,
    input  logic [63:0]      cancel_wr_data,

    // Sample writer, slot 5
    input  logic             writer_wr_valid,
    input  logic [11:0]      writer_wr_addr,
    input  logic [63:0]      writer_wr_data
);

    localparam int READERS = 5;

    logic [7:0]             request_valid;
    logic [7:0][11:0]       request_addr;
    logic [7:0][2:0]        request_bank;
    logic [7:0][8:0]        request_row;
    logic [7:0]             bank_enable_next;
    logic [7:0]             bank_write_next;
    logic [7:0]             bank_from_cancel_next;
    logic [7:0][8:0]        bank_row_next;
    logic [7:0]             bank_enable;
    logic [7:0]             bank_write;
    logic [7:0]             bank_from_cancel;
    logic [7:0][8:0]        bank_row;
    logic [7:0][2:0]        bank_requester;
    logic [7:0][63:0]       bank_wdata;
    logic [7:0][63:0]       bank_rdata;
    logic [7:0]             bank_read;
    logic [7:0]             bank_clk;
    logic [7:0][63:0]       bank_data;
    logic [READERS-1:0]     reader_hit;
    logic [READERS-1:0]     reader_hit_1;
    logic [READERS-1:0]     reader_hit_2;
    logic [READERS-1:0]     reader_hit_3;
    logic [READERS-1:0]     reader_clk;
    logic [READERS-1:0][63:0] reader_data;

    // Count slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 3'd0;
        end else begin
            slot <= slot + 3'd1;
        end
    end

    // Order the requests by slot
    assign request_valid = {cancel_wr_valid, 1'b0, writer_wr_valid, cancel_rd_valid, part_rd_valid};
    assign request_addr = {cancel_wr_addr, 12'd0, writer_wr_addr, cancel_rd_addr, part_rd_addr};

    for (genvar requester = 0; requester < 8; requester++) begin : g_request
        assign request_bank[requester] = request_addr[requester][2:0];
        assign request_row[requester] = request_addr[requester][11:3];
    end

    // Keep a copy of (b - slot) for each bank, so that the slot counter
    // does not fan out to every bank mux
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bank = 0; bank < 8; bank++) begin
                bank_requester[bank] <= 3'(bank);
            end
        end else begin
            for (int bank = 0; bank < 8; bank++) begin
                bank_requester[bank] <= bank_requester[bank] - 3'd1;
            end
        end
    end

    // Give bank b to slot (b - slot). A request presented while the counter
    // holds c reaches bank (s + c) mod 8 at the SRAM edge after next, and one
    // whose address lies in another bank reads nothing.
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_select
        logic [2:0] requester;

        assign requester = bank_requester[bank];
        assign bank_enable_next[bank] = request_valid[requester] && request_bank[requester] == 3'(bank);
        assign bank_write_next[bank] = bank_enable_next[bank] && (requester == 3'd5 || requester == 3'd7);
        assign bank_from_cancel_next[bank] = bank_enable_next[bank] && requester == 3'd7;
        assign bank_row_next[bank] = request_row[requester];
    end

    // Register the bank controls one edge before the SRAM edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write <= '0;
            bank_from_cancel <= '0;
        end else begin
            bank_enable <= bank_enable_next;
            bank_write <= bank_write_next;
            bank_from_cancel <= bank_from_cancel_next;
        end
    end

    // Load each bank's row only with a request
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_row
        logic row_clk;

        vsr_clock_gate u_row_gate (
            .clk(clk),
            .enable(bank_enable_next[bank]),
            .test_enable(test_mode),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_row[bank] <= 9'd0;
            end else begin
                bank_row[bank] <= bank_row_next[bank];
            end
        end
    end

    // Take write data from the writer or the canceller write register
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_wdata
        assign bank_wdata[bank] = bank_from_cancel[bank] ? cancel_wr_data : writer_wr_data;
    end

    // Banks
    vsr_sram_bank u_bank0 (
        .clk(clk),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .addr(bank_row[0]),
        .wdata(bank_wdata[0]),
        .rdata(bank_rdata[0])
    );

    vsr_sram_bank u_bank1 (
        .clk(clk),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .addr(bank_row[1]),
        .wdata(bank_wdata[1]),
        .rdata(bank_rdata[1])
    );

    vsr_sram_bank u_bank2 (
        .clk(clk),
        .enable(bank_enable[2]),
        .write(bank_write[2]),
        .addr(bank_row[2]),
        .wdata(bank_wdata[2]),
        .rdata(bank_rdata[2])
    );

    vsr_sram_bank u_bank3 (
        .clk(clk),
        .enable(bank_enable[3]),
        .write(bank_write[3]),
        .addr(bank_row[3]),
        .wdata(bank_wdata[3]),
        .rdata(bank_rdata[3])
    );

    vsr_sram_bank u_bank4 (
        .clk(clk),
        .enable(bank_enable[4]),
        .write(bank_write[4]),
        .addr(bank_row[4]),
        .wdata(bank_wdata[4]),
        .rdata(bank_rdata[4])
    );

    vsr_sram_bank u_bank5 (
        .clk(clk),
        .enable(bank_enable[5]),
        .write(bank_write[5]),
        .addr(bank_row[5]),
        .wdata(bank_wdata[5]),
        .rdata(bank_rdata[5])
    );

    vsr_sram_bank u_bank6 (
        .clk(clk),
        .enable(bank_enable[6]),
        .write(bank_write[6]),
        .addr(bank_row[6]),
        .wdata(bank_wdata[6]),
        .rdata(bank_rdata[6])
    );

    vsr_sram_bank u_bank7 (
        .clk(clk),
        .enable(bank_enable[7]),
        .write(bank_write[7]),
        .addr(bank_row[7]),
        .wdata(bank_wdata[7]),
        .rdata(bank_rdata[7])
    );

    // Flag the SRAM edges that read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read <= '0;
        end else begin
            bank_read <= bank_enable & ~bank_write;
        end
    end

    // Gate each bank read register by its read
    vsr_clock_gate u_gate_bank0 (.clk(clk), .enable(bank_read[0]), .test_enable(test_mode), .gated_clk(bank_clk[0]));
    vsr_clock_gate u_gate_bank1 (.clk(clk), .enable(bank_read[1]), .test_enable(test_mode), .gated_clk(bank_clk[1]));
    vsr_clock_gate u_gate_bank2 (.clk(clk), .enable(bank_read[2]), .test_enable(test_mode), .gated_clk(bank_clk[2]));
    vsr_clock_gate u_gate_bank3 (.clk(clk), .enable(bank_read[3]), .test_enable(test_mode), .gated_clk(bank_clk[3]));
    vsr_clock_gate u_gate_bank4 (.clk(clk), .enable(bank_read[4]), .test_enable(test_mode), .gated_clk(bank_clk[4]));
    vsr_clock_gate u_gate_bank5 (.clk(clk), .enable(bank_read[5]), .test_enable(test_mode), .gated_clk(bank_clk[5]));
    vsr_clock_gate u_gate_bank6 (.clk(clk), .enable(bank_read[6]), .test_enable(test_mode), .gated_clk(bank_clk[6]));
    vsr_clock_gate u_gate_bank7 (.clk(clk), .enable(bank_read[7]), .test_enable(test_mode), .gated_clk(bank_clk[7]));

    // Register read data straight after each macro
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_data
        logic [63:0] data;

        always_ff @(posedge bank_clk[bank] or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
            end else begin
                data <= bank_rdata[bank];
            end
        end

        assign bank_data[bank] = data;
    end

    // Follow each reader's hits to its crossbar register
    for (genvar reader = 0; reader < READERS; reader++) begin : g_reader_hit
        assign reader_hit[reader] = request_valid[reader] && request_bank[reader] == 3'(reader) + slot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reader_hit_1 <= '0;
            reader_hit_2 <= '0;
            reader_hit_3 <= '0;
        end else begin
            reader_hit_1 <= reader_hit;
            reader_hit_2 <= reader_hit_1;
            reader_hit_3 <= reader_hit_2;
        end
    end

    // Gate each crossbar register by its reader's hit
    vsr_clock_gate u_gate_slot0 (.clk(clk), .enable(reader_hit_3[0]), .test_enable(test_mode), .gated_clk(reader_clk[0]));
    vsr_clock_gate u_gate_slot1 (.clk(clk), .enable(reader_hit_3[1]), .test_enable(test_mode), .gated_clk(reader_clk[1]));
    vsr_clock_gate u_gate_slot2 (.clk(clk), .enable(reader_hit_3[2]), .test_enable(test_mode), .gated_clk(reader_clk[2]));
    vsr_clock_gate u_gate_slot3 (.clk(clk), .enable(reader_hit_3[3]), .test_enable(test_mode), .gated_clk(reader_clk[3]));
    vsr_clock_gate u_gate_slot4 (.clk(clk), .enable(reader_hit_3[4]), .test_enable(test_mode), .gated_clk(reader_clk[4]));

    // Register the word of the bank that each reader hit three cycles ago
    for (genvar reader = 0; reader < READERS; reader++) begin : g_reader_data
        logic [2:0]  source;
        logic [63:0] data;

        assign source = 3'(reader) + slot - 3'd3;

        always_ff @(posedge reader_clk[reader] or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
            end else begin
                data <= bank_data[source];
            end
        end

        assign reader_data[reader] = data;
    end

    assign part_rd_data = reader_data[3:0];
    assign cancel_rd_data = reader_data[4];

endmodule
