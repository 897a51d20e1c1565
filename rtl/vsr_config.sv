// Configuration registers

module vsr_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Register access
    input  logic        write,
    input  logic [7:0]  address,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] write_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0] read_data,

    // Status for read-only registers
    input  logic [16:0] wr_ptr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [16:0] oldest_word,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        window_started,
    input  logic [8:0]  used_count,

    // Settings
    output logic [11:0] lag16,
    output logic [11:0] lag64,
    output logic [11:0] lag256,
    output logic        dispatch_enable
);

    import vsr_pkg::*;

    // Write settings. The gate opens in reset, so that the reset values are
    // loaded in simulation too.
    logic write_clk;

    vsr_clock_gate u_write_gate (
        .clk(clk),
        .enable(write || !rst_n),
        .test_enable(test_mode),
        .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            lag16 <= 12'd0;
            lag64 <= 12'd512;
            lag256 <= 12'd2048;
            dispatch_enable <= 1'b1;
        end else begin
            case (address)
                REG_LAG16: lag16 <= write_data[11:0];
                REG_LAG64: lag64 <= write_data[11:0];
                REG_LAG256: lag256 <= write_data[11:0];
                REG_CONTROL: dispatch_enable <= write_data[0];
                default: ;
            endcase
        end
    end

    // Select read data
    // verilator lint_off UNUSEDSIGNAL
    logic [16:0] newest_word;
    // verilator lint_on UNUSEDSIGNAL
    logic [15:0] newest_chip;
    logic [15:0] oldest_chip;

    assign newest_word = wr_ptr - 17'd1;
    assign newest_chip = window_started ? {newest_word[14:0], 1'b0} : 16'd0;
    assign oldest_chip = window_started ? {oldest_word[14:0], 1'b0} : 16'd0;

    always_comb begin
        case (address)
            REG_ID: read_data = ID_VALUE;
            REG_LAG16: read_data = {20'd0, lag16};
            REG_LAG64: read_data = {20'd0, lag64};
            REG_LAG256: read_data = {20'd0, lag256};
            REG_CHIP_TIME: read_data = {oldest_chip, newest_chip};
            REG_TABLE_USED: read_data = {23'd0, used_count};
            REG_CONTROL: read_data = {31'd0, dispatch_enable};
            default: read_data = 32'd0;
        endcase
    end

endmodule
