// Re-encoded entry written check

module vsr_replica_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        abandon,
    input  logic [7:0]  entry,
    input  logic [5:0]  entries,
    output logic        pass,
    output logic        fail,
    input  logic        clk_dec,
    input  logic        rst_dec_n,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [15:0] wr_data,
    output logic        mem_wr_en,
    output logic [7:0]  mem_wr_addr,
    output logic [15:0] mem_wr_data
);

    // clk_core side

    typedef enum logic [1:0] {
        LINK_IDLE,
        LINK_REQUEST,
        LINK_RELEASE
    } link_state_t;

    link_state_t link_state;
    logic        pending;
    logic        owned;
    logic        request;
    logic [7:0]  request_entry;
    logic [5:0]  request_entries;
    logic        dec_running;
    logic [1:0]  answer;
    logic [1:0]  answer_sync;
    logic        answer_ok;
    logic        answer_bad;
    logic        answered;

    vsr_sync u_dec_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .async_in(rst_dec_n),
        .sync_out(dec_running)
    );

    vsr_sync #(
        .WIDTH(2)
    ) u_answer_sync (
        .clk(clk),
        .rst_n(rst_n),
        .async_in(answer),
        .sync_out(answer_sync)
    );

    // Ignore answers while the clk_dec side is in reset
    assign answer_ok = answer_sync[0] && dec_running;
    assign answer_bad = answer_sync[1] && dec_running;
    assign answered = answer_ok || answer_bad;

    logic        take_request;
    logic        pending_fail;
    logic        owned_pass;
    logic        owned_fail;

    // A check stays pending while an abandoned request drains, so that the
    // entry fields never change under a request that clk_dec may still sample.
    assign take_request = link_state == LINK_IDLE && pending && dec_running && !answered && !start && !abandon;
    assign pending_fail = pending && !dec_running && !start && !abandon;
    assign owned_pass = link_state == LINK_REQUEST && owned && !abandon && dec_running && answer_ok;
    assign owned_fail = link_state == LINK_REQUEST && owned && !abandon && (!dec_running || answer_bad);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_state <= LINK_IDLE;
            pending <= 1'b0;
            owned <= 1'b0;
            request <= 1'b0;
            request_entry <= '0;
            request_entries <= '0;
            pass <= 1'b0;
            fail <= 1'b0;
        end else begin
            pass <= owned_pass;
            fail <= owned_fail || pending_fail;

            if (start) begin
                pending <= 1'b1;
            end else if (abandon || pending_fail || take_request) begin
                pending <= 1'b0;
            end

            if (take_request) begin
                owned <= 1'b1;
            end else if (abandon || !dec_running || answered) begin
                owned <= 1'b0;
            end

            case (link_state)
                LINK_IDLE: begin
                    if (take_request) begin
                        link_state <= LINK_REQUEST;
                        request <= 1'b1;
                        request_entry <= entry;
                        request_entries <= entries;
                    end
                end
                LINK_REQUEST: begin
                    if (!dec_running) begin
                        link_state <= LINK_IDLE;
                        request <= 1'b0;
                    end else if (answered) begin
                        link_state <= LINK_RELEASE;
                        request <= 1'b0;
                    end
                end
                default: begin
                    if (!answered) begin
                        link_state <= LINK_IDLE;
                    end
                end
            endcase
        end
    end

    // clk_dec side

    typedef enum logic [1:0] {
        SCAN_IDLE,
        SCAN_RUN,
        SCAN_ANSWER
    } scan_state_t;

    scan_state_t scan_state;
    logic        request_sync;
    logic        core_running;
    logic [7:0]  scan_entry;
    logic [5:0]  scan_left;
    logic        scan_ok;
    logic        entry_written;
    logic [255:0] written;

    vsr_sync u_request_sync (
        .clk(clk_dec),
        .rst_n(rst_dec_n),
        .async_in(request),
        .sync_out(request_sync)
    );

    vsr_sync u_core_reset_sync (
        .clk(clk_dec),
        .rst_n(rst_dec_n),
        .async_in(rst_n),
        .sync_out(core_running)
    );

    // Register decoder writes
    always_ff @(posedge clk_dec or negedge rst_dec_n) begin
        if (!rst_dec_n) begin
            mem_wr_en <= 1'b0;
            mem_wr_addr <= '0;
            mem_wr_data <= '0;
        end else begin
            mem_wr_en <= wr_en;
            mem_wr_addr <= wr_addr;
            mem_wr_data <= wr_data;
        end
    end

    // Mark entries written
    always_ff @(posedge clk_dec or negedge rst_dec_n) begin
        if (!rst_dec_n) begin
            written <= '0;
        end else if (mem_wr_en) begin
            written[mem_wr_addr] <= 1'b1;
        end
    end

    assign entry_written = written[scan_entry];

    // Scan one entry per cycle. The request fields hold still while the
    // request is high, so they cross without a synchronizer.
    always_ff @(posedge clk_dec or negedge rst_dec_n) begin
        if (!rst_dec_n) begin
            scan_state <= SCAN_IDLE;
            scan_entry <= '0;
            scan_left <= '0;
            scan_ok <= 1'b0;
            answer <= '0;
        end else if (!core_running) begin
            scan_state <= SCAN_IDLE;
            scan_ok <= 1'b0;
            answer <= '0;
        end else begin
            case (scan_state)
                SCAN_IDLE: begin
                    if (request_sync) begin
                        scan_state <= SCAN_RUN;
                        scan_entry <= request_entry;
                        scan_left <= request_entries;
                        scan_ok <= 1'b1;
                    end
                end
                SCAN_RUN: begin
                    if (!request_sync) begin
                        scan_state <= SCAN_IDLE;
                    end else begin
                        scan_entry <= scan_entry + 8'd1;
                        scan_left <= scan_left - 6'd1;
                        scan_ok <= scan_ok && entry_written;
                        if (scan_left == 6'd1) begin
                            scan_state <= SCAN_ANSWER;
                            answer <= {!(scan_ok && entry_written), scan_ok && entry_written};
                        end
                    end
                end
                default: begin
                    if (!request_sync) begin
                        scan_state <= SCAN_IDLE;
                        answer <= '0;
                    end
                end
            endcase
        end
    end

endmodule
