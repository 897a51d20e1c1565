// Lowest set bit search

module vsr_find_first (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         refresh,
    input  logic [255:0] request,
    output logic         found,
    output logic [7:0]   index
);

    logic [15:0]      group_any;
    logic [15:0][3:0] group_low;
    logic [3:0]       group_pick;

    function automatic logic [3:0] lowest16(input logic [15:0] bits);
        logic [3:0] position;
        position = 4'd0;
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            if (bits[bit_index]) begin
                position = 4'(bit_index);
            end
        end
        return position;
    endfunction

    // Search only in the two cycles after the requests change, and once
    // after reset
    logic loaded;
    logic search;
    logic pick;
    logic search_clk;
    logic pick_clk;

    assign search = refresh || !loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 1'b0;
            pick <= 1'b0;
        end else begin
            loaded <= 1'b1;
            pick <= search;
        end
    end

    vsr_clock_gate u_search_gate (
        .clk(clk),
        .enable(search),
        .test_enable(test_mode),
        .gated_clk(search_clk)
    );

    // Open the pick gate in reset too, so that no stale result survives it
    vsr_clock_gate u_pick_gate (
        .clk(clk),
        .enable(pick || !rst_n),
        .test_enable(test_mode),
        .gated_clk(pick_clk)
    );

    // Search each group of sixteen
    always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_any <= '0;
            group_low <= '0;
        end else begin
            for (int group = 0; group < 16; group++) begin
                group_any[group] <= |request[group*16 +: 16];
                group_low[group] <= lowest16(request[group*16 +: 16]);
            end
        end
    end

    // Pick the lowest group
    assign group_pick = lowest16(group_any);

    always_ff @(posedge pick_clk or negedge rst_n) begin
        if (!rst_n) begin
            found <= 1'b0;
            index <= 8'd0;
        end else begin
            found <= |group_any;
            index <= {group_pick, group_low[group_pick]};
        end
    end

endmodule
