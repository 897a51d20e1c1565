// Window canceller

module vsr_canceller (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [2:0]       slot,

    // Segments and partition status
    input  logic [3:0]       cancel_ready,
    input  logic [3:0]       seg_valid,
    input  logic [3:0][16:0] seg_lo,
    input  logic [3:0][16:0] seg_hi,
    input  logic             lead_valid,
    input  logic [1:0]       lead_partition,

    // Sweep start
    output logic             busy,
    output logic             job_hold,
    output logic [3:0]       go_valid,
    output logic [63:0]      go_data,

    // Replica words from the partition boundary registers
    input  logic [3:0]       rep_valid,
    input  logic [3:0][63:0] rep_data,

    // Window read in slot 4 and write-back in slot 7
    output logic             rd_valid,
    output logic [11:0]      rd_addr,
    input  logic [63:0]      rd_data,
    output logic             wr_valid,
    output logic [11:0]      wr_addr,
    output logic [63:0]      wr_data
);

    typedef enum logic [2:0] {
        IDLE,
        SPAN_JOIN,
        SPAN_PAIRS,
        SPAN_ENDS,
        SPAN_COUNT,
        HOLD,
        SWEEP
    } state_t;

    // Cycles from the GO cycle to the first window read. The partitions
    // sample GO one edge later and their replica of word S + i reaches the
    // replica registers 16 + i edges after that, in the cycle before the
    // read data of word S + i reaches the crossbar register.
    localparam logic [3:0] GO_TO_READ = 4'd15;

    // Slot counter value in the GO cycle relative to S[2:0]. The first read
    // is presented GO_TO_READ cycles later with counter c and reaches bank
    // 4 + c, so c - GO_TO_READ + 4 must equal S modulo 8.
    localparam logic [2:0] GO_SLOT_OFFSET = 3'(4 - 15);

    state_t           state;
    logic [3:0]       members;
    logic [3:0]       served;
    logic [3:0]       candidates;
    logic [1:0]       lead;
    logic [16:0]      join_first;
    logic [16:0]      join_last;
    logic [3:0]       joining;
    logic [1:0]       pair_valid;
    logic [1:0][16:0] pair_lo;
    logic [1:0][16:0] pair_hi;
    logic [16:0]      span_first;
    logic [16:0]      span_last;
    logic [11:0]      span_offset;
    logic [12:0]      span_words;
    logic             hold_done;
    logic [3:0]       lead_count;
    logic             leading;
    logic [12:0]      reads_left;
    logic [3:0]       pipe_valid;
    logic [3:0][63:0] rep_masked;
    logic [7:0][9:0]  replica_sum;
    logic [7:0][10:0] difference;

    // Partitions ready for a sweep, each taken once per segment
    assign candidates = cancel_ready & seg_valid & ~served;

    // Choose the earlier or the later of two words. Every segment lies in
    // one window, so the sign of the 17-bit difference orders them.
    function automatic logic [16:0] earlier(input logic [16:0] a, input logic [16:0] b);
        earlier = (a - b) >= 17'h10000 ? a : b;
    endfunction

    function automatic logic [16:0] later(input logic [16:0] a, input logic [16:0] b);
        later = (a - b) >= 17'h10000 ? b : a;
    endfunction

    assign span_offset = 12'(span_last - span_first);

    // Admit other ready segments that lie within 512 words of the lead's,
    // so a sweep never covers more than the lead segment and 1,024 words
    for (genvar part = 0; part < 4; part++) begin : g_join
        assign joining[part] = candidates[part]
            && (seg_lo[part] - join_first) < 17'h10000
            && (join_last - seg_hi[part]) < 17'h10000;
    end

    // Plan the sweep, led by the partition of the oldest open cancel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            members <= '0;
            lead <= 2'd0;
            join_first <= '0;
            join_last <= '0;
            pair_valid <= '0;
            pair_lo <= '0;
            pair_hi <= '0;
            span_first <= '0;
            span_last <= '0;
            span_words <= '0;
            hold_done <= 1'b0;
            job_hold <= 1'b0;
            go_valid <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (lead_valid && candidates[lead_partition]) begin
                        lead <= lead_partition;
                        join_first <= seg_lo[lead_partition] - 17'd512;
                        join_last <= seg_hi[lead_partition] + 17'd512;
                        state <= SPAN_JOIN;
                    end
                end

                SPAN_JOIN: begin
                    members <= joining | (4'd1 << lead);
                    state <= SPAN_PAIRS;
                end

                SPAN_PAIRS: begin
                    for (int pair = 0; pair < 2; pair++) begin
                        pair_valid[pair] <= members[2*pair +: 2] != 2'd0;
                        case (members[2*pair +: 2])
                            2'b01: begin
                                pair_lo[pair] <= seg_lo[2*pair];
                                pair_hi[pair] <= seg_hi[2*pair];
                            end
                            2'b10: begin
                                pair_lo[pair] <= seg_lo[2*pair+1];
                                pair_hi[pair] <= seg_hi[2*pair+1];
                            end
                            default: begin
                                pair_lo[pair] <= earlier(seg_lo[2*pair], seg_lo[2*pair+1]);
                                pair_hi[pair] <= later(seg_hi[2*pair], seg_hi[2*pair+1]);
                            end
                        endcase
                    end
                    state <= SPAN_ENDS;
                end

                SPAN_ENDS: begin
                    case (pair_valid)
                        2'b01: begin
                            span_first <= pair_lo[0];
                            span_last <= pair_hi[0];
                        end
                        2'b10: begin
                            span_first <= pair_lo[1];
                            span_last <= pair_hi[1];
                        end
                        default: begin
                            span_first <= earlier(pair_lo[0], pair_lo[1]);
                            span_last <= later(pair_hi[0], pair_hi[1]);
                        end
                    endcase
                    state <= SPAN_COUNT;
                end

                SPAN_COUNT: begin
                    span_words <= {1'b0, span_offset} + 13'd1;
                    job_hold <= 1'b1;
                    hold_done <= 1'b0;
                    state <= HOLD;
                end

                // Hold the scheduler for at least two cycles, then send GO
                // in the cycle whose slot count lines up with S
                HOLD: begin
                    hold_done <= 1'b1;
                    if (hold_done && slot + 3'd1 == span_first[2:0] + GO_SLOT_OFFSET) begin
                        go_valid <= members;
                        state <= SWEEP;
                    end
                end

                SWEEP: begin
                    go_valid <= '0;
                    job_hold <= 1'b0;
                    if (!leading && reads_left == 13'd0 && pipe_valid == 4'd0 && !wr_valid && go_valid == 4'd0) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign go_data = {35'd0, span_first, span_words[11:0]};

    // Keep the canceller clock running from planning to the last write-back.
    // A stopped clock would leave a write request standing at the window.
    assign busy = state != IDLE;

    // Keep a partition out of later sweeps until it drops ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            served <= '0;
        end else begin
            served <= (served | go_valid) & cancel_ready;
        end
    end

    // Wait from GO to the first read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leading <= 1'b0;
            lead_count <= '0;
        end else if (go_valid != 4'd0) begin
            leading <= 1'b1;
            lead_count <= GO_TO_READ - 4'd1;
        end else if (leading) begin
            lead_count <= lead_count - 4'd1;
            if (lead_count == 4'd1) begin
                leading <= 1'b0;
            end
        end
    end

    // Read one word per cycle from S
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_addr <= '0;
            reads_left <= '0;
        end else if (leading && lead_count == 4'd1) begin
            rd_valid <= 1'b1;
            rd_addr <= span_first[11:0];
            reads_left <= span_words;
        end else if (rd_valid) begin
            rd_valid <= reads_left != 13'd1;
            rd_addr <= rd_addr + 12'd1;
            reads_left <= reads_left - 13'd1;
        end
    end

    // Follow each read to its write-back five cycles later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
            wr_valid <= 1'b0;
        end else begin
            pipe_valid <= {pipe_valid[2:0], rd_valid};
            wr_valid <= pipe_valid[3];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_addr <= '0;
        end else if (go_valid != 4'd0) begin
            wr_addr <= span_first[11:0];
        end else if (wr_valid) begin
            wr_addr <= wr_addr + 12'd1;
        end
    end

    // Sum the replicas of the sweep's partitions
    for (genvar part = 0; part < 4; part++) begin : g_rep_masked
        assign rep_masked[part] = (rep_valid[part] && members[part]) ? rep_data[part] : 64'd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_sum <= '0;
        end else if (pipe_valid[2]) begin
            for (int lane = 0; lane < 8; lane++) begin
                replica_sum[lane] <= 10'($signed(rep_masked[0][8*lane +: 8]))
                                   + 10'($signed(rep_masked[1][8*lane +: 8]))
                                   + 10'($signed(rep_masked[2][8*lane +: 8]))
                                   + 10'($signed(rep_masked[3][8*lane +: 8]));
            end
        end
    end

    // Subtract from the window word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= '0;
        end else if (pipe_valid[3]) begin
            for (int lane = 0; lane < 8; lane++) begin
                difference[lane] <= 11'($signed(rd_data[8*lane +: 8])) - 11'($signed(replica_sum[lane]));
            end
        end
    end

    // Saturate into the write register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_data <= '0;
        end else if (wr_valid) begin
            for (int lane = 0; lane < 8; lane++) begin
                if ($signed(difference[lane]) > 11'sd127) begin
                    wr_data[8*lane +: 8] <= 8'h7f;
                end else if ($signed(difference[lane]) < -11'sd128) begin
                    wr_data[8*lane +: 8] <= 8'h80;
                end else begin
                    wr_data[8*lane +: 8] <= 8'(difference[lane]);
                end
            end
        end
    end

endmodule
