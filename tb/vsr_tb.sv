// Receiver top-level testbench

module vsr_tb;

    import vsr_pkg::*;

    localparam int VECTOR_WORDS = 32768;
    localparam int MAX_BURSTS = 2048;
    localparam int MAX_CANCELS = 512;
    localparam int RING_ENTRIES = 256;

    // Cycles from the release of a held link to a report that waited behind two packets
    localparam int EXPIRY_LATENCY = 16;

    // Error count fields of the ERROR packet
    localparam int ERR_BAD = 0;
    localparam int ERR_FULL = 1;
    localparam int ERR_LATE = 2;
    localparam int ERR_STALE = 3;
    localparam int ERR_CANCEL = 4;
    localparam int ERR_RELEASE = 5;
    localparam int ERR_READ = 6;

    // Burst states
    localparam int B_SENT = 1;
    localparam int B_ACCEPTED = 2;
    localparam int B_REJECTED = 3;

    // Burst record fields
    localparam int F_SEED = 0;
    localparam int F_FACTOR = 1;
    localparam int F_START = 2;
    localparam int F_PHASE = 3;
    localparam int F_AMPLITUDE = 4;
    localparam int F_LENGTH = 5;
    localparam int F_SOFT = 6;
    localparam int F_SOFT_COUNT = 7;
    localparam int F_TAG = 8;
    localparam int F_LAST_WORD = 9;
    localparam int F_ANNOUNCE = 10;
    localparam int F_VARIANT = 11;

    // Cancel record fields
    localparam int C_BURST = 0;
    localparam int C_FIRST = 1;
    localparam int C_COUNT = 2;
    localparam int C_ENTRY = 3;
    localparam int C_GAIN_I = 4;
    localparam int C_GAIN_Q = 5;
    localparam int C_LAST = 6;
    localparam int C_ENCODED = 7;
    localparam int C_ENCODED_COUNT = 8;
    localparam int C_WORD_LOW = 9;
    localparam int C_WORD_HIGH = 10;

    localparam realtime SMP_PERIOD = 32.552;
    localparam realtime SMP_FAST_PERIOD = 5.0;
    localparam realtime DEC_PERIOD = 10.0;
    localparam realtime RESET_MIN = 200.0;

    // Clocks and resets
    logic clk_core = 1'b0;
    logic clk_smp = 1'b0;
    logic clk_dec = 1'b0;
    logic clk_scan = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_smp_n = 1'b0;
    logic rst_dec_n = 1'b0;

    realtime core_half = 8.333 / 2.0;
    realtime smp_half = SMP_PERIOD / 2.0;
    realtime dec_half = DEC_PERIOD / 2.0;

    always #(core_half) clk_core = ~clk_core;
    always #(smp_half) clk_smp = ~clk_smp;
    always #(dec_half) clk_dec = ~clk_dec;

    longint core_cycle = 0;
    always @(posedge clk_core) core_cycle <= core_cycle + 1;

    // Ports
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'd0;
    logic [7:0] scan_out;
    logic smp_valid = 1'b0;
    logic [7:0] smp_i = 8'd0;
    logic [7:0] smp_q = 8'd0;
    logic desc_in_valid = 1'b0;
    logic desc_in_ready;
    logic [63:0] desc_in_data = 64'd0;
    logic desc_out_valid;
    logic desc_out_ready = 1'b0;
    logic [63:0] desc_out_data;
    logic dec_rd_en [4];
    logic [7:0] dec_rd_addr [4];
    logic [31:0] dec_rd_data [4];
    logic dec_wr_en [4];
    logic [7:0] dec_wr_addr [4];
    logic [15:0] dec_wr_data [4];

    vsr_top dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_smp(clk_smp),
        .rst_smp_n(rst_smp_n),
        .clk_dec(clk_dec),
        .rst_dec_n(rst_dec_n),
        .clk_scan(clk_scan),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .smp_valid(smp_valid),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .desc_in_valid(desc_in_valid),
        .desc_in_ready(desc_in_ready),
        .desc_in_data(desc_in_data),
        .desc_out_valid(desc_out_valid),
        .desc_out_ready(desc_out_ready),
        .desc_out_data(desc_out_data),
        .dec0_sym_rd_en(dec_rd_en[0]),
        .dec0_sym_rd_addr(dec_rd_addr[0]),
        .dec0_sym_rd_data(dec_rd_data[0]),
        .dec0_enc_wr_en(dec_wr_en[0]),
        .dec0_enc_wr_addr(dec_wr_addr[0]),
        .dec0_enc_wr_data(dec_wr_data[0]),
        .dec1_sym_rd_en(dec_rd_en[1]),
        .dec1_sym_rd_addr(dec_rd_addr[1]),
        .dec1_sym_rd_data(dec_rd_data[1]),
        .dec1_enc_wr_en(dec_wr_en[1]),
        .dec1_enc_wr_addr(dec_wr_addr[1]),
        .dec1_enc_wr_data(dec_wr_data[1]),
        .dec2_sym_rd_en(dec_rd_en[2]),
        .dec2_sym_rd_addr(dec_rd_addr[2]),
        .dec2_sym_rd_data(dec_rd_data[2]),
        .dec2_enc_wr_en(dec_wr_en[2]),
        .dec2_enc_wr_addr(dec_wr_addr[2]),
        .dec2_enc_wr_data(dec_wr_data[2]),
        .dec3_sym_rd_en(dec_rd_en[3]),
        .dec3_sym_rd_addr(dec_rd_addr[3]),
        .dec3_sym_rd_data(dec_rd_data[3]),
        .dec3_enc_wr_en(dec_wr_en[3]),
        .dec3_enc_wr_addr(dec_wr_addr[3]),
        .dec3_enc_wr_data(dec_wr_data[3])
    );

    // Failure reporting
    string run_name = "workload";
    string test_name = "workload";
    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 60) begin
            $display("[%0d ns] ERROR %s", longint'($realtime), message);
        end
    endfunction

    // The process runs on to its next wait after $finish, so the count keeps a later verdict failing
    task automatic abort_run(string message);
        error_count++;
        $display("[%0d ns] ERROR %s", longint'($realtime), message);
        $display("BENCH FAIL %s: %0d errors before the run stopped", test_name, error_count);
        $finish;
    endtask

    function automatic void progress(string message);
        $display("[%0d ns] %s: %s", longint'($realtime), test_name, message);
    endfunction

    // Vectors
    logic [31:0] vector [VECTOR_WORDS];
    int sample_total;
    int sample_base;
    int burst_total;
    int burst_base;
    int cancel_total;
    int cancel_base;
    int soft_base;
    int encoded_base;

    function automatic int param_given(int slot);
        return int'(vector[16 + slot][31]);
    endfunction

    function automatic int param_value(int slot);
        return int'(vector[16 + slot][30:0]);
    endfunction

    function automatic logic [15:0] sample_at(int n);
        logic [31:0] pair;
        if (n >= sample_total) begin
            return 16'd0;
        end
        pair = vector[sample_base + n / 2];
        return (n % 2 == 1) ? pair[31:16] : pair[15:0];
    endfunction

    function automatic int burst_field(int definition, int field);
        return int'(vector[burst_base + 16 * definition + field]);
    endfunction

    function automatic int cancel_field(int definition, int field);
        return int'(vector[cancel_base + 16 * definition + field]);
    endfunction

    function automatic int factor_of(int definition);
        int code = burst_field(definition, F_FACTOR);
        return (code == 0) ? 16 : (code == 1) ? 64 : 256;
    endfunction

    // Sample stream
    int smp_count = 0;
    bit smp_enable = 1'b0;
    int smp_wait = 0;
    int smp_dropped = 0;
    realtime smp_release_time = -1.0;
    realtime smp_released_at = 0.0;

    // A sample offered in the half cycle before a planned release of rst_smp_n is taken in after it, as chip 0. No
    // sample is dropped in the four cycles before the release, so that the first one after it keeps its spacing.
    always @(negedge clk_smp) begin
        logic [15:0] value;
        bit releasing;
        bit settling;
        smp_valid = 1'b0;
        if (smp_wait > 0) begin
            smp_wait--;
        end
        releasing = smp_release_time >= $realtime && smp_release_time < $realtime + smp_half;
        settling = smp_release_time >= $realtime && smp_release_time < $realtime + 8.0 * smp_half;
        if ((smp_wait == 0 || releasing) && smp_enable) begin
            if (!rst_smp_n && settling && !releasing) begin
                smp_wait = 0;
            end else if (!rst_smp_n && !releasing) begin
                smp_valid = 1'b1;
                smp_i = 8'($urandom);
                smp_q = 8'($urandom);
                smp_dropped++;
                smp_wait = 4;
            end else if (smp_count < sample_total) begin
                value = sample_at(smp_count);
                smp_valid = 1'b1;
                smp_i = value[15:8];
                smp_q = value[7:0];
                smp_count++;
                smp_wait = 4;
            end
        end
    end

    function automatic int words_sent();
        return smp_count / 4;
    endfunction

    // Samples counted at the edge that takes them in
    int smp_taken = 0;

    always @(posedge clk_smp) begin
        if (smp_valid && rst_smp_n) begin
            smp_taken++;
        end
    end

    task automatic wait_words(int words);
        while (words_sent() < words) begin
            @(negedge clk_smp);
        end
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    task automatic wait_dec(int cycles);
        repeat (cycles) @(negedge clk_dec);
    endtask

    // Inbound link
    logic [63:0] in_queue [$];
    int in_tag [$];
    bit in_ready_seen = 1'b0;
    longint in_offered_cycles = 0;
    longint in_taken = 0;
    int burst_sent_order [$];

    realtime core_reset_time = 0.0;
    bit verbose = 1'b0;

    always @(negedge clk_core) begin
        if (!rst_core_n && desc_in_ready && $realtime > core_reset_time) begin
            fail("desc_in_ready is high during rst_core_n");
        end
        if (!rst_core_n && desc_out_valid && $realtime > core_reset_time) begin
            fail("desc_out_valid is high during rst_core_n");
        end
        desc_in_valid = in_queue.size() > 0;
        desc_in_data = desc_in_valid ? in_queue[0] : 64'd0;
        in_ready_seen = desc_in_ready;
        if (desc_in_valid && rst_core_n) begin
            in_offered_cycles++;
        end
    end

    always @(posedge clk_core) begin
        if (desc_in_valid && in_ready_seen && rst_core_n && in_queue.size() > 0) begin
            if (verbose) begin
                $display("[%0d ns] inbound %h", longint'($realtime), in_queue[0]);
            end
            void'(in_queue.pop_front());
            on_inbound_sent(in_tag.pop_front());
            in_taken++;
            if (taken_record && desc_in_data[63:62] == IN_COMMAND && desc_in_data[61:60] == CMD_DROP) begin
                taken_cycles.push_back(core_cycle);
            end
        end
    end

    // Edges that take DROP packets, while a run records them
    bit taken_record = 1'b0;
    longint taken_cycles [$];

    function automatic void send_packet(logic [63:0] packet, int tag);
        in_queue.push_back(packet);
        in_tag.push_back(tag);
    endfunction

    task automatic wait_inbound_empty();
        while (in_queue.size() > 0) begin
            @(negedge clk_core);
        end
        @(negedge clk_core);
    endtask

    // Outbound link
    int out_ready_mode = 0;
    bit out_ready_now = 1'b0;
    bit out_holding = 1'b0;
    logic [63:0] out_held_data;
    bit out_valid_seen = 1'b0;
    logic [63:0] out_data_seen;
    longint out_packets = 0;
    bit out_record = 1'b0;
    longint out_cycles [$];
    int out_kinds [$];
    longint last_packet_cycle = 0;

    always @(negedge clk_core) begin
        if (!rst_core_n) begin
            out_holding = 1'b0;
        end else if (out_holding) begin
            if (!desc_out_valid) begin
                fail("desc_out_valid fell before the packet was taken");
            end else if (desc_out_data !== out_held_data) begin
                fail($sformatf("desc_out_data changed before it was taken: %h to %h", out_held_data, desc_out_data));
            end
        end
        case (out_ready_mode)
            0: out_ready_now = 1'b1;
            1: out_ready_now = 1'b0;
            default: out_ready_now = ($urandom % 3) != 0;
        endcase
        desc_out_ready = out_ready_now;
        out_valid_seen = desc_out_valid;
        out_data_seen = desc_out_data;
        if (desc_out_valid && !out_ready_now && rst_core_n) begin
            out_holding = 1'b1;
            out_held_data = desc_out_data;
        end else begin
            out_holding = 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (out_valid_seen && out_ready_now && rst_core_n) begin
            if (out_record) begin
                out_cycles.push_back(core_cycle);
                out_kinds.push_back(int'(out_data_seen[63:60]));
            end
            handle_packet(out_data_seen);
            out_packets++;
            last_packet_cycle = core_cycle;
        end
    end

    // Burst instances
    int inst_total = 0;
    int b_def [MAX_BURSTS];
    int b_epoch [MAX_BURSTS];
    int b_state [MAX_BURSTS];
    int b_index [MAX_BURSTS];
    int b_gen [MAX_BURSTS];
    int b_part [MAX_BURSTS];
    int b_next [MAX_BURSTS];
    int b_status [MAX_BURSTS];
    int b_expect_status [MAX_BURSTS];
    int b_cancels [MAX_BURSTS];
    bit b_closed [MAX_BURSTS];
    bit b_aborted [MAX_BURSTS];
    bit b_finished [MAX_BURSTS];
    bit b_abandoned [MAX_BURSTS];
    bit b_in_use [MAX_BURSTS];
    bit b_drop [MAX_BURSTS];
    bit b_last [MAX_BURSTS];
    bit b_expired [MAX_BURSTS];
    bit b_variant [MAX_BURSTS];
    bit b_lenient [MAX_BURSTS];
    bit b_unstarted [MAX_BURSTS];
    realtime b_sent_time [MAX_BURSTS];
    longint b_finish_cycle [MAX_BURSTS];
    int epoch = 0;

    // Table view. A BURST taken whose ACCEPT has not arrived when a reset ends it may have used the generation of
    // a free entry.
    int table_inst [256];
    int table_gen_next [256];
    realtime table_free_time [256];
    bit allocation_unknown = 1'b0;

    // Cancel instances
    int cancel_count = 0;
    int k_inst [MAX_CANCELS];
    int k_first [MAX_CANCELS];
    int k_expect [MAX_CANCELS];
    int k_status [MAX_CANCELS];
    bit k_open [MAX_CANCELS];
    realtime k_done_time [MAX_CANCELS];
    longint k_done_cycle [MAX_CANCELS];
    longint k_taken_cycle [MAX_CANCELS];
    bit k_abandoned [MAX_CANCELS];

    // Error counts
    int expected_errors [7];
    int received_errors [7];
    string error_names [7] = '{"bad packet", "table full", "late burst", "stale reference",
                               "cancel rejection", "release rejection", "read overflow"};

    // Register reads
    bit read_outstanding = 1'b0;
    int read_address = 0;
    bit read_done = 1'b0;
    logic [31:0] read_value;

    // Restart expectations
    bit restart_pending = 1'b0;
    int restart_cause = 0;
    int restart_chip_low = 0;
    int restart_chip_high = 0;
    longint restart_grace_cycle = 0;
    int restart_count = 0;
    int restart_chip_seen = 0;
    int restart_epoch = 0;
    int restart_unreported [4];

    // Packet counters
    int accept_count = 0;
    int finish_count = 0;
    int expired_count = 0;
    int cancel_done_count = 0;
    int ring_packet_count = 0;

    // Ring view, absolute entry counts
    longint ring_wr [4];
    longint ring_rd [4];
    longint ring_issue [4];
    longint ring_rel [4];
    longint ring_base [4];
    longint ring_boundary [4];
    int ring_boundary_epoch [4];
    bit dec_read_enable [4];
    bit dec_release_enable [4];
    bit dec_hold = 1'b0;

    // Ring entries whose burst is not yet reported
    logic [31:0] deferred_data [4][$];
    longint deferred_position [4][$];

    // Decoder pipeline and forced accesses
    logic [23:0] dec_write_queue [4][$];
    bit pipe_valid [4][3];
    bit pipe_forced [4][3];
    longint pipe_position [4][3];
    logic [31:0] forced_data [4];
    logic [31:0] forced_results [4][$];
    bit forced_done [4];
    logic [31:0] last_entry [4];

    // Workload measurement
    bit measure_on = 1'b0;
    longint measure_base [4];
    longint measure_ring_packet [4];
    int measure_sets = 0;
    int measure_step = 0;
    longint measure_cycle [64];
    realtime measure_time [64];
    int measure_finishes [64];
    bit measure_direct [64];

    function automatic void reset_views();
        clear_table();
        for (int p = 0; p < 4; p++) begin
            ring_wr[p] = 0;
            ring_rd[p] = 0;
            ring_issue[p] = 0;
            ring_rel[p] = 0;
            ring_base[p] = 0;
            ring_boundary[p] = 0;
            ring_boundary_epoch[p] = 0;
            dec_read_enable[p] = 1'b1;
            dec_release_enable[p] = 1'b1;
        end
        for (int e = 0; e < 7; e++) begin
            expected_errors[e] = 0;
            received_errors[e] = 0;
        end
    endfunction

    // Inbound packet builders
    function automatic logic [63:0] burst_packet(int definition, int start);
        logic [63:0] packet = 64'd0;
        packet[63:62] = IN_BURST;
        packet[61:44] = 18'(burst_field(definition, F_SEED));
        packet[43:42] = 2'(burst_field(definition, F_FACTOR));
        packet[41:26] = 16'(start);
        packet[25:22] = 4'(burst_field(definition, F_PHASE));
        packet[21:14] = 8'(burst_field(definition, F_AMPLITUDE));
        packet[13:6] = 8'(burst_field(definition, F_LENGTH));
        return packet;
    endfunction

    function automatic logic [63:0] cancel_packet(int index, int generation, bit last, int first, int count,
                                                  int entry, int gain_i, int gain_q);
        logic [63:0] packet = 64'd0;
        packet[63:62] = IN_COMMAND;
        packet[61:60] = CMD_CANCEL;
        packet[59:52] = 8'(index);
        packet[51:48] = 4'(generation);
        packet[47] = last;
        packet[46:39] = 8'(first);
        packet[38:31] = 8'(count);
        packet[30:23] = 8'(entry);
        packet[21:12] = 10'(gain_i);
        packet[11:2] = 10'(gain_q);
        return packet;
    endfunction

    function automatic logic [63:0] release_packet(int partition, longint pointer);
        logic [63:0] packet = 64'd0;
        packet[63:62] = IN_COMMAND;
        packet[61:60] = CMD_RELEASE;
        packet[59:58] = 2'(partition);
        packet[56:48] = 9'(pointer);
        return packet;
    endfunction

    function automatic logic [63:0] drop_packet(int index, int generation);
        logic [63:0] packet = 64'd0;
        packet[63:62] = IN_COMMAND;
        packet[61:60] = CMD_DROP;
        packet[59:52] = 8'(index);
        packet[51:48] = 4'(generation);
        return packet;
    endfunction

    function automatic logic [63:0] config_packet(bit write, int address, int data);
        logic [63:0] packet = 64'd0;
        packet[63:62] = IN_CONFIG;
        packet[61] = write;
        packet[55:48] = 8'(address);
        packet[31:0] = 32'(data);
        return packet;
    endfunction

    // Burst sending
    function automatic int new_instance(int definition);
        int b = inst_total;
        if (inst_total >= MAX_BURSTS) begin
            $display("BENCH FAIL %s: too many burst instances", test_name);
            $finish;
        end
        inst_total++;
        b_def[b] = definition;
        b_epoch[b] = epoch;
        b_state[b] = 0;
        b_index[b] = -1;
        b_gen[b] = -1;
        b_part[b] = -1;
        b_next[b] = 0;
        b_status[b] = -1;
        b_expect_status[b] = 0;
        b_cancels[b] = 0;
        b_closed[b] = 1'b0;
        b_aborted[b] = 1'b0;
        b_finished[b] = 1'b0;
        b_abandoned[b] = 1'b0;
        b_in_use[b] = 1'b0;
        b_drop[b] = 1'b0;
        b_last[b] = 1'b0;
        b_expired[b] = 1'b0;
        b_variant[b] = 1'b0;
        b_lenient[b] = 1'b0;
        b_unstarted[b] = 1'b0;
        return b;
    endfunction

    function automatic int send_burst(int definition, bit accept);
        int b = new_instance(definition);
        b_state[b] = accept ? B_SENT : B_REJECTED;
        send_packet(burst_packet(definition, burst_field(definition, F_START)), b);
        return b;
    endfunction

    function automatic void send_bad_burst(logic [63:0] packet, int category);
        expected_errors[category]++;
        send_packet(packet, -1);
    endfunction

    function automatic void on_inbound_sent(int tag);
        if (tag <= -2) begin
            k_taken_cycle[-2 - tag] = core_cycle;
        end else if (tag >= 0) begin
            b_sent_time[tag] = $realtime;
            if (b_state[tag] == B_SENT) begin
                burst_sent_order.push_back(tag);
            end
        end
    endfunction

    task automatic wait_accepted(int b);
        longint limit = core_cycle + 4000;
        while (b_state[b] != B_ACCEPTED) begin
            if (core_cycle > limit) begin
                abort_run($sformatf("no ACCEPT for burst %0d (record %0d)", b, b_def[b]));
            end
            @(negedge clk_core);
        end
    endtask

    task automatic wait_done(int b, int cycles);
        longint limit = core_cycle + cycles;
        while (!(b_closed[b] && b_finished[b])) begin
            if (core_cycle > limit) begin
                abort_run($sformatf("burst %0d (record %0d, index %0d) did not end: %0d symbols read, finished %0d",
                                    b, b_def[b], b_index[b], b_next[b], b_finished[b]));
            end
            @(negedge clk_core);
        end
    endtask

    // Cancel sending
    task automatic write_encoded(int partition, int address, logic [15:0] data);
        dec_write_queue[partition].push_back({address[7:0], data});
    endtask

    task automatic wait_writes();
        for (int p = 0; p < 4; p++) begin
            while (dec_write_queue[p].size() > 0) begin
                @(negedge clk_dec);
            end
        end
        wait_dec(2);
    endtask

    function automatic int new_cancel(int b, int first, int expect_status);
        int k = cancel_count;
        cancel_count++;
        k_inst[k] = b;
        k_first[k] = first;
        k_expect[k] = expect_status;
        k_status[k] = -1;
        k_open[k] = 1'b1;
        k_abandoned[k] = 1'b0;
        k_taken_cycle[k] = -1;
        b_cancels[b]++;
        return k;
    endfunction

    // Queue a cancel's packet, tagged so that the edge that takes it is recorded
    function automatic void send_cancel(int k, logic [63:0] packet);
        send_packet(packet, -2 - k);
    endfunction

    // Send a recorded cancel after writing its re-encoded entries
    task automatic send_cancel_record(int c, int b, int expect_status, bit write_entries);
        int entry = cancel_field(c, C_ENTRY);
        int offset = cancel_field(c, C_ENCODED);
        int k;
        if (write_entries) begin
            for (int e = 0; e < cancel_field(c, C_ENCODED_COUNT); e++) begin
                write_encoded(b_part[b], (entry + e) % 256, 16'(vector[encoded_base + offset + e]));
            end
            wait_writes();
        end
        k = new_cancel(b, cancel_field(c, C_FIRST), expect_status);
        if (cancel_field(c, C_LAST) != 0) begin
            b_last[b] = 1'b1;
        end
        send_cancel(k, cancel_packet(b_index[b], b_gen[b], cancel_field(c, C_LAST) != 0, cancel_field(c, C_FIRST),
                                     cancel_field(c, C_COUNT), entry, sign_extend10(cancel_field(c, C_GAIN_I)),
                                     sign_extend10(cancel_field(c, C_GAIN_Q))));
    endtask

    function automatic int sign_extend10(int value);
        logic [9:0] bits = 10'(value);
        return int'($signed(bits));
    endfunction

    // Cancel that the receiver must refuse
    function automatic void send_refused_cancel(int index, int generation, bit last, int first, int count,
                                                int entry, int category);
        expected_errors[category]++;
        send_packet(cancel_packet(index, generation, last, first, count, entry, 0, 0), -1);
    endfunction

    task automatic wait_cancel(int k, int cycles);
        longint limit = core_cycle + cycles;
        while (k_open[k]) begin
            if (core_cycle > limit) begin
                fail($sformatf("no CANCEL_DONE for cancel %0d of burst %0d (index %0d)", k, k_inst[k],
                               b_index[k_inst[k]]));
                k_open[k] = 1'b0;
                b_cancels[k_inst[k]]--;
                return;
            end
            @(negedge clk_core);
        end
    endtask

    function automatic void send_drop(int b);
        b_drop[b] = 1'b1;
        send_packet(drop_packet(b_index[b], b_gen[b]), -1);
        try_free(b);
    endfunction

    // Registers
    task automatic write_register(int address, int data);
        send_packet(config_packet(1'b1, address, data), -1);
        wait_inbound_empty();
        wait_core(4);
    endtask

    task automatic read_register(int address, output logic [31:0] data);
        if (read_outstanding) begin
            abort_run("register read while another is outstanding");
        end
        post_read(address);
        wait_read(data);
    endtask

    // Queue a register read and leave its answer to wait_read
    function automatic void post_read(int address);
        read_outstanding = 1'b1;
        read_done = 1'b0;
        read_address = address;
        send_packet(config_packet(1'b0, address, 0), -1);
    endfunction

    task automatic wait_read(output logic [31:0] data);
        longint limit = core_cycle + 2000;
        while (!read_done) begin
            if (core_cycle > limit) begin
                abort_run($sformatf("no READ_DATA for register %0d", read_address));
            end
            @(negedge clk_core);
        end
        data = read_value;
    endtask

    task automatic expect_register(int address, logic [31:0] mask, logic [31:0] value, string name);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("register %s reads %h, expected %h under mask %h", name, data, value, mask));
        end
    endtask

    // Table bookkeeping
    function automatic void free_entry(int b);
        int index = b_index[b];
        b_in_use[b] = 1'b0;
        if (index >= 0 && table_inst[index] == b) begin
            table_inst[index] = -1;
            table_gen_next[index] = (b_gen[b] + 1) % 16;
            table_free_time[index] = $realtime;
        end
    endfunction

    function automatic void try_free(int b);
        if (b_in_use[b] && b_finished[b] && b_cancels[b] == 0 && (b_last[b] || b_drop[b])) begin
            free_entry(b);
        end
    endfunction

    function automatic int table_used();
        int used = 0;
        for (int i = 0; i < 256; i++) begin
            if (table_inst[i] >= 0) begin
                used++;
            end
        end
        return used;
    endfunction

    function automatic int find_abandoned(int index, int generation);
        for (int b = inst_total - 1; b >= 0; b--) begin
            if (b_abandoned[b] && b_index[b] == index && b_gen[b] == generation) begin
                return b;
            end
        end
        return -1;
    endfunction

    function automatic int live_entry(int index, int generation);
        int b = table_inst[index];
        if (b >= 0 && b_gen[b] == generation) begin
            return b;
        end
        return -1;
    endfunction

    // Outbound packets
    function automatic void handle_packet(logic [63:0] packet);
        int kind = int'(packet[63:60]);
        if (verbose) begin
            $display("[%0d ns] packet %h", longint'($realtime), packet);
        end
        if (restart_pending && kind != int'(OUT_RESTART) && core_cycle > restart_grace_cycle) begin
            fail($sformatf("packet %h arrived before RESTART", packet));
        end
        case (kind)
            int'(OUT_RESTART): on_restart(packet);
            int'(OUT_ACCEPT): on_accept(packet);
            int'(OUT_FINISH): on_finish(packet);
            int'(OUT_RING): on_ring(packet);
            int'(OUT_CANCEL_DONE): on_cancel_done(packet);
            int'(OUT_EXPIRED): on_expired(packet);
            int'(OUT_READ_DATA): on_read_data(packet);
            int'(OUT_ERROR): on_error(packet);
            default: fail($sformatf("outbound packet of unknown type: %h", packet));
        endcase
    endfunction

    function automatic void on_restart(logic [63:0] packet);
        int cause = int'(packet[59:58]);
        int chip = int'(packet[15:0]);
        restart_count++;
        restart_chip_seen = chip;
        if (packet[57:52] != 0) begin
            fail($sformatf("RESTART has unused bits set: %h", packet));
        end
        if (!restart_pending) begin
            fail($sformatf("unexpected RESTART, cause %0d chip %0d", cause, chip));
            return;
        end
        restart_pending = 1'b0;
        restart_epoch = epoch;
        if (cause != restart_cause) begin
            fail($sformatf("RESTART cause %0d, expected %0d", cause, restart_cause));
        end
        if (!chip_in_range(chip, restart_chip_low, restart_chip_high)) begin
            fail($sformatf("RESTART chip %0d outside %0d to %0d", chip, restart_chip_low, restart_chip_high));
        end
        restart_rings(packet, cause);
    endfunction

    // Take each ring's write pointer from a RESTART. After rst_core_n the rings restart empty and the pointers are
    // 0. After a restart of the time base alone the entries from the last RING pointer up to the RESTART's belong
    // to the bursts that the restart ended, no RING packet reports them, and the entries of new bursts follow them.
    function automatic void restart_rings(logic [63:0] packet, int cause);
        for (int p = 0; p < 4; p++) begin
            int pointer = int'(packet[16 + 9 * p +: 9]);
            int reported = int'((ring_wr[p] - ring_base[p]) % 512);
            longint step = longint'((pointer - reported + 512) % 512);
            restart_unreported[p] = 0;
            if ((cause & 1) != 0) begin
                if (pointer != 0) begin
                    fail($sformatf("RESTART cause %0d gives ring %0d pointer %0d, expected 0 after rst_core_n", cause,
                                   p, pointer));
                end
                continue;
            end
            if (ring_wr[p] + step - ring_rel[p] > RING_ENTRIES) begin
                fail($sformatf("RESTART gives ring %0d pointer %0d, outside the entries from its last RING pointer %0d to its released pointer %0d plus %0d",
                               p, pointer, reported, int'((ring_rel[p] - ring_base[p]) % 512), RING_ENTRIES));
                step = 0;
            end
            ring_wr[p] += step;
            ring_boundary[p] = ring_wr[p];
            ring_boundary_epoch[p] = epoch;
            restart_unreported[p] = int'(step);
        end
    endfunction

    function automatic bit chip_in_range(int chip, int low, int high);
        int offset = (chip - low) & 16'hFFFF;
        return offset <= (high - low);
    endfunction

    function automatic void on_accept(logic [63:0] packet);
        int index = int'(packet[59:52]);
        int generation = int'(packet[51:48]);
        int seed = int'(packet[47:30]);
        int start = int'(packet[29:14]);
        int factor = int'(packet[13:12]);
        int found = -1;
        accept_count++;
        if (packet[11:0] != 0) begin
            fail($sformatf("ACCEPT has unused bits set: %h", packet));
        end
        foreach (burst_sent_order[k]) begin
            int b = burst_sent_order[k];
            int d = b_def[b];
            if (burst_field(d, F_SEED) == seed && (burst_field(d, F_START) & 16'hFFFF) == start &&
                burst_field(d, F_FACTOR) == factor) begin
                found = b;
                burst_sent_order.delete(k);
                break;
            end
        end
        if (found < 0) begin
            fail($sformatf("ACCEPT for no expected burst: index %0d seed %h start %0d", index, seed, start));
            return;
        end
        if (table_inst[index] >= 0) begin
            fail($sformatf("ACCEPT gives index %0d, which burst %0d still holds", index, table_inst[index]));
        end
        for (int j = 0; j < index; j++) begin
            if (table_inst[j] < 0 && table_free_time[j] + 200.0 < b_sent_time[found]) begin
                fail($sformatf("ACCEPT gives index %0d although index %0d was free", index, j));
                break;
            end
        end
        if (table_gen_next[index] >= 0 && generation != table_gen_next[index]) begin
            fail($sformatf("ACCEPT index %0d generation %0d, expected %0d", index, generation, table_gen_next[index]));
        end
        table_inst[index] = found;
        b_state[found] = B_ACCEPTED;
        b_index[found] = index;
        b_gen[found] = generation;
        b_in_use[found] = 1'b1;
        retry_deferred();
    endfunction

    function automatic void on_finish(logic [63:0] packet);
        int index = int'(packet[59:52]);
        int generation = int'(packet[51:48]);
        int partition = int'(packet[47:46]);
        int status = int'(packet[45:44]);
        int b = live_entry(index, generation);
        finish_count++;
        if (packet[43:0] != 0) begin
            fail($sformatf("FINISH has unused bits set: %h", packet));
        end
        if (b < 0) begin
            b = find_abandoned(index, generation);
            if (b >= 0 && b_lenient[b] && b_epoch[b] < restart_epoch) begin
                fail($sformatf("FINISH for index %0d generation %0d after the RESTART that emptied it", index,
                               generation));
                return;
            end
            if (b >= 0 && b_lenient[b]) begin
                return;
            end
            fail($sformatf("FINISH for index %0d generation %0d, which is not in use", index, generation));
            return;
        end
        if (b_finished[b]) begin
            fail($sformatf("second FINISH for index %0d", index));
        end
        if (status == 3) begin
            fail($sformatf("FINISH index %0d with reserved status 3", index));
        end
        if (b_expect_status[b] >= 0 && status != b_expect_status[b]) begin
            fail($sformatf("FINISH index %0d (record %0d) status %0d, expected %0d", index, b_def[b], status,
                           b_expect_status[b]));
        end
        if (b_part[b] >= 0 && b_part[b] != partition) begin
            fail($sformatf("FINISH index %0d names partition %0d, its symbols came from %0d", index, partition,
                           b_part[b]));
        end
        b_part[b] = partition;
        b_finished[b] = 1'b1;
        b_finish_cycle[b] = core_cycle;
        b_status[b] = status;
        if (status == 0 && b_closed[b] && b_aborted[b]) begin
            fail($sformatf("FINISH index %0d status 0 after an abort entry", index));
        end
        try_free(b);
    endfunction

    function automatic void on_cancel_done(logic [63:0] packet);
        int index = int'(packet[59:52]);
        int generation = int'(packet[51:48]);
        int first = int'(packet[47:40]);
        int status = int'(packet[39:38]);
        int found = -1;
        cancel_done_count++;
        if (packet[37:0] != 0) begin
            fail($sformatf("CANCEL_DONE has unused bits set: %h", packet));
        end
        for (int k = 0; k < cancel_count; k++) begin
            int b = k_inst[k];
            if (k_open[k] && b_index[b] == index && b_gen[b] == generation && k_first[k] == first) begin
                found = k;
                break;
            end
        end
        if (found < 0) begin
            for (int k = 0; k < cancel_count; k++) begin
                int b = k_inst[k];
                if (k_abandoned[k] && b_index[b] == index && b_gen[b] == generation && k_first[k] == first &&
                    b_lenient[b]) begin
                    if (b_epoch[b] < restart_epoch) begin
                        fail($sformatf("CANCEL_DONE for index %0d first %0d after the RESTART that ended it", index,
                                       first));
                    end
                    return;
                end
            end
            fail($sformatf("CANCEL_DONE for no open cancel: index %0d generation %0d first %0d", index,
                           generation, first));
            return;
        end
        k_open[found] = 1'b0;
        k_status[found] = status;
        k_done_time[found] = $realtime;
        k_done_cycle[found] = core_cycle;
        if (k_expect[found] >= 0 && status != k_expect[found]) begin
            fail($sformatf("CANCEL_DONE index %0d first %0d status %0d, expected %0d", index, first, status,
                           k_expect[found]));
        end
        b_cancels[k_inst[found]]--;
        try_free(k_inst[found]);
        check_cancel_order(found);
        check_cancel_age(found, status);
        cancel_done_hook(found);
    endfunction

    // The cancels of one partition complete in the order in which their CANCEL packets were taken
    int order_faults = 0;

    function automatic void check_cancel_order(int k);
        int partition = b_part[k_inst[k]];
        if (k_taken_cycle[k] < 0 || partition < 0) begin
            return;
        end
        for (int j = 0; j < cancel_count; j++) begin
            if (k_open[j] && k_taken_cycle[j] >= 0 && k_taken_cycle[j] < k_taken_cycle[k] &&
                b_part[k_inst[j]] == partition) begin
                order_faults++;
                fail($sformatf("CANCEL_DONE of index %0d first %0d (CANCEL taken at edge %0d) while the cancel of index %0d first %0d in partition %0d, taken at edge %0d, is still open",
                               b_index[k_inst[k]], k_first[k], k_taken_cycle[k], b_index[k_inst[j]], k_first[j],
                               partition, k_taken_cycle[j]));
                return;
            end
        end
    endfunction

    // A cancel that ends with status 0 was swept before the writer reached its first word
    int age_faults = 0;

    function automatic void check_cancel_age(int k, int status);
        int word = cancel_word_low(k_inst[k], k_first[k], 0);
        if (status == 0 && words_sent() > word + WINDOW_WORDS + 8) begin
            age_faults++;
            fail($sformatf("cancel of index %0d first %0d ended with status 0 after its first word %0d was overwritten (%0d words sent)",
                           b_index[k_inst[k]], k_first[k], word, words_sent()));
        end
    endfunction

    function automatic void on_expired(logic [63:0] packet);
        int index = int'(packet[59:52]);
        int generation = int'(packet[51:48]);
        int b = live_entry(index, generation);
        expired_count++;
        if (packet[47:0] != 0) begin
            fail($sformatf("EXPIRED has unused bits set: %h", packet));
        end
        if (b < 0) begin
            fail($sformatf("EXPIRED for index %0d generation %0d, which is not in use", index, generation));
            return;
        end
        if (!b_finished[b] || b_cancels[b] != 0) begin
            fail($sformatf("EXPIRED for index %0d before its despreading and cancels ended", index));
        end
        if (words_sent() < burst_field(b_def[b], F_LAST_WORD) + WINDOW_WORDS + 1) begin
            fail($sformatf("EXPIRED for index %0d before word %0d was overwritten (%0d words sent)", index,
                           burst_field(b_def[b], F_LAST_WORD), words_sent()));
        end
        b_expired[b] = 1'b1;
        free_entry(b);
    endfunction

    function automatic void on_read_data(logic [63:0] packet);
        if (packet[59:56] != 0 || packet[47:32] != 0) begin
            fail($sformatf("READ_DATA has unused bits set: %h", packet));
        end
        if (!read_outstanding) begin
            fail($sformatf("READ_DATA with no read outstanding: %h", packet));
            return;
        end
        if (int'(packet[55:48]) != read_address) begin
            fail($sformatf("READ_DATA for register %0d, expected %0d", packet[55:48], read_address));
        end
        read_value = packet[31:0];
        read_outstanding = 1'b0;
        read_done = 1'b1;
    endfunction

    function automatic void on_error(logic [63:0] packet);
        if (packet[59:56] != 0 || packet[6:0] != 0) begin
            fail($sformatf("ERROR has unused bits set: %h", packet));
        end
        if (packet[55:7] == 0) begin
            fail("ERROR packet with every count zero");
        end
        received_errors[ERR_BAD] += int'(packet[55:49]);
        received_errors[ERR_FULL] += int'(packet[48:42]);
        received_errors[ERR_LATE] += int'(packet[41:35]);
        received_errors[ERR_STALE] += int'(packet[34:28]);
        received_errors[ERR_CANCEL] += int'(packet[27:21]);
        received_errors[ERR_RELEASE] += int'(packet[20:14]);
        received_errors[ERR_READ] += int'(packet[13:7]);
    endfunction

    function automatic void on_ring(logic [63:0] packet);
        int partition = int'(packet[59:58]);
        int pointer = int'(packet[56:48]);
        longint step;
        longint written;
        ring_packet_count++;
        if (packet[57] != 0 || packet[47:0] != 0) begin
            fail($sformatf("RING has unused bits set: %h", packet));
        end
        step = longint'((pointer - int'((ring_wr[partition] - ring_base[partition]) % 512) + 512) % 512);
        written = ring_wr[partition] + step;
        if (written - ring_rel[partition] > RING_ENTRIES) begin
            fail($sformatf("RING %0d reports pointer %0d, %0d entries past the released pointer", partition,
                           pointer, written - ring_rel[partition]));
            return;
        end
        ring_wr[partition] = written;
        if (measure_on) begin
            measure_check(partition);
        end
    endfunction

    // Decoder model
    always @(negedge clk_dec) begin
        for (int p = 0; p < 4; p++) begin
            logic [23:0] write;

            // Collect the read issued three falling edges ago
            if (pipe_valid[p][2]) begin
                if (pipe_forced[p][2]) begin
                    forced_data[p] = dec_rd_data[p];
                    forced_done[p] = 1'b1;
                    forced_results[p].push_back(dec_rd_data[p]);
                end else begin
                    take_entry(p, pipe_position[p][2], dec_rd_data[p]);
                    ring_rd[p] = pipe_position[p][2] + 1;
                end
            end
            pipe_valid[p][2] = pipe_valid[p][1];
            pipe_forced[p][2] = pipe_forced[p][1];
            pipe_position[p][2] = pipe_position[p][1];
            pipe_valid[p][1] = pipe_valid[p][0];
            pipe_forced[p][1] = pipe_forced[p][0];
            pipe_position[p][1] = pipe_position[p][0];
            pipe_valid[p][0] = 1'b0;
            pipe_forced[p][0] = 1'b0;

            // Issue the next reported entry
            dec_rd_en[p] = 1'b0;
            if (!dec_hold && dec_read_enable[p] && rst_dec_n && ring_issue[p] < ring_wr[p]) begin
                dec_rd_en[p] = 1'b1;
                dec_rd_addr[p] = 8'((ring_issue[p] - ring_base[p]) % 256);
                pipe_valid[p][0] = 1'b1;
                pipe_position[p][0] = ring_issue[p];
                ring_issue[p]++;
            end

            // Write one re-encoded entry
            dec_wr_en[p] = 1'b0;
            if (dec_write_queue[p].size() > 0 && !dec_hold) begin
                write = dec_write_queue[p].pop_front();
                if (verbose) begin
                    $display("[%0d ns] decoder %0d writes entry %0d: %h", longint'($realtime), p, write[23:16],
                             write[15:0]);
                end
                dec_wr_en[p] = 1'b1;
                dec_wr_addr[p] = write[23:16];
                dec_wr_data[p] = write[15:0];
            end

            // Release what has been read
            if (!dec_hold && dec_release_enable[p] && ring_rd[p] > ring_rel[p] && ring_issue[p] == ring_rd[p] &&
                rst_core_n && !restart_pending) begin
                ring_rel[p] = ring_rd[p];
                send_packet(release_packet(p, (ring_rel[p] - ring_base[p]) % 512), -1);
            end
        end
    end

    // Before a ring's restart boundary an entry belongs to the latest epoch that the restart ended
    function automatic int attribute(int partition, int index, longint position);
        bit after = position >= ring_boundary[partition];
        int found = -1;
        for (int b = 0; b < inst_total; b++) begin
            if (b_index[b] == index && b_state[b] == B_ACCEPTED && !b_closed[b] &&
                (b_part[b] < 0 || b_part[b] == partition) &&
                ((b_epoch[b] >= ring_boundary_epoch[partition]) == after)) begin
                if (after) begin
                    return b;
                end
                if (found < 0 || b_epoch[b] > b_epoch[found]) begin
                    found = b;
                end
            end
        end
        return found;
    endfunction

    // Hold an entry back until its ACCEPT arrives, keeping the ring order
    function automatic void take_entry(int partition, longint position, logic [31:0] data);
        if (deferred_data[partition].size() == 0 &&
            attribute(partition, int'(data[31:24]), position) >= 0) begin
            check_entry(partition, position, data);
        end else begin
            deferred_data[partition].push_back(data);
            deferred_position[partition].push_back(position);
        end
    endfunction

    function automatic void retry_deferred();
        for (int p = 0; p < 4; p++) begin
            while (deferred_data[p].size() > 0 &&
                   attribute(p, int'(deferred_data[p][0][31:24]), deferred_position[p][0]) >= 0) begin
                check_entry(p, deferred_position[p].pop_front(), deferred_data[p].pop_front());
            end
        end
    endfunction

    int soft_faults = 0;

    function automatic void check_entry(int partition, longint position, logic [31:0] data);
        int index = int'(data[31:24]);
        bit last = data[23];
        bit aborted = data[22];
        int soft_i = int'($signed(data[21:11]));
        int soft_q = int'($signed(data[10:0]));
        int b = attribute(partition, index, position);
        int d;
        int k;
        logic [31:0] expected;
        int offset;
        if (b < 0) begin
            fail($sformatf("ring %0d entry %0d names index %0d, which holds no burst", partition,
                           position - ring_base[partition], index));
            return;
        end
        d = b_def[b];
        if (b_part[b] < 0) begin
            b_part[b] = partition;
        end
        last_entry[partition] = data;
        if (aborted) begin
            if (!last || data[21:0] != 0) begin
                fail($sformatf("ring %0d abort entry for index %0d is %h", partition, index, data));
            end
            if (b_expect_status[b] == 0) begin
                fail($sformatf("burst index %0d (record %0d) aborted after %0d symbols%s", index, d, b_next[b],
                               b_lenient[b] ? ", stopped by rst_smp_n" : ""));
            end
            b_aborted[b] = 1'b1;
            b_closed[b] = 1'b1;
            return;
        end
        k = b_next[b];
        if (k >= burst_field(d, F_SOFT_COUNT)) begin
            fail($sformatf("ring %0d gives symbol %0d of index %0d (record %0d), beyond the %0d expected", partition,
                           k, index, d, burst_field(d, F_SOFT_COUNT)));
            b_next[b]++;
            return;
        end
        offset = b_variant[b] ? burst_field(d, F_VARIANT) : burst_field(d, F_SOFT);
        expected = vector[soft_base + offset + k];
        if (data[21:0] !== expected[21:0]) begin
            soft_faults++;
            fail($sformatf("ring %0d record %0d symbol %0d: soft (%0d, %0d), expected (%0d, %0d)", partition, d, k,
                           soft_i, soft_q, $signed(expected[21:11]), $signed(expected[10:0])));
        end
        if (last != (k == burst_field(d, F_LENGTH) - 1)) begin
            fail($sformatf("ring %0d record %0d symbol %0d has last flag %0d", partition, d, k, last));
        end
        b_next[b]++;
        if (last) begin
            b_closed[b] = 1'b1;
        end
    endfunction

    // Forced decoder accesses, driven between a falling and a rising edge
    function automatic void force_read(int partition, int address);
        dec_rd_en[partition] = 1'b1;
        dec_rd_addr[partition] = 8'(address);
        pipe_valid[partition][0] = 1'b1;
        pipe_forced[partition][0] = 1'b1;
        forced_done[partition] = 1'b0;
    endfunction

    function automatic void force_write(int partition, int address, logic [15:0] data);
        dec_wr_en[partition] = 1'b1;
        dec_wr_addr[partition] = 8'(address);
        dec_wr_data[partition] = data;
    endfunction

    task automatic wait_forced(int partition);
        while (!forced_done[partition]) begin
            @(negedge clk_dec);
        end
    endtask

    // Abandon what a reset ends
    function automatic void abandon_all(bit lenient);
        if (burst_sent_order.size() > 0) begin
            allocation_unknown = 1'b1;
        end
        for (int b = 0; b < inst_total; b++) begin
            if (b_state[b] == B_ACCEPTED && !b_abandoned[b] && (b_in_use[b] || !b_closed[b])) begin
                b_abandoned[b] = 1'b1;
                b_lenient[b] = lenient;
                b_in_use[b] = 1'b0;

                // Ring entries survive a sample reset only
                if (!lenient) begin
                    b_closed[b] = 1'b1;
                end
            end else if (b_state[b] == B_SENT) begin
                b_state[b] = B_REJECTED;
            end
        end
        burst_sent_order.delete();
        for (int k = 0; k < cancel_count; k++) begin
            if (k_open[k]) begin
                k_open[k] = 1'b0;
                k_abandoned[k] = 1'b1;
                b_cancels[k_inst[k]]--;
            end
        end
    endfunction

    // Empty the table view. Every reset keeps each entry's generation, so its next use takes one more than its last.
    function automatic void clear_table();
        for (int i = 0; i < 256; i++) begin
            int b = table_inst[i];
            if (b >= 0) begin
                table_gen_next[i] = (b_gen[b] + 1) % 16;
            end else if (allocation_unknown) begin
                table_gen_next[i] = -1;
            end
            table_inst[i] = -1;
            table_free_time[i] = $realtime;
        end
        allocation_unknown = 1'b0;
    endfunction

    function automatic void clear_rings();
        for (int p = 0; p < 4; p++) begin
            longint top = ring_wr[p];
            if (ring_issue[p] > top) begin
                top = ring_issue[p];
            end
            ring_wr[p] = top;
            ring_rd[p] = top;
            ring_issue[p] = top;
            ring_rel[p] = top;
            ring_base[p] = top;
            ring_boundary[p] = top;
            ring_boundary_epoch[p] = epoch;
            dec_write_queue[p].delete();
            deferred_data[p].delete();
            deferred_position[p].delete();
            for (int s = 0; s < 3; s++) begin
                pipe_valid[p][s] = 1'b0;
            end
        end
    endfunction

    function automatic void mark_ring_epoch();
        for (int p = 0; p < 4; p++) begin
            ring_boundary[p] = ring_wr[p];
            ring_boundary_epoch[p] = epoch;
        end
    endfunction

    // Error count checks
    task automatic check_errors(string where);
        wait_quiet(200);
        for (int e = 0; e < 7; e++) begin
            if (expected_errors[e] != received_errors[e]) begin
                fail($sformatf("%s: %0d %s errors reported, expected %0d", where, received_errors[e], error_names[e],
                               expected_errors[e]));
            end
        end
    endtask

    task automatic wait_quiet(int cycles);
        longint limit = core_cycle + 200000;
        wait_inbound_empty();
        while (core_cycle - last_packet_cycle < cycles) begin
            if (core_cycle > limit) begin
                abort_run("the outbound link never went quiet");
            end
            @(negedge clk_core);
        end
    endtask

    task automatic check_table_used(string where);
        logic [31:0] data;
        wait_quiet(100);
        read_register(int'(REG_TABLE_USED), data);
        if (int'(data[8:0]) != table_used()) begin
            fail($sformatf("%s: TABLE_USED %0d, expected %0d", where, data[8:0], table_used()));
        end
    endtask

    // Time base checks
    task automatic check_chip_time(string where, int oldest);
        logic [31:0] data;
        int newest_low;
        int newest_high;
        read_register(int'(REG_CHIP_TIME), data);
        newest_high = 2 * words_sent() + 1;
        newest_low = 2 * (words_sent() - 6);
        if (!chip_in_range(int'(data[15:0]), newest_low & 16'hFFFF, (newest_low & 16'hFFFF) + (newest_high - newest_low))) begin
            fail($sformatf("%s: CHIP_TIME newest chip %0d, expected %0d to %0d", where, data[15:0], newest_low,
                           newest_high));
        end
        if (oldest >= 0 && int'(data[31:16]) != (oldest & 16'hFFFF)) begin
            fail($sformatf("%s: CHIP_TIME oldest chip %0d, expected %0d", where, data[31:16], oldest));
        end
    endtask

    // Reset helpers
    task automatic expect_restart(int cause, int chip_low, int chip_high, int grace);
        restart_pending = 1'b1;
        restart_cause = cause;
        restart_chip_low = chip_low;
        restart_chip_high = chip_high;
        restart_grace_cycle = core_cycle + grace;
    endtask

    task automatic wait_restart(int cycles);
        longint limit = core_cycle + cycles;
        while (restart_pending) begin
            if (core_cycle > limit) begin
                abort_run("no RESTART packet");
            end
            @(negedge clk_core);
        end
    endtask

    // Release rst_smp_n in the high phase so that the next sample is the first after it
    task automatic release_smp(realtime offset);
        if (offset >= smp_half) begin
            abort_run("rst_smp_n release offset falls after the falling edge");
        end
        @(posedge clk_smp);
        #(offset);
        rst_smp_n = 1'b1;
        smp_released_at = $realtime;
        smp_wait = 0;
    endtask

    // Hold rst_smp_n low for the given time from now, whatever the phase of clk_smp at its release. A sample is
    // offered in the first clk_smp cycle after the release, which must become chip 0.
    task automatic pulse_smp(realtime length);
        assert_smp();
        smp_release_time = $realtime + length;
        #(length);
        rst_smp_n = 1'b1;
        smp_released_at = $realtime;
        smp_release_time = -1.0;
        if (clk_smp) begin
            smp_wait = 0;
        end
    endtask

    task automatic assert_core();
        core_reset_time = $realtime;
        rst_core_n = 1'b0;
    endtask

    task automatic assert_smp();
        rst_smp_n = 1'b0;
        smp_count = 0;
        smp_taken = 0;
        smp_wait = 0;
    endtask

    // Check desc_in_ready across a core reset release
    task automatic release_core_checked();
        rst_core_n = 1'b1;
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
            @(posedge clk_core);
            @(negedge clk_core);
            if (edge_count < 3 && desc_in_ready) begin
                fail($sformatf("desc_in_ready high %0d cycles after rst_core_n", edge_count));
            end
            if (edge_count == 3 && !desc_in_ready) begin
                fail("desc_in_ready still low three cycles after rst_core_n");
            end
        end
    endtask

    // Pulse rst_core_n, with the other two resets when together is set, for exactly the minimum length. The link
    // loses what it held, and the register at address is read in the first cycle that it takes a packet after the
    // release.
    task automatic pulse_core(int address, logic [31:0] value, string where, bit together = 1'b0);
        int first_word;
        logic [31:0] data;
        assert_core();
        if (together) begin
            assert_smp();
            rst_dec_n = 1'b0;
            smp_release_time = $realtime + RESET_MIN;
        end
        dec_hold = 1'b1;
        abandon_all(1'b0);
        clear_table();
        epoch++;
        in_queue.delete();
        in_tag.delete();
        post_read(address);
        #(RESET_MIN);

        // The first word with every sample taken after the release is written first, or the next one when its
        // first sample falls within the release's crossing into clk_smp
        first_word = (smp_taken + 3) / 4;
        if (together) begin
            expect_restart(3, 0, 0, 0);
            rst_smp_n = 1'b1;
            rst_dec_n = 1'b1;
            smp_release_time = -1.0;
        end else begin
            expect_restart(1, 2 * first_word, 2 * first_word + 2, 0);
        end
        clear_rings();
        dec_hold = 1'b0;
        release_core_checked();
        wait_restart(3000);
        wait_read(data);
        if (data !== value) begin
            fail($sformatf("%s: register %0d reads %h in the first cycle after rst_core_n, expected %h", where,
                           address, data, value));
        end
    endtask

    // Start every run from a full reset
    task automatic power_up(realtime smp_period);
        smp_half = smp_period / 2.0;
        reset_views();
        rst_core_n = 1'b0;
        rst_smp_n = 1'b0;
        rst_dec_n = 1'b0;
        out_ready_mode = 0;
        smp_enable = 1'b1;
        #(400.0);
        rst_dec_n = 1'b1;
        @(negedge clk_core);
        expect_restart(3, 0, 0, 0);
        release_core_checked();
        #(100.0);
        release_smp(smp_half / 2.0);
        wait_restart(4000);
        progress("out of reset");
    endtask

    task automatic check_defaults();
        expect_register(int'(REG_ID), 32'hFFFFFFFF, ID_VALUE, "ID");
        expect_register(int'(REG_LAG16), 32'h00000FFF, 32'd0, "LAG16");
        expect_register(int'(REG_LAG64), 32'h00000FFF, 32'd512, "LAG64");
        expect_register(int'(REG_LAG256), 32'h00000FFF, 32'd2048, "LAG256");
        expect_register(int'(REG_TABLE_USED), 32'h000001FF, 32'd0, "TABLE_USED");
        expect_register(int'(REG_CONTROL), 32'h00000001, 32'd1, "CONTROL");
        expect_register(8'h3F, 32'hFFFFFFFF, 32'd0, "unused address");
    endtask

    task automatic apply_lags();
        if (param_given(1)) write_register(int'(REG_LAG16), param_value(1));
        if (param_given(2)) write_register(int'(REG_LAG64), param_value(2));
        if (param_given(3)) write_register(int'(REG_LAG256), param_value(3));
    endtask

    // End-of-run checks
    task automatic check_all_done(string where);
        for (int b = 0; b < inst_total; b++) begin
            if (b_state[b] == B_SENT) begin
                fail($sformatf("%s: burst %0d (record %0d) never accepted", where, b, b_def[b]));
            end
            if (b_state[b] == B_ACCEPTED && !b_abandoned[b]) begin
                int d = b_def[b];
                if (!b_finished[b] && b_in_use[b]) begin
                    fail($sformatf("%s: burst index %0d (record %0d) never finished", where, b_index[b], d));
                end
                if (!b_aborted[b] && b_status[b] == 0 && b_next[b] != burst_field(d, F_LENGTH)) begin
                    fail($sformatf("%s: burst index %0d (record %0d) gave %0d of %0d symbols", where, b_index[b], d,
                                   b_next[b], burst_field(d, F_LENGTH)));
                end
                if (b_finished[b] && b_status[b] != 0 && !b_aborted[b] && !b_unstarted[b]) begin
                    fail($sformatf("%s: burst index %0d (record %0d) finished with status %0d but no abort entry",
                                   where, b_index[b], d, b_status[b]));
                end
            end
        end
        for (int k = 0; k < cancel_count; k++) begin
            if (k_open[k]) begin
                fail($sformatf("%s: cancel %0d of burst %0d never completed", where, k, k_inst[k]));
            end
        end
    endtask

    task automatic close_test();
        check_all_done("end of test");
        for (int p = 0; p < 4; p++) begin
            while (deferred_data[p].size() > 0) begin
                fail($sformatf("ring %0d entry %0d names index %0d, which no ACCEPT reported", p,
                               deferred_position[p][0] - ring_base[p], deferred_data[p][0][31:24]));
                void'(deferred_data[p].pop_front());
                void'(deferred_position[p].pop_front());
            end
        end
        if (read_outstanding) begin
            fail("register read still outstanding at the end");
        end
        $display("%s: %0d outbound packets (%0d RESTART, %0d ACCEPT, %0d FINISH, %0d RING, %0d CANCEL_DONE, %0d EXPIRED), %0d samples dropped in reset",
                 test_name, out_packets, restart_count, accept_count, finish_count, ring_packet_count,
                 cancel_done_count, expired_count, smp_dropped);
    endtask

    task automatic finish_run();
        close_test();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", run_name, error_count);
        end
        $finish;
    endtask

    // Assert every reset and forget the previous test of the run, whose packets the reset ends
    task automatic reset_bench();
        assert_core();
        assert_smp();
        rst_dec_n = 1'b0;
        smp_release_time = -1.0;
        in_queue.delete();
        in_tag.delete();
        if (burst_sent_order.size() > 0) begin
            allocation_unknown = 1'b1;
        end
        burst_sent_order.delete();
        clear_rings();
        for (int p = 0; p < 4; p++) begin
            forced_results[p].delete();
            forced_done[p] = 1'b0;
        end
        for (int k = 0; k < MAX_CANCELS; k++) begin
            lag_word_high[k] = 0;
        end
        epoch++;
        inst_total = 0;
        cancel_count = 0;
        taken_record = 1'b0;
        taken_cycles.delete();
        read_outstanding = 1'b0;
        read_done = 1'b0;
        restart_pending = 1'b0;
        measure_on = 1'b0;
        measure_sets = 0;
        lag_words = 0;
        out_packets = 0;
        restart_count = 0;
        order_faults = 0;
        age_faults = 0;
        soft_faults = 0;
        accept_count = 0;
        finish_count = 0;
        expired_count = 0;
        cancel_done_count = 0;
        ring_packet_count = 0;
        smp_dropped = 0;
    endtask

    // Throughput measurement from RING reports
    function automatic void measure_check(int partition);
        bit direct = measure_ring_packet[partition] == out_packets - 1;
        while (measure_sets < 64 && measure_sets < measure_step) begin
            bit complete = 1'b1;
            for (int p = 0; p < 4; p++) begin
                if (ring_wr[p] - measure_base[p] < longint'(NUM_CORR * (measure_sets + 1))) begin
                    complete = 1'b0;
                end
            end
            if (!complete) begin
                break;
            end
            measure_cycle[measure_sets] = core_cycle;
            measure_time[measure_sets] = $realtime;
            measure_finishes[measure_sets] = finish_count;
            measure_direct[measure_sets] = direct;
            measure_sets++;
        end
        measure_ring_packet[partition] = out_packets;
    endfunction

    // Lag order check of the realtime run
    int lag_words = 0;
    int lag_word_high [MAX_CANCELS];

    function automatic void cancel_done_hook(int k);
        if (lag_words > 0 && lag_word_high[k] > 0) begin
            if (words_sent() - 1 - 1 - lag_words > lag_word_high[k]) begin
                fail($sformatf("cancel %0d ended after the factor-256 lag may have passed word %0d", k,
                               lag_word_high[k]));
            end
        end
    endfunction

    `include "vsr_tb_runs.svh"
    `include "vsr_tb_control_runs.svh"
    `include "vsr_tb_limit_runs.svh"
    `include "vsr_tb_service_runs.svh"

    // Load a test's vectors
    task automatic load_vectors(string name);
        string path = {"tests/cases/", vector_file(name), ".hex"};
        for (int w = 0; w < VECTOR_WORDS; w++) begin
            vector[w] = 32'd0;
        end
        $readmemh(path, vector);
        if (vector[0] !== 32'h56535254) begin
            abort_run($sformatf("cannot read %s", path));
        end
        sample_total = int'(vector[1]);
        sample_base = int'(vector[2]);
        burst_total = int'(vector[3]);
        burst_base = int'(vector[4]);
        cancel_total = int'(vector[5]);
        cancel_base = int'(vector[6]);
        soft_base = int'(vector[7]);
        encoded_base = int'(vector[9]);
        progress($sformatf("%s: %0d samples, %0d bursts, %0d cancels, clk_core %0.3f ns", path, sample_total,
                           burst_total, cancel_total, 2.0 * core_half));
    endtask

    task automatic run_test(string name);
        case (name)
            "workload": run_workload();
            "realtime": run_realtime();
            "idle": run_idle();
            "reset_core": run_reset_core();
            "reset_smp": run_reset_smp();
            "reset_dec": run_reset_dec();
            "reset_all": run_reset_all();
            "errors_table": run_errors_table();
            "errors_cancel": run_errors_cancel();
            "errors_link": run_errors_link();
            "cancels": run_cancels();
            "aging": run_aging();
            "dispatch_once": run_dispatch_once();
            "drop_stream": run_drop_stream();
            "random_start": run_random_start();
            "drop_race": run_drop_race();
            "core_release": run_core_release();
            "cancel_reread": run_cancel_reread();
            "cancel_order": run_cancel_order();
            "cancel_free": run_cancel_free();
            "ring_restart": run_ring_restart();
            "core_generation": run_core_generation();
            "interpolator_limits": run_interpolator_limits();
            "cancel_dec_reset": run_cancel_dec_reset();
            "cancel_pairs": run_cancel_pairs();
            "cancel_spread": run_cancel_spread();
            default: abort_run($sformatf("unknown test '%s' in %s", name, run_name));
        endcase
    endtask

    // Split a run's tests at each '+'
    function automatic void split_tests(string names, ref string tests [$]);
        int first = 0;
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == "+") begin
                tests.push_back(names.substr(first, i - 1));
                first = i + 1;
            end
        end
    endfunction

    // Run selection. A run of several tests (+test=random_start+reset_core) takes them in order, each from a full
    // reset and with its own vectors, so only the first starts from the simulator's initial values.
    initial begin
        realtime period = 8.333;
        string tests [$];
        if ($value$plusargs("test=%s", run_name)) begin
        end
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("period_ns=%f", period)) begin
            core_half = period / 2.0;
        end
        for (int p = 0; p < 4; p++) begin
            dec_rd_en[p] = 1'b0;
            dec_rd_addr[p] = 8'd0;
            dec_wr_en[p] = 1'b0;
            dec_wr_addr[p] = 8'd0;
            dec_wr_data[p] = 16'd0;
            forced_done[p] = 1'b0;
            for (int s = 0; s < 3; s++) begin
                pipe_valid[p][s] = 1'b0;
                pipe_forced[p][s] = 1'b0;
                pipe_position[p][s] = 0;
            end
        end
        for (int k = 0; k < MAX_CANCELS; k++) begin
            lag_word_high[k] = 0;
        end

        // The first generation of an entry after power-up is whatever the table SRAM holds
        for (int i = 0; i < 256; i++) begin
            table_inst[i] = -1;
            table_gen_next[i] = -1;
        end

        split_tests(run_name, tests);
        foreach (tests[t]) begin
            if (t > 0) begin
                close_test();
                reset_bench();
            end
            test_name = tests[t];
            load_vectors(test_name);
            run_test(test_name);
        end
        finish_run();
    end

    function automatic string vector_file(string name);
        if (name.len() >= 5 && name.substr(0, 4) == "reset") begin
            return "resets";
        end
        if (name == "cancel_reread") begin
            return "drop_race";
        end
        if (name == "cancel_dec_reset") begin
            return "cancel_free";
        end
        return name;
    endfunction

    // Watchdog on simulated time
    initial begin
        #(2.0e6);
        abort_run("watchdog: 2 ms of simulated time");
    end

endmodule
