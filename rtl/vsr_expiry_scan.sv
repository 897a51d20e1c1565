// Background scan for overwritten bursts

module vsr_expiry_scan (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        flush,
    input  logic        active,
    input  logic        time_moved,
    input  logic [16:0] wr_ptr,

    // Entry checks
    output logic [7:0]  scan_index,
    output logic        scan_read,
    input  logic        scan_read_grant,
    input  logic        scan_candidate,
    input  logic        cancel_hit,
    input  logic        hold_valid,
    input  logic [7:0]  hold_index,

    // Table SRAM port
    output logic        sram_request,
    input  logic        sram_grant,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0] sram_read_data,
    // verilator lint_on UNUSEDSIGNAL

    // Pending EXPIRED report
    output logic        expire_valid,
    output logic [7:0]  expire_index,
    output logic [3:0]  expire_generation,
    input  logic        expire_taken
);

    import vsr_control_pkg::*;

    typedef enum logic [3:0] {
        E_IDLE,
        E_LOOK,
        E_CHECK,
        E_READ,
        E_WAIT,
        E_DATA,
        E_ASK,
        E_RELOOK,
        E_DECIDE
    } scan_state_t;

    scan_state_t scan_state;
    logic [7:0]  pointer;

    // Bound for the last word: overwritten when start + length * SF + 3
    // is at most twice the newest written word less 8,191
    logic [17:0] overwrite_bound;

    logic time_clk;

    vsr_clock_gate u_time_gate (
        .clk(clk),
        .enable(time_moved || !rst_n),
        .test_enable(test_mode),
        .gated_clk(time_clk)
    );

    always_ff @(posedge time_clk or negedge rst_n) begin
        if (!rst_n) begin
            overwrite_bound <= '0;
        end else begin
            overwrite_bound <= {wr_ptr, 1'b0} - 18'd8196;
        end
    end

    // Step through the check
    logic        eligible;
    logic [17:0] margin_base;
    logic [17:0] shifted_length;
    logic [1:0]  factor;
    logic [7:0]  length;
    logic [3:0]  generation;
    // verilator lint_off UNUSEDSIGNAL
    logic [17:0] margin;
    // verilator lint_on UNUSEDSIGNAL

    assign eligible = scan_candidate && !cancel_hit && !(hold_valid && hold_index == pointer);

    always_comb begin
        case (factor)
            2'd0: shifted_length = {6'd0, length, 4'd0};
            2'd1: shifted_length = {4'd0, length, 6'd0};
            default: shifted_length = {2'd0, length, 8'd0};
        endcase
    end

    assign margin = margin_base - shifted_length;

    // Keep the entry's fields from its table word
    logic word_clk;

    vsr_clock_gate u_word_gate (
        .clk(clk),
        .enable(scan_state == E_DATA),
        .test_enable(test_mode),
        .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            margin_base <= '0;
            factor <= 2'd0;
            length <= 8'd0;
            generation <= 4'd0;
        end else begin
            margin_base <= overwrite_bound - sram_read_data[WORD_START +: 18];
            factor <= sram_read_data[WORD_FACTOR +: 2];
            length <= sram_read_data[WORD_LENGTH +: 8];
            generation <= sram_read_data[WORD_GENERATION +: 4];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_state <= E_IDLE;
            pointer <= 8'd0;
            expire_valid <= 1'b0;
            expire_index <= 8'd0;
            expire_generation <= 4'd0;
        end else if (flush) begin
            scan_state <= E_IDLE;
            expire_valid <= 1'b0;
        end else begin
            if (expire_taken) begin
                expire_valid <= 1'b0;
            end
            case (scan_state)
                // Check the entry's state two cycles after its read is granted
                E_IDLE: begin
                    if (scan_read_grant) begin
                        scan_state <= E_LOOK;
                    end
                end
                E_LOOK: scan_state <= E_CHECK;
                E_CHECK: begin
                    if (eligible) begin
                        scan_state <= E_READ;
                    end else begin
                        pointer <= pointer + 8'd1;
                        scan_state <= E_IDLE;
                    end
                end
                E_READ: begin
                    if (sram_grant) begin
                        scan_state <= E_WAIT;
                    end
                end
                E_WAIT: scan_state <= E_DATA;
                E_DATA: scan_state <= E_ASK;

                // Read the state again and decide
                E_ASK: begin
                    if (scan_read_grant) begin
                        scan_state <= E_RELOOK;
                    end
                end
                E_RELOOK: scan_state <= E_DECIDE;
                E_DECIDE: begin
                    if (!margin[17] && eligible) begin
                        expire_valid <= 1'b1;
                        expire_index <= pointer;
                        expire_generation <= generation;
                    end
                    pointer <= pointer + 8'd1;
                    scan_state <= E_IDLE;
                end
                default: scan_state <= E_IDLE;
            endcase
        end
    end

    assign scan_index = pointer;
    assign scan_read = (scan_state == E_IDLE && !expire_valid && active) || scan_state == E_ASK;
    assign sram_request = scan_state == E_READ;

endmodule
