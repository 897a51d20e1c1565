// Testbench runs

    // Records of the reset vectors
    localparam int RESET_RECORDS = 120;
    localparam int RESET_PROBE = 22;
    localparam int SLOW_FIRST = 23;
    localparam int SLOW_CORE_STEPS = 24;
    localparam int STEP_FIRST = 47;
    localparam int CORE_RESET_STEPS = 36;

    // Re-encoded entry that the cancels of the core reset steps name
    localparam int STEP_ENTRY = 100;

    // Shared steps
    task automatic wait_word_boundary();
        int words = words_sent();
        while (words_sent() == words) begin
            @(negedge clk_smp);
        end
    endtask

    task automatic wait_until_free(int b, int cycles);
        longint limit = core_cycle + cycles;
        while (b_in_use[b]) begin
            if (core_cycle > limit) begin
                abort_run($sformatf("entry of burst %0d (index %0d) never freed", b, b_index[b]));
            end
            @(negedge clk_core);
        end
    endtask

    task automatic check_record_count(int bursts, int cancels);
        if (burst_total != bursts || cancel_total != cancels) begin
            abort_run($sformatf("vectors hold %0d bursts and %0d cancels, the run needs %0d and %0d", burst_total,
                                cancel_total, bursts, cancels));
        end
    endtask

    function automatic int cancel_word_low(int b, int first, int count);
        int sf = factor_of(b_def[b]);
        int c0 = burst_field(b_def[b], F_START) + first * sf;
        return (c0 - 4) >>> 1;
    endfunction

    // Sustained workload
    task automatic run_workload();
        int bursts [$];
        int heads [4];
        int per_partition [4];
        int fill = param_value(0);
        int sets;
        int next_cancel = 0;
        int overlapped = 0;
        bit canceller_idle = 1'b0;
        int finishes_before;
        int first_timed = -1;
        int last_timed = -1;
        longint span;
        longint limit;
        int figure;

        check_record_count(4 * NUM_CORR + 4, 16);
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        apply_lags();

        // Decode the bursts whose cancels run during the measurement
        progress($sformatf("filling the window to word %0d", fill));
        wait_words(fill - 200);
        for (int k = 0; k < 4; k++) begin
            heads[k] = send_burst(4 * NUM_CORR + k, 1'b1);
        end
        for (int k = 0; k < 4; k++) begin
            wait_done(heads[k], 20000);
        end
        for (int c = 0; c < cancel_total; c++) begin
            int b = heads[cancel_field(c, C_BURST) - 4 * NUM_CORR];
            for (int e = 0; e < cancel_field(c, C_ENCODED_COUNT); e++) begin
                write_encoded(b_part[b], (cancel_field(c, C_ENTRY) + e) % 256,
                              16'(vector[encoded_base + cancel_field(c, C_ENCODED) + e]));
            end
        end
        wait_writes();
        write_register(int'(REG_CONTROL), 0);
        wait_words(fill);
        smp_half = SMP_PERIOD / 2.0;
        progress("window full, clk_smp at 32.552 ns");

        // Enter every burst with dispatch held
        for (int d = 0; d < 4 * NUM_CORR; d++) begin
            bursts.push_back(send_burst(d, 1'b1));
        end
        foreach (bursts[k]) begin
            wait_accepted(bursts[k]);
        end
        check_table_used("bursts entered");

        // Start all correlators together
        for (int p = 0; p < 4; p++) begin
            measure_base[p] = ring_wr[p];
            measure_ring_packet[p] = -2;
        end
        finishes_before = finish_count;
        measure_step = burst_field(0, F_LENGTH);
        measure_on = 1'b1;
        write_register(int'(REG_CONTROL), 1);
        progress("dispatch enabled");

        // Keep up to four cancels outstanding until every burst is read
        limit = core_cycle + 60000;
        while (1) begin
            int outstanding = 0;
            bit done = 1'b1;
            for (int k = 0; k < cancel_count; k++) begin
                if (k_open[k]) begin
                    outstanding++;
                end
            end
            if (outstanding == 0 && measure_sets >= 1 && measure_sets < measure_step) begin
                canceller_idle = 1'b1;
            end
            if (outstanding < 4 && next_cancel < cancel_total) begin
                int b = heads[cancel_field(next_cancel, C_BURST) - 4 * NUM_CORR];
                send_cancel_record(next_cancel, b, 0, 1'b0);
                next_cancel++;
            end
            foreach (bursts[k]) begin
                if (!(b_closed[bursts[k]] && b_finished[bursts[k]])) begin
                    done = 1'b0;
                end
            end
            if (done && next_cancel == cancel_total && outstanding == 0) begin
                break;
            end
            if (core_cycle > limit) begin
                abort_run("workload did not complete");
            end
            @(negedge clk_core);
        end
        measure_on = 1'b0;
        for (int k = 0; k < cancel_count; k++) begin
            if (k_done_time[k] >= measure_time[0] && k_done_time[k] <= measure_time[measure_step - 1]) begin
                overlapped++;
            end
        end
        progress($sformatf("%0d of %0d cancels completed inside the measured part, %s", overlapped, cancel_count,
                           canceller_idle ? "with gaps between them" : "with one outstanding throughout"));
        if (canceller_idle) begin
            fail("the canceller went idle during the measured part of the workload");
        end
        progress($sformatf("%0d bursts despread and read", bursts.size()));

        // Check the spread over partitions
        for (int p = 0; p < 4; p++) begin
            per_partition[p] = 0;
        end
        foreach (bursts[k]) begin
            per_partition[b_part[bursts[k]]]++;
        end
        for (int p = 0; p < 4; p++) begin
            if (per_partition[p] != NUM_CORR) begin
                fail($sformatf("partition %0d despread %0d bursts, expected %0d", p, per_partition[p], NUM_CORR));
            end
        end

        // Symbol-set rate from the RING reports
        sets = measure_step;
        if (measure_sets < sets) begin
            fail($sformatf("only %0d of %0d complete symbol sets seen in RING reports", measure_sets, sets));
        end else begin
            // Time only sets completed before the first FINISH, while every correlator holds its burst. A set is
            // timed by its RING report only when that report directly follows its partition's previous RING report,
            // because any packet between them may have taken the link first and held the report back.
            for (int m = 0; m < sets; m++) begin
                bit active = measure_finishes[m] == finishes_before;
                string state = active ? "all correlators active" : "after a FINISH";
                if (!measure_direct[m]) begin
                    state = {state, ", another packet ahead of its report"};
                end
                if (m == 0) begin
                    progress($sformatf("symbol set 0 complete, %s", state));
                end else begin
                    progress($sformatf("symbol set %0d complete %0d cycles after set %0d, %s", m,
                                       measure_cycle[m] - measure_cycle[m - 1], m - 1, state));
                end
                if (active && measure_direct[m]) begin
                    if (first_timed < 0) begin
                        first_timed = m;
                    end
                    last_timed = m;
                end
            end

            // Take the mean over the timed sets, rounded up
            if (last_timed <= first_timed) begin
                fail("fewer than two symbol sets timed while all correlators are active");
            end else begin
                span = measure_cycle[last_timed] - measure_cycle[first_timed];
                figure = int'((span + last_timed - first_timed - 1) / (last_timed - first_timed));
                progress($sformatf("sets %0d to %0d timed, %0d cycles apart, mean %0d", first_timed, last_timed,
                                   span, figure));
                $display("FIGURE sf256_symbol_cycles %0d", figure);
            end
            $display("FIGURE workload_start_ns %0d", longint'(measure_time[0]));
            $display("FIGURE workload_end_ns %0d", longint'(measure_time[sets - 1]));
        end
        check_errors("workload");
    endtask

    // Real-time traffic with cancellation
    task automatic run_realtime();
        int heads [4];
        int stage [4];
        int final_burst;
        int dropped_burst;
        int fillers [NUM_CORR];
        int reuse = -1;
        bit drop_sent = 1'b0;
        longint limit;

        check_record_count(7 + NUM_CORR - 1, 7);
        power_up(SMP_PERIOD);
        check_defaults();
        apply_lags();
        lag_words = param_value(3);

        // The burst to be dropped enters first, so that it holds the lowest index
        dropped_burst = send_burst(5, 1'b1);
        b_expect_status[dropped_burst] = 2;
        wait_accepted(dropped_burst);

        // Short bursts occupy the dropped burst's partition while the factor-256 burst is placed
        wait_words(30);
        for (int k = 0; k < NUM_CORR - 1; k++) begin
            fillers[k] = send_burst(7 + k, 1'b1);
        end
        for (int k = 0; k < NUM_CORR - 1; k++) begin
            wait_accepted(fillers[k]);
        end
        final_burst = send_burst(4, 1'b1);
        wait_accepted(final_burst);
        for (int k = 0; k < NUM_CORR - 1; k++) begin
            wait_done(fillers[k], 20000);
        end
        for (int k = 0; k < 4; k++) begin
            stage[k] = 0;
        end

        limit = core_cycle + 80000;
        while (1) begin
            bit finished = 1'b1;
            @(negedge clk_core);
            if (core_cycle > limit) begin
                abort_run("real-time traffic did not complete");
            end

            // Announce each head burst ahead of its samples
            for (int k = 0; k < 4; k++) begin
                if (stage[k] == 0 && smp_count >= burst_field(k, F_ANNOUNCE)) begin
                    heads[k] = send_burst(k, 1'b1);
                    stage[k] = 1;
                    progress($sformatf("head burst %0d announced", k));
                end else if (stage[k] == 1 && b_closed[heads[k]] && b_finished[heads[k]]) begin
                    stage[k] = 2;
                end else if (stage[k] == 2) begin
                    int ready = 1;
                    for (int c = 0; c < cancel_total; c++) begin
                        if (cancel_field(c, C_BURST) == k && words_sent() < cancel_field(c, C_WORD_HIGH) + 4) begin
                            ready = 0;
                        end
                    end
                    if (ready) begin
                        for (int c = 0; c < cancel_total; c++) begin
                            if (cancel_field(c, C_BURST) == k) begin
                                lag_word_high[cancel_count] = cancel_field(c, C_WORD_HIGH);
                                send_cancel_record(c, heads[k], 0, 1'b1);
                            end
                        end
                        stage[k] = 3;
                        progress($sformatf("head burst %0d decoded, cancels sent", k));
                    end
                end
                if (stage[k] != 3) begin
                    finished = 1'b0;
                end
            end

            // Drop once two symbols are read, then reuse the index
            if (!drop_sent && b_next[dropped_burst] >= 2) begin
                send_drop(dropped_burst);
                drop_sent = 1'b1;
                progress("DROP sent");
            end
            if (drop_sent && reuse < 0 && !b_in_use[dropped_burst]) begin
                reuse = send_burst(6, 1'b1);
                progress("burst sent to reuse the dropped index");
            end
            if (reuse < 0 || !(b_closed[reuse] && b_finished[reuse])) begin
                finished = 1'b0;
            end
            if (!(b_closed[final_burst] && b_finished[final_burst])) begin
                finished = 1'b0;
            end
            if (!(b_closed[dropped_burst] && b_finished[dropped_burst])) begin
                finished = 1'b0;
            end
            for (int c = 0; c < cancel_count; c++) begin
                if (k_open[c]) begin
                    finished = 1'b0;
                end
            end
            if (finished) begin
                break;
            end
        end

        // Index reuse and attribution
        if (b_index[reuse] != b_index[dropped_burst]) begin
            fail($sformatf("the burst after the DROP took index %0d, not the freed %0d", b_index[reuse],
                           b_index[dropped_burst]));
        end
        progress($sformatf("factor-256 burst in partition %0d, head bursts in %0d %0d %0d %0d", b_part[final_burst],
                           b_part[heads[0]], b_part[heads[1]], b_part[heads[2]], b_part[heads[3]]));
        for (int k = 0; k < 4; k++) begin
            if (b_part[heads[k]] == b_part[final_burst]) begin
                progress($sformatf("note: head burst %0d shares the factor-256 burst's partition", k));
            end
        end
        check_errors("real time");
    endtask

    // Idle with samples arriving
    task automatic run_idle();
        longint packets_before;

        check_record_count(0, 0);
        power_up(SMP_PERIOD);

        // Write every read-only register and an unused address, then read them back
        write_register(int'(REG_ID), 0);
        write_register(int'(REG_CHIP_TIME), 32'hFFFFFFFF);
        write_register(int'(REG_TABLE_USED), 32'h1FF);
        write_register(8'h3F, 32'hFFFFFFFF);
        check_defaults();
        check_chip_time("after reset", 0);
        wait_words(24);
        wait_quiet(40);
        packets_before = out_packets;
        $display("FIGURE idle_start_ns %0d", longint'($realtime));
        wait_words(24 + 96);
        $display("FIGURE idle_end_ns %0d", longint'($realtime));
        if (out_packets != packets_before) begin
            fail($sformatf("%0d outbound packets while idle", out_packets - packets_before));
        end
        check_chip_time("idle", 0);
        check_table_used("idle");
        check_errors("idle");
    endtask

    // Core reset alone
    task automatic run_reset_core();
        int early [5];
        int stale_cancel_index;
        int stale_cancel_generation;
        int stale_drop_index;
        int stale_drop_generation;

        check_record_count(RESET_RECORDS, 2);
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        for (int k = 0; k < 5; k++) begin
            early[k] = send_burst(k, 1'b1);
        end
        for (int k = 0; k < 5; k++) begin
            wait_accepted(early[k]);
        end
        wait_done(early[0], 20000);
        stale_cancel_index = b_index[early[4]];
        stale_cancel_generation = b_gen[early[4]];
        stale_drop_index = b_index[early[3]];
        stale_drop_generation = b_gen[early[3]];

        // Loop the assertion over the core cycles of one sample word
        for (int k = 0; k < 12; k++) begin
            int d = 10 + k;
            int start = burst_field(d, F_START);
            int fresh;

            wait_words(start / 2 - 24);
            wait_word_boundary();
            wait_core(k);
            progress($sformatf("rst_core_n asserted %0d cycles after a sample word, %0d bursts in flight", k,
                               table_used()));
            pulse_core(int'(REG_ID), ID_VALUE, $sformatf("core reset %0d", k));
            fresh = send_burst(d, 1'b1);
            wait_accepted(fresh);

            // Stale references after the reset
            if (k == 0) begin
                send_refused_cancel(stale_cancel_index, stale_cancel_generation, 1'b0, 0, 1, 0, ERR_STALE);
                expected_errors[ERR_STALE]++;
                send_packet(drop_packet(stale_drop_index, stale_drop_generation), -1);
                expected_errors[ERR_RELEASE]++;
                send_packet(release_packet(0, 300), -1);
            end
            wait_done(fresh, 20000);
            check_chip_time($sformatf("after core reset %0d", k), restart_chip_seen);
        end
        check_errors("after the core resets");
        check_table_used("after the core resets");
        core_reset_steps();
    endtask

    // Core resets at each cycle of a cancel's written check, then every 56 cycles through its sweep, with a
    // second burst despreading. Each step first sends a cancel whose entry was never written, which must still be
    // checked and refused after the previous reset.
    task automatic core_reset_steps();
        int last;
        int checked;

        for (int p = 0; p < 4; p++) begin
            write_encoded(p, STEP_ENTRY, 16'h1B1B);
        end
        wait_writes();
        for (int k = 0; k < CORE_RESET_STEPS; k++) begin
            int offset = (k < 30) ? k : 56 * (k - 29);
            int held;
            int moving;
            int met;

            send_after_restart(STEP_FIRST + 2 * k, held);
            wait_done(held, 20000);
            checked = new_cancel(held, 0, 1);
            send_cancel(checked, cancel_packet(b_index[held], b_gen[held], 1'b0, 0, 1, STEP_ENTRY + 1, 0, 0));
            wait_cancel(checked, 3000);

            // Random settings and a held link or ring
            write_register(int'(REG_LAG256), 1 + int'($urandom % 4000));
            if ($urandom % 4 == 0) begin
                write_register(int'(REG_CONTROL), 0);
            end
            out_ready_mode = ($urandom % 3 == 0) ? 2 : 0;
            dec_read_enable[$urandom % 4] = ($urandom % 2 == 0);

            moving = send_burst(STEP_FIRST + 2 * k + 1, 1'b1);
            met = new_cancel(held, 0, 0);
            send_cancel(met, cancel_packet(b_index[held], b_gen[held], 1'b0, 0, 1, STEP_ENTRY, 0, 0));
            wait_inbound_empty();
            wait_core(offset);
            progress($sformatf("rst_core_n asserted %0d cycles after a CANCEL, %0s", offset,
                               k_open[met] ? "the cancel open" : "the cancel done"));
            pulse_core(int'(REG_LAG256), 32'd2048, $sformatf("core reset step %0d", k));
            out_ready_mode = 0;
            for (int p = 0; p < 4; p++) begin
                dec_read_enable[p] = 1'b1;
            end
            expect_register(int'(REG_CONTROL), 32'h1, 32'h1, "CONTROL after rst_core_n");
            expect_register(int'(REG_TABLE_USED), 32'h1FF, 32'd0, "TABLE_USED after rst_core_n");
        end

        // The written flags outlast every core reset
        send_after_restart(STEP_FIRST + 2 * CORE_RESET_STEPS, last);
        wait_done(last, 20000);
        checked = new_cancel(last, 0, 0);
        send_cancel(checked, cancel_packet(b_index[last], b_gen[last], 1'b0, 0, 1, STEP_ENTRY, 0, 0));
        wait_cancel(checked, 3000);
        check_chip_time("after the core reset steps", restart_chip_seen);
        check_errors("after the core reset steps");
    endtask

    // Send a burst that must start within the valid window after the last RESTART
    task automatic send_after_restart(int definition, output int b);
        if (burst_field(definition, F_START) < restart_chip_seen) begin
            abort_run($sformatf("record %0d starts at chip %0d, before the oldest valid chip %0d", definition,
                                burst_field(definition, F_START), restart_chip_seen));
        end
        b = send_burst(definition, 1'b1);
    endtask

    // Sample reset alone
    task automatic run_reset_smp();
        int bursts [5];
        int cancels [4];
        int old_index;
        int old_generation;
        int cancel_index;
        int cancel_generation;
        int waiting;
        int unread;

        check_record_count(RESET_RECORDS, 2);
        power_up(SMP_FAST_PERIOD);
        check_defaults();

        // Loop the assertion over the core cycles of one sample word, with settings that the reset must keep
        for (int k = 0; k < 10; k++) begin
            scramble_settings();
            write_register(int'(REG_CONTROL), 1);
            scrambled[2] = 1;
            calm_state();
            for (int j = 0; j < 5; j++) begin
                bursts[j] = send_burst(j, 1'b1);
            end
            for (int j = 0; j < 5; j++) begin
                wait_accepted(bursts[j]);
            end
            wait_done(bursts[0], 20000);

            // Start one cancel and queue three behind it in the same partition
            write_encoded(b_part[bursts[0]], 200, 16'h0000);
            wait_writes();
            for (int j = 0; j < 4; j++) begin
                cancels[j] = new_cancel(bursts[0], j, -1);
                send_cancel(cancels[j], cancel_packet(b_index[bursts[0]], b_gen[bursts[0]], 1'b0, j, 1, 200, 0, 0));
            end

            // Stop reading the rings, so that their contents and pointers must outlast the reset
            for (int p = 0; p < 4; p++) begin
                dec_read_enable[p] = 1'b0;
            end
            wait_words(70);
            wait_word_boundary();
            wait_core(k);
            old_index = b_index[bursts[4]];
            old_generation = b_gen[bursts[4]];
            cancel_index = b_index[bursts[0]];
            cancel_generation = b_gen[bursts[0]];
            waiting = 0;
            for (int j = 0; j < 4; j++) begin
                waiting += k_open[cancels[j]];
            end
            if (waiting < 2) begin
                abort_run($sformatf("only %0d of four cancels still open at the reset", waiting));
            end
            unread = 0;
            for (int p = 0; p < 4; p++) begin
                unread += int'(ring_wr[p] - ring_issue[p]);
            end
            if (unread == 0) begin
                abort_run("no reported ring entry is left unread at the reset");
            end
            progress($sformatf("rst_smp_n asserted %0d cycles after a sample word, %0d cancels open, %0d unread",
                               k, waiting, unread));

            // Queue stale DROPs that cross the restart, each counted once as a stale reference
            for (int j = 0; j < 8; j++) begin
                expected_errors[ERR_STALE]++;
                send_packet(drop_packet(250, 0), -1);
            end
            epoch++;
            abandon_all(1'b1);
            clear_table();
            expect_restart(2, 0, 0, 16);
            pulse_smp(RESET_MIN);
            wait_restart(3000);
            for (int p = 0; p < 4; p++) begin
                dec_read_enable[p] = 1'b1;
            end
            check_settings(1'b0, $sformatf("after sample reset %0d", k));
            send_refused_cancel(old_index, old_generation, 1'b0, 0, 1, 0, ERR_STALE);
            expected_errors[ERR_STALE]++;
            send_packet(drop_packet(old_index, old_generation), -1);
            send_refused_cancel(cancel_index, cancel_generation, 1'b0, 1, 1, 200, ERR_STALE);
            wait_words(8);
            check_chip_time($sformatf("after sample reset %0d", k), 0);
        end

        // Bursts and a cancel after the last reset
        write_register(int'(REG_LAG64), 512);
        write_register(int'(REG_LAG256), 2048);
        for (int j = 0; j < 5; j++) begin
            bursts[j] = send_burst(j, 1'b1);
        end
        for (int j = 0; j < 5; j++) begin
            wait_done(bursts[j], 20000);
        end
        write_encoded(b_part[bursts[0]], 200, 16'h0000);
        wait_writes();
        cancels[0] = new_cancel(bursts[0], 0, 0);
        send_cancel(cancels[0], cancel_packet(b_index[bursts[0]], b_gen[bursts[0]], 1'b0, 0, 1, 200, 0, 0));
        wait_cancel(cancels[0], 6000);
        check_errors("after the sample resets");
    endtask

    // Ring entries across a restart of the time base
    localparam int RING_RESTART_STEPS = 16;
    localparam realtime RING_RESTART_STEP = 10.0;

    function automatic longint ring_total();
        longint total = 0;
        for (int p = 0; p < 4; p++) begin
            total += ring_wr[p];
        end
        return total;
    endfunction

    function automatic int unreported_total();
        int total = 0;
        for (int p = 0; p < 4; p++) begin
            total += restart_unreported[p];
        end
        return total;
    endfunction

    // Restart the time base with rst_smp_n alone for the minimum length
    task automatic restart_time_base(int grace);
        epoch++;
        abandon_all(1'b1);
        clear_table();
        expect_restart(2, 0, 0, grace);
        pulse_smp(RESET_MIN);
    endtask

    // The RESTART gives each ring's write pointer after the flush. A burst's last entry written between the fall of
    // rst_smp_n and the FLUSH is covered by it and never reported by a RING packet, and neither are the entries
    // written while a held link keeps the RING packets back. The entries up to the RESTART's pointer are read and
    // must belong to the bursts that the restart ended, and the entries after it to the bursts sent after it.
    task automatic run_ring_restart();
        int probe;
        int held [$];
        int fresh [$];
        longint start_total;
        longint limit;
        realtime reference;
        int covered = 0;

        check_record_count(1 + 4 * NUM_CORR, 0);
        power_up(SMP_FAST_PERIOD);
        check_defaults();

        // Time the RING packet that reports the probe's last entry, from the release of rst_smp_n
        start_total = ring_total();
        probe = send_burst(0, 1'b1);
        limit = core_cycle + 20000;
        while (ring_total() < start_total + burst_field(0, F_LENGTH)) begin
            if (core_cycle > limit) begin
                abort_run("the probe's last entry was never reported");
            end
            @(negedge clk_core);
        end
        reference = $realtime - smp_released_at;
        wait_done(probe, 20000);
        progress($sformatf("probe's last entry reported %0.0f ns after the release of rst_smp_n", reference));
        restart_time_base(16);
        wait_restart(3000);

        // Assert rst_smp_n a step earlier in each trial
        for (int k = 0; k < RING_RESTART_STEPS; k++) begin
            realtime aim;
            probe = send_burst(0, 1'b1);
            wait_accepted(probe);
            aim = smp_released_at + reference - RING_RESTART_STEP * k;
            if (aim < $realtime) begin
                abort_run("the probe was accepted after the aimed reset");
            end
            #(aim - $realtime);
            restart_time_base(16);
            wait_restart(3000);
            if (unreported_total() > 0) begin
                covered++;
            end
            progress($sformatf("rst_smp_n %0.0f ns before the reference: the RESTART covers %0d entries that no RING packet reported",
                               RING_RESTART_STEP * k, unreported_total()));
        end
        progress($sformatf("%0d of %0d restarts covered entries that no RING packet had reported", covered,
                           RING_RESTART_STEPS));
        if (covered == 0) begin
            fail("no restart met an entry that no RING packet had reported");
        end

        // Bursts in every partition while desc_out_ready is low, then rst_smp_n. They are entered ahead of their
        // samples, right after the last restart.
        write_register(int'(REG_CONTROL), 0);
        for (int d = 1; d <= 4 * NUM_CORR; d++) begin
            held.push_back(send_burst(d, 1'b1));
        end
        foreach (held[k]) begin
            wait_accepted(held[k]);
        end
        out_ready_mode = 1;
        write_register(int'(REG_CONTROL), 1);
        wait_words((burst_field(4 * NUM_CORR, F_START) + 32) / 2);
        progress("rst_smp_n asserted with the link held and every partition despreading");
        restart_time_base(0);

        // Release the link after the reset. The packet that it held leaves ahead of the RESTART.
        restart_grace_cycle = core_cycle + 2;
        out_ready_mode = 0;
        wait_restart(3000);
        progress($sformatf("RESTART covers %0d, %0d, %0d and %0d unreported entries", restart_unreported[0],
                           restart_unreported[1], restart_unreported[2], restart_unreported[3]));
        for (int p = 0; p < 4; p++) begin
            if (restart_unreported[p] == 0) begin
                fail($sformatf("ring %0d: the RESTART covers no entry beyond the RING packets that the link held", p));
            end
        end

        // New bursts after the restart
        for (int d = 1; d <= 4; d++) begin
            fresh.push_back(send_burst(d, 1'b1));
        end
        foreach (fresh[k]) begin
            wait_done(fresh[k], 20000);
        end
        wait_quiet(100);
        check_errors("ring_restart");
        check_table_used("end");
    endtask

    // Decoder reset alone
    task automatic run_reset_dec();
        int early [5];
        int probe_first;
        int target_first;
        int probe_second;
        int target_second;
        int keeper;
        int moving [3];
        int keeper_partition;
        int target_partition;
        int check_address;
        logic [31:0] check_data;
        int cancel;
        int statuses [$];
        int offsets [$];
        int crossing = -1;
        realtime asserted;

        check_record_count(RESET_RECORDS, 2);
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        write_register(int'(REG_LAG64), 0);

        // Keep every ring entry until the first reset is over
        for (int p = 0; p < 4; p++) begin
            dec_release_enable[p] = 1'b0;
        end
        for (int k = 0; k < 5; k++) begin
            early[k] = send_burst(k, 1'b1);
        end
        target_first = send_burst(6, 1'b1);
        target_second = send_burst(8, 1'b1);
        keeper = send_burst(9, 1'b1);
        wait_done(target_first, 30000);
        wait_done(target_second, 30000);
        wait_done(keeper, 30000);
        for (int k = 0; k < 3; k++) begin
            moving[k] = send_burst(10 + k, 1'b1);
        end
        keeper_partition = b_part[keeper];
        target_partition = b_part[target_first];
        check_address = int'((ring_rd[keeper_partition] - 1 - ring_base[keeper_partition]) % 256);
        check_data = last_entry[keeper_partition];

        // Reset with bursts still despreading, settings written before it
        write_register(int'(REG_LAG256), 3000);
        progress("rst_dec_n asserted with bursts in flight");
        dec_hold = 1'b1;
        wait_dec(4);
        @(negedge clk_dec);
        #(2.0);
        asserted = $realtime;
        rst_dec_n = 1'b0;
        @(negedge clk_dec);
        #(1.0);
        force_read(keeper_partition, check_address);
        wait_forced(keeper_partition);
        if (forced_data[keeper_partition] !== 32'd0) begin
            fail($sformatf("ring read during rst_dec_n returns %h", forced_data[keeper_partition]));
        end
        @(negedge clk_dec);
        #(1.0);
        force_write(keeper_partition, 200, 16'hA5A5);

        // Release exactly the minimum length later, 2 ns after a falling edge. The write and read at the first edge
        // and the read at the second are ignored, the read at the third returns the entry.
        #(asserted + RESET_MIN - $realtime);
        rst_dec_n = 1'b1;
        forced_results[keeper_partition].delete();
        force_write(target_partition, cancel_field(0, C_ENTRY), 16'(vector[encoded_base + cancel_field(0, C_ENCODED)]));
        force_read(keeper_partition, check_address);
        for (int edge_count = 2; edge_count <= 3; edge_count++) begin
            @(negedge clk_dec);
            #(1.0);
            force_read(keeper_partition, check_address);
        end
        while (forced_results[keeper_partition].size() < 3) begin
            @(negedge clk_dec);
        end
        foreach (forced_results[keeper_partition][e]) begin
            logic [31:0] expected = (e < 2) ? 32'd0 : check_data;
            if (forced_results[keeper_partition][e] !== expected) begin
                fail($sformatf("ring read at edge %0d after rst_dec_n returns %h, expected %h", e + 1,
                               forced_results[keeper_partition][e], expected));
            end
        end
        dec_hold = 1'b0;
        expect_register(int'(REG_LAG64), 32'hFFF, 32'd0, "LAG64 after rst_dec_n");
        expect_register(int'(REG_LAG256), 32'hFFF, 32'd3000, "LAG256 after rst_dec_n");
        check_table_used("after rst_dec_n");
        for (int p = 0; p < 4; p++) begin
            dec_release_enable[p] = 1'b1;
        end

        // The writes during the reset and in the first cycle after it were ignored
        cancel = new_cancel(keeper, 0, 1);
        send_cancel(cancel, cancel_packet(b_index[keeper], b_gen[keeper], 1'b0, 0, 1, 200, 0, 0));
        wait_cancel(cancel, 6000);
        send_cancel_record(0, target_first, 1, 1'b0);
        wait_cancel(cancel_count - 1, 6000);

        // A cancel that ended with status 1 must have changed nothing
        probe_first = new_instance(5);
        b_state[probe_first] = B_SENT;
        b_variant[probe_first] = k_status[cancel_count - 1] != 0;
        send_packet(burst_packet(5, burst_field(5, F_START)), probe_first);
        wait_done(probe_first, 30000);
        ring_read_steps(keeper_partition, check_address, check_data);

        // Loop the release over the cycles of a decoder write
        for (int j = 0; j < 8; j++) begin
            int earlier;
            int later;
            dec_hold = 1'b1;
            wait_dec(3);
            @(negedge clk_dec);
            #(1.0);
            force_write(keeper_partition, 220 + j, 16'(j));
            repeat (j) @(negedge clk_dec);
            #(0.5 + 0.5 * j);
            rst_dec_n = 1'b0;
            #(RESET_MIN);
            rst_dec_n = 1'b1;
            repeat (j) begin
                @(negedge clk_dec);
                #(1.0);
            end
            force_write(keeper_partition, 210 + j, 16'(j));
            @(negedge clk_dec);
            @(negedge clk_dec);
            dec_hold = 1'b0;
            earlier = new_cancel(keeper, 1, 1);
            send_cancel(earlier, cancel_packet(b_index[keeper], b_gen[keeper], 1'b0, 1, 1, 220 + j, 0, 0));
            later = new_cancel(keeper, 2, (j < 2) ? 1 : 0);
            send_cancel(later, cancel_packet(b_index[keeper], b_gen[keeper], 1'b0, 2, 1, 210 + j, 0, 0));
            wait_cancel(earlier, 6000);
            wait_cancel(later, 6000);
        end
        progress("written flags checked across eight release positions");

        // Reset during the written check of a cancel
        send_cancel_record(1, target_second, -1, 1'b1);
        wait_inbound_empty();
        wait_core(3);
        dec_hold = 1'b1;
        rst_dec_n = 1'b0;
        #(RESET_MIN);
        rst_dec_n = 1'b1;
        wait_dec(3);
        dec_hold = 1'b0;
        wait_cancel(cancel_count - 1, 6000);
        progress($sformatf("cancel checked across rst_dec_n ended with status %0d", k_status[cancel_count - 1]));
        probe_second = new_instance(7);
        b_state[probe_second] = B_SENT;
        b_variant[probe_second] = k_status[cancel_count - 1] != 0;
        send_packet(burst_packet(7, burst_field(7, F_START)), probe_second);
        wait_done(probe_second, 30000);

        // Step the assertion across the written check of a zero-gain cancel, one core cycle at a time, then three
        for (int j = 0; j < 27; j++) begin
            offsets.push_back(j);
        end
        for (int j = 27; j <= 45; j += 3) begin
            offsets.push_back(j);
        end
        foreach (offsets[j]) begin
            int trial;
            int after;
            write_encoded(keeper_partition, 240, 16'h0F0F);
            wait_writes();
            dec_hold = 1'b1;
            wait_dec(4);
            trial = new_cancel(keeper, 3, -1);
            send_cancel(trial, cancel_packet(b_index[keeper], b_gen[keeper], 1'b0, 3, 1, 240, 0, 0));
            wait_inbound_empty();
            wait_core(offsets[j]);
            rst_dec_n = 1'b0;
            #(RESET_MIN);
            rst_dec_n = 1'b1;
            wait_dec(3);
            dec_hold = 1'b0;
            wait_cancel(trial, 6000);
            statuses.push_back(k_status[trial]);

            // The first check after the release finds its entry written
            write_encoded(keeper_partition, 241, 16'hF0F0);
            wait_writes();
            after = new_cancel(keeper, 4, 0);
            send_cancel(after, cancel_packet(b_index[keeper], b_gen[keeper], 1'b0, 4, 1, 241, 0, 0));
            wait_cancel(after, 6000);
        end

        // A reset before the check ends it with status 1, one after it has passed leaves status 0
        if (statuses[0] != 1) begin
            fail($sformatf("cancel with rst_dec_n asserted right behind it ended with status %0d", statuses[0]));
        end
        foreach (statuses[j]) begin
            if (statuses[j] == 0 && crossing < 0) begin
                crossing = j;
            end
            if (statuses[j] != 0 && crossing >= 0) begin
                fail($sformatf("status %0d with rst_dec_n %0d cycles after the cancel, status 0 at %0d cycles",
                               statuses[j], offsets[j], offsets[crossing]));
            end
        end
        if (crossing < 0) begin
            progress("every cancel in the sweep ended with status 1");
        end else begin
            progress($sformatf("rst_dec_n from %0d cycles after the cancel leaves its check passed",
                               offsets[crossing]));
        end

        for (int k = 0; k < 3; k++) begin
            wait_done(moving[k], 30000);
        end
        check_errors("after the decoder resets");
    endtask

    // Assert rst_dec_n for the minimum length at each phase of a ring read, from before the edge that takes the read
    // to after its data is taken. Data taken while the reset is low is 0, and the read at the third edge after the
    // release returns the entry again.
    task automatic ring_read_steps(int partition, int address, logic [31:0] entry);
        realtime asserted;
        dec_hold = 1'b1;
        wait_dec(4);
        for (int j = 0; j < 7; j++) begin
            realtime phase = -3.0 + 5.0 * j;
            bit low_when_taken;
            @(negedge clk_dec);
            #(1.0);
            force_read(partition, address);
            #(4.0 + phase);
            asserted = $realtime;
            rst_dec_n = 1'b0;
            wait_forced(partition);
            low_when_taken = phase < 25.0;
            if (forced_data[partition] !== (low_when_taken ? 32'd0 : entry)) begin
                fail($sformatf("ring read with rst_dec_n asserted %0.1f ns after its edge returns %h", phase,
                               forced_data[partition]));
            end
            #(asserted + RESET_MIN - $realtime);
            rst_dec_n = 1'b1;
            repeat (2) @(posedge clk_dec);
            @(negedge clk_dec);
            #(1.0);
            force_read(partition, address);
            wait_forced(partition);
            if (forced_data[partition] !== entry) begin
                fail($sformatf("ring read at the third edge after rst_dec_n returns %h, expected %h",
                               forced_data[partition], entry));
            end
        end
        dec_hold = 1'b0;
        progress("rst_dec_n stepped across a ring read");
    endtask

    // All resets together at their minimum length
    task automatic run_reset_all();
        int bursts [5];
        int order [3];

        check_record_count(RESET_RECORDS, 2);
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        for (int k = 0; k < 6; k++) begin
            int count = 1 + int'($urandom % 5);
            int core_word;
            bit core_first;
            realtime hold;

            // Random traffic
            for (int j = 0; j < count; j++) begin
                bursts[j] = send_burst(j, 1'b1);
            end
            for (int j = 0; j < count; j++) begin
                wait_accepted(bursts[j]);
            end
            dec_read_enable[$urandom % 4] = 1'b0;
            out_ready_mode = 2;
            wait_words(20 + int'($urandom % 60));
            wait_core(int'($urandom % 12));
            progress($sformatf("all resets asserted with %0d bursts in flight", count));

            // Assert in a random order within 60 ns
            dec_hold = 1'b1;
            assert_core();
            in_queue.delete();
            in_tag.delete();
            abandon_all(1'b0);
            clear_table();
            epoch++;
            expect_restart(3, 0, 0, 0);
            if (k > 0) #($urandom % 60);
            assert_smp();
            if (k > 0) #($urandom % 60);
            rst_dec_n = 1'b0;
            hold = RESET_MIN + ((k > 0) ? real'($urandom % 40) : 0.0);
            #(hold);
            clear_rings();
            out_ready_mode = 0;
            for (int p = 0; p < 4; p++) begin
                dec_read_enable[p] = 1'b1;
            end

            // Release together, or in a random order
            core_first = (k == 0) || ($urandom % 2 == 0);
            if (k == 0) begin
                @(posedge clk_smp);
                #(0.5);
                rst_core_n = 1'b1;
                rst_smp_n = 1'b1;
                smp_wait = 0;
                rst_dec_n = 1'b1;
                core_word = 0;
            end else if (core_first) begin
                rst_dec_n = 1'b1;
                rst_core_n = 1'b1;
                #(real'($urandom % 50));
                release_smp(0.5);
                smp_wait = 0;
                core_word = 0;
            end else begin
                release_smp(1.0);
                smp_wait = 0;
                #(real'($urandom % 50));
                core_word = words_sent();
                rst_core_n = 1'b1;
                rst_dec_n = 1'b1;
            end
            restart_chip_low = 0;
            restart_chip_high = 2 * (core_word + 3);
            dec_hold = 1'b0;
            wait_restart(3000);
            mark_ring_epoch();

            // A burst decoded after the resets
            if (!core_first) begin
                wait_words(core_word + 2);
            end
            bursts[0] = send_burst(0, 1'b1);
            if (core_word * 2 > burst_field(0, F_START) - 8) begin
                b_state[bursts[0]] = B_REJECTED;
                expected_errors[ERR_LATE]++;
            end else begin
                wait_done(bursts[0], 20000);
            end
            check_chip_time($sformatf("after reset set %0d", k), restart_chip_seen);
        end
        check_errors("after the reset sets");
        slow_resets();
    endtask

    // Each reset alone and all three together at exactly the minimum length, with clk_smp at its signed-off period.
    // The assertion steps through the core cycles that follow the last sample of a word, across its crossing.
    task automatic slow_resets();
        int probe;
        int cancel;

        progress("clk_smp at 32.552 ns");
        for (int k = 0; k < SLOW_CORE_STEPS; k++) begin
            for (int p = 0; p < 4; p++) begin
                write_encoded(p, STEP_ENTRY, 16'h2D2D);
            end
            wait_writes();
            scramble_settings();
            slow_align(k);
            progress($sformatf("all resets asserted %0d cycles after a sample word", k));
            pulse_core(int'(REG_LAG64), 32'd512, $sformatf("all resets %0d", k), 1'b1);
            calm_state();
            check_defaults();

            // The written flags went with rst_dec_n
            read_probe(probe);
            cancel = new_cancel(probe, 0, 1);
            send_cancel(cancel, cancel_packet(b_index[probe], b_gen[probe], 1'b0, 0, 1, STEP_ENTRY, 0, 0));
            wait_cancel(cancel, 3000);
        end

        // rst_core_n alone keeps the time base
        for (int k = 0; k < SLOW_CORE_STEPS; k++) begin
            scramble_settings();
            slow_align(k);
            progress($sformatf("rst_core_n asserted %0d cycles after a sample word", k));
            pulse_core(int'(REG_LAG64), 32'd512, $sformatf("slow core reset %0d", k));
            calm_state();
            check_settings(1'b1, $sformatf("slow core reset %0d", k));
            expect_register(int'(REG_TABLE_USED), 32'h1FF, 32'd0, "TABLE_USED after rst_core_n");
            smp_half = SMP_FAST_PERIOD / 2.0;
            send_after_restart(SLOW_FIRST + k, probe);
            wait_done(probe, 20000);
            check_chip_time($sformatf("after slow core reset %0d", k), restart_chip_seen);
        end

        // rst_smp_n alone keeps the settings and answers a read across it
        for (int k = 0; k < SLOW_CORE_STEPS; k++) begin
            logic [31:0] data;
            scramble_settings();
            slow_align(k);
            progress($sformatf("rst_smp_n asserted %0d cycles after a sample word", k));
            post_read(int'(REG_LAG256));
            epoch++;
            abandon_all(1'b1);
            clear_table();
            expect_restart(2, 0, 0, 16);
            pulse_smp(RESET_MIN);
            wait_restart(3000);
            wait_read(data);
            if (data !== 32'(scrambled[1])) begin
                fail($sformatf("LAG256 read across rst_smp_n returns %0d, expected %0d", data, scrambled[1]));
            end
            calm_state();
            check_settings(1'b0, $sformatf("slow sample reset %0d", k));
            write_register(int'(REG_CONTROL), 1);
            read_probe(probe);
        end
        check_errors("after the slow resets");
    endtask

    // Set clk_smp to its signed-off period and wait for the cycle after a sample word. The fast period returns four
    // clk_smp cycles after the release of a reset that starts now, once the release has crossed.
    task automatic slow_align(int offset);
        smp_half = SMP_PERIOD / 2.0;
        wait_word_boundary();
        wait_core(offset);
        fork
            begin
                #(RESET_MIN + 4.0 * SMP_PERIOD);
                smp_half = SMP_FAST_PERIOD / 2.0;
            end
        join_none
    endtask

    // Despread the one-symbol probe after a restart of the time base, with samples at the fast period
    task automatic read_probe(output int b);
        smp_half = SMP_FAST_PERIOD / 2.0;
        send_after_restart(RESET_PROBE, b);
        wait_done(b, 20000);
    endtask

    // Random settings, a held link and a held ring
    int scrambled [3];

    task automatic scramble_settings();
        scrambled[0] = int'($urandom % 4096);
        scrambled[1] = int'($urandom % 4096);
        scrambled[2] = int'($urandom % 2);
        write_register(int'(REG_LAG64), scrambled[0]);
        write_register(int'(REG_LAG256), scrambled[1]);
        write_register(int'(REG_CONTROL), scrambled[2]);
        out_ready_mode = ($urandom % 3 == 0) ? 2 : 0;
        dec_read_enable[$urandom % 4] = ($urandom % 2 == 0);
    endtask

    task automatic calm_state();
        out_ready_mode = 0;
        for (int p = 0; p < 4; p++) begin
            dec_read_enable[p] = 1'b1;
        end
    endtask

    // Settings after a reset: the defaults, or the values last written
    task automatic check_settings(bit cleared, string where);
        expect_register(int'(REG_LAG64), 32'hFFF, cleared ? 32'd512 : 32'(scrambled[0]), {"LAG64 ", where});
        expect_register(int'(REG_LAG256), 32'hFFF, cleared ? 32'd2048 : 32'(scrambled[1]), {"LAG256 ", where});
        expect_register(int'(REG_CONTROL), 32'h1, cleared ? 32'd1 : 32'(scrambled[2]), {"CONTROL ", where});
    endtask

    // Table limits, late and overwritten bursts, expiry
    task automatic run_errors_table();
        int long_burst;
        int overwritten;
        int shorts [254];
        int again [256];
        int chosen [$];
        int partition;
        int cancel;
        int long_cancel;
        int stop;
        logic [31:0] used;
        logic [63:0] packet;

        check_record_count(513, 2);
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        write_register(int'(REG_LAG64), 4095);

        // A burst longer than the window, then one that will be overwritten
        long_burst = send_burst(0, 1'b1);
        wait_accepted(long_burst);
        b_expect_status[long_burst] = 2;
        overwritten = send_burst(1, 1'b1);
        b_expect_status[overwritten] = 1;
        wait_accepted(overwritten);

        // Fill the table
        wait_words(150);
        for (int k = 0; k < 254; k++) begin
            shorts[k] = send_burst(2 + k, 1'b1);
        end
        for (int k = 0; k < 254; k++) begin
            wait_accepted(shorts[k]);
        end
        progress("table full");
        send_bad_burst(burst_packet(512, 2 * words_sent()), ERR_FULL);

        // Late descriptors
        packet = burst_packet(256, (2 * words_sent() + 5000) & 16'hFFFF);
        send_bad_burst(packet, ERR_LATE);
        packet = burst_packet(256, 16'hFFFF - 199);
        send_bad_burst(packet, ERR_LATE);

        // Malformed packets
        packet = burst_packet(257, burst_field(257, F_START));
        packet[43:42] = 2'd3;
        send_bad_burst(packet, ERR_BAD);
        packet = burst_packet(257, burst_field(257, F_START));
        packet[13:6] = 8'd0;
        send_bad_burst(packet, ERR_BAD);
        send_bad_burst({2'd3, 62'd0}, ERR_BAD);
        packet = 64'd0;
        packet[63:62] = IN_COMMAND;
        packet[61:60] = 2'd3;
        send_bad_burst(packet, ERR_BAD);
        check_errors("refused descriptors");
        check_table_used("full table");
        for (int k = 0; k < 254; k++) begin
            wait_done(shorts[k], 20000);
        end

        // Cancel spans once the long burst has shown its partition
        wait_words(2400);
        partition = b_part[long_burst];
        if (partition < 0) begin
            abort_run("the long burst has given no symbol by word 2400");
        end
        send_refused_cancel(b_index[long_burst], b_gen[long_burst], 1'b0, 0, 16, 0, ERR_CANCEL);
        send_cancel_record(1, long_burst, 0, 1'b1);
        long_cancel = cancel_count - 1;
        wait_core(100);

        // Seven cancels wait behind it, so eight are outstanding and the next is refused
        for (int k = 0; k < 254 && chosen.size() < 8; k++) begin
            if (b_part[shorts[k]] == partition) begin
                chosen.push_back(shorts[k]);
            end
        end
        if (chosen.size() < 8) begin
            abort_run("fewer than eight short bursts share the long burst's partition");
        end
        for (int k = 0; k < 8; k++) begin
            write_encoded(partition, 4 + k, 16'(k));
        end
        wait_writes();
        for (int k = 0; k < 7; k++) begin
            cancel = new_cancel(chosen[k], 0, 0);
            send_cancel(cancel, cancel_packet(b_index[chosen[k]], b_gen[chosen[k]], 1'b0, 0, 1, 4 + k, 0, 0));
        end
        send_refused_cancel(b_index[chosen[7]], b_gen[chosen[7]], 1'b0, 0, 1, 11, ERR_CANCEL);

        // Drop two bursts whose cancels wait and release their ring. Their entries stay in use, so the table
        // stays full and the queued cancels still count against the limit of eight.
        progress("DROP of two bursts whose cancels wait behind the long cancel");
        send_drop(chosen[0]);
        send_drop(chosen[1]);
        send_packet(release_packet(partition, (ring_rel[partition] - ring_base[partition]) % 512), -1);
        send_bad_burst(burst_packet(512, 2 * words_sent()), ERR_FULL);
        send_refused_cancel(b_index[chosen[7]], b_gen[chosen[7]], 1'b0, 0, 1, 11, ERR_CANCEL);
        read_register(int'(REG_TABLE_USED), used);
        if (!k_open[long_cancel]) begin
            fail("the long cancel ended before the DROPs behind it were checked");
        end
        if (int'(used[8:0]) != 256) begin
            fail($sformatf("TABLE_USED %0d after DROPs of bursts with waiting cancels, expected 256", used[8:0]));
        end
        for (int k = 0; k < cancel_count; k++) begin
            wait_cancel(k, 8000);
        end
        for (int k = 0; k < 2; k++) begin
            if (b_in_use[chosen[k]]) begin
                fail($sformatf("dropped index %0d still in use after its cancel ended", b_index[chosen[k]]));
            end
        end
        check_table_used("dropped bursts freed by their cancels");
        progress("cancel queue limit checked");

        // A cancel too old to finish before the writer reaches it
        wait_words(cancel_word_low(shorts[253], 0, 1) + 3584 + 4);
        send_refused_cancel(b_index[shorts[253]], b_gen[shorts[253]], 1'b0, 0, 1, 30, ERR_CANCEL);
        check_errors("refused cancels");

        // Let the never-decoded bursts expire, stopping the samples one word before the last four do
        progress("waiting for the short bursts to expire");
        stop = burst_field(b_def[shorts[250]], F_LAST_WORD) + WINDOW_WORDS;
        wait_words(stop);
        smp_enable = 1'b0;
        if (smp_count != 4 * stop) begin
            abort_run($sformatf("sample stream stopped at sample %0d, expected %0d", smp_count, 4 * stop));
        end
        for (int k = 0; k < 250; k++) begin
            wait_until_free(shorts[k], 40000);
        end
        wait_until_free(overwritten, 40000);

        // Expire the last four one at a time behind a held link
        for (int k = 250; k < 254; k++) begin
            expire_held(shorts[k]);
        end
        smp_enable = 1'b1;
        if (!b_in_use[long_burst]) begin
            fail("the long burst lost its entry");
        end
        check_table_used("after expiry");

        // 255 more bursts fill the table again, the long burst keeps its index
        for (int k = 0; k < 255; k++) begin
            again[k] = send_burst(256 + k, 1'b1);
        end
        for (int k = 0; k < 255; k++) begin
            wait_accepted(again[k]);
        end
        void'(send_burst(511, 1'b0));
        expected_errors[ERR_FULL]++;
        send_drop(long_burst);
        wait_until_free(long_burst, 20000);
        again[255] = send_burst(511, 1'b1);
        wait_accepted(again[255]);
        if (b_index[again[255]] != b_index[long_burst]) begin
            fail($sformatf("the burst after the DROP took index %0d, expected %0d", b_index[again[255]],
                           b_index[long_burst]));
        end
        for (int k = 0; k < 256; k++) begin
            wait_done(again[k], 20000);
        end
        check_errors("after expiry");
        check_table_used("end");
    endtask

    // Expiry of one burst while the link is held
    task automatic expire_held(int b);
        int expiry_word = burst_field(b_def[b], F_LAST_WORD) + WINDOW_WORDS + 1;
        longint released;
        longint latency;

        // Hold the link behind two ERROR packets
        out_ready_mode = 1;
        send_bad_burst({2'd3, 62'd0}, ERR_BAD);
        wait_inbound_empty();
        wait_core(20);
        send_bad_burst({2'd3, 62'd0}, ERR_BAD);
        wait_inbound_empty();

        // Write the word that overwrites the burst's last word, then keep the link held
        smp_enable = 1'b1;
        wait_words(expiry_word);
        smp_enable = 1'b0;
        wait_core(2000);

        // Release the link. The report has waited as a flag and must leave right behind the two ERROR packets.
        released = core_cycle;
        out_cycles.delete();
        out_kinds.delete();
        out_record = 1'b1;
        out_ready_mode = 0;
        while (!b_expired[b]) begin
            if (core_cycle > released + 4000) begin
                abort_run($sformatf("no EXPIRED for index %0d generation %0d after the link was released",
                                    b_index[b], b_gen[b]));
            end
            @(negedge clk_core);
        end
        latency = core_cycle - released;
        out_record = 1'b0;
        progress($sformatf("index %0d generation %0d expired behind a held link, reported %0d cycles after the release",
                           b_index[b], b_gen[b], latency));

        // A decision taken only after the release would leave a gap behind the second ERROR, since the scan needs
        // five cycles from its state read to decide
        if (out_kinds.size() != 3 || out_kinds[0] != int'(OUT_ERROR) || out_kinds[1] != int'(OUT_ERROR) ||
            out_kinds[2] != int'(OUT_EXPIRED) || out_cycles[2] - out_cycles[1] > 2) begin
            fail($sformatf("EXPIRED for index %0d is not the packet right behind the two held ERROR packets (%0d packets after the release)",
                           b_index[b], out_kinds.size()));
        end
        if (latency > EXPIRY_LATENCY) begin
            fail($sformatf("EXPIRED for index %0d came %0d cycles after the link was released, limit %0d", b_index[b],
                           latency, EXPIRY_LATENCY));
        end
    endtask

    // Cancel checks, stale references and malformed packets
    task automatic run_errors_cancel();
        int segmented;
        int probes [2];
        int saturation_probes [2];
        int dropped;
        int plain_first;
        int plain_second;
        int head;
        int cancel;
        int held;
        int held_partition;
        logic [31:0] used;
        logic [63:0] packet;

        check_record_count(10, 4);
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        apply_lags();
        segmented = send_burst(0, 1'b1);
        dropped = send_burst(3, 1'b1);
        plain_first = send_burst(4, 1'b1);
        plain_second = send_burst(5, 1'b1);
        head = send_burst(6, 1'b1);
        wait_accepted(head);

        // A second register read while one is outstanding
        out_ready_mode = 1;
        wait_core(4);
        post_read(int'(REG_ID));
        send_packet(config_packet(1'b0, int'(REG_LAG16), 0), -1);
        expected_errors[ERR_READ]++;
        wait_inbound_empty();
        wait_core(40);
        out_ready_mode = 0;
        while (!read_done) begin
            @(negedge clk_core);
        end
        if (read_value !== ID_VALUE) begin
            fail($sformatf("register read under a held link returns %h", read_value));
        end

        // Malformed packets and references to unused entries
        send_bad_burst({2'd3, 62'd0}, ERR_BAD);
        packet = 64'd0;
        packet[63:62] = IN_COMMAND;
        packet[61:60] = 2'd3;
        send_bad_burst(packet, ERR_BAD);
        send_refused_cancel(200, 0, 1'b0, 0, 1, 0, ERR_STALE);
        expected_errors[ERR_STALE]++;
        send_packet(drop_packet(201, 0), -1);

        // Refused cancels once the segmented burst is despread
        wait_done(segmented, 30000);
        if (words_sent() + 8 > cancel_word_low(head, 0, 4) + 64) begin
            abort_run("the head burst's samples arrived before its cancel could be refused");
        end
        send_refused_cancel(b_index[segmented], b_gen[segmented], 1'b0, 0, 0, 0, ERR_CANCEL);
        send_refused_cancel(b_index[segmented], b_gen[segmented], 1'b0, 10, 5, 0, ERR_CANCEL);
        send_refused_cancel(b_index[segmented], (b_gen[segmented] + 1) % 16, 1'b0, 0, 1, 0, ERR_STALE);
        send_refused_cancel(b_index[head], b_gen[head], 1'b0, 0, 4, 0, ERR_CANCEL);
        check_errors("refused packets");

        // Two segments, the last one possibly served after the other
        send_cancel_record(0, segmented, 0, 1'b1);
        send_cancel_record(1, segmented, 0, 1'b1);
        wait_cancel(cancel_count - 2, 20000);
        wait_cancel(cancel_count - 1, 20000);
        wait_quiet(50);
        send_refused_cancel(b_index[segmented], b_gen[segmented], 1'b0, 0, 3, 100, ERR_STALE);

        // Probes over the cancelled span
        probes[0] = send_burst(1, 1'b1);
        probes[1] = send_burst(2, 1'b1);
        wait_done(probes[0], 30000);
        wait_done(probes[1], 30000);
        progress("segmented cancel checked by two probes");

        // DROP while a cancel of the burst is pending
        wait_done(dropped, 30000);
        send_cancel_record(2, dropped, 0, 1'b1);
        send_drop(dropped);
        wait_cancel(cancel_count - 1, 20000);
        wait_until_free(dropped, 2000);
        wait_quiet(50);
        send_refused_cancel(b_index[dropped], b_gen[dropped], 1'b0, 0, 1, 120, ERR_STALE);

        // Probes over the dropped burst, whose cancel saturates the replica and the window
        for (int k = 0; k < 2; k++) begin
            saturation_probes[k] = send_burst(7 + k, 1'b1);
        end
        for (int k = 0; k < 2; k++) begin
            wait_done(saturation_probes[k], 30000);
        end
        progress("saturated cancel checked by two probes");

        // References after a DROP and after a last segment
        wait_done(plain_first, 30000);
        send_drop(plain_first);
        wait_quiet(50);
        send_refused_cancel(b_index[plain_first], b_gen[plain_first], 1'b0, 0, 1, 0, ERR_STALE);
        expected_errors[ERR_STALE]++;
        send_packet(drop_packet(b_index[plain_first], b_gen[plain_first]), -1);
        wait_done(plain_second, 30000);
        write_encoded(b_part[plain_second], 130, 16'h0000);
        wait_writes();
        cancel = new_cancel(plain_second, 0, 0);
        b_last[plain_second] = 1'b1;
        send_cancel(cancel, cancel_packet(b_index[plain_second], b_gen[plain_second], 1'b1, 0, 2, 130, 0, 0));
        wait_cancel(cancel, 20000);
        wait_quiet(50);
        send_refused_cancel(b_index[plain_second], b_gen[plain_second], 1'b0, 0, 1, 130, ERR_STALE);
        wait_done(head, 30000);

        // Keep the ring entries of the next burst unreleased until its cancel runs
        for (int p = 0; p < 4; p++) begin
            dec_release_enable[p] = 1'b0;
        end
        held = send_burst(9, 1'b1);
        wait_done(held, 30000);
        held_partition = b_part[held];

        // Send a DROP, a RELEASE and a stale CANCEL while the burst's own 516-word cancel runs
        send_cancel_record(3, held, 0, 1'b1);
        cancel = cancel_count - 1;
        wait_inbound_empty();
        wait_core(300);
        if (!k_open[cancel]) begin
            abort_run("the long cancel ended within 300 cycles, so its DROP could not be checked");
        end
        progress($sformatf("DROP of index %0d with its cancel in progress", b_index[held]));
        send_drop(held);
        ring_rel[held_partition] = ring_rd[held_partition];
        send_packet(release_packet(held_partition, (ring_rel[held_partition] - ring_base[held_partition]) % 512), -1);
        send_refused_cancel(b_index[held], b_gen[held], 1'b0, 0, 1, 160, ERR_STALE);
        read_register(int'(REG_TABLE_USED), used);
        if (!k_open[cancel]) begin
            fail("the long cancel ended before TABLE_USED was read behind its DROP");
        end
        if (int'(used[8:0]) != table_used()) begin
            fail($sformatf("TABLE_USED %0d with a dropped burst's cancel in progress, expected %0d", used[8:0],
                           table_used()));
        end
        for (int p = 0; p < 4; p++) begin
            dec_release_enable[p] = 1'b1;
        end

        // Expect the entry freed by the CANCEL_DONE, not by the DROP
        wait_cancel(cancel, 20000);
        if (b_in_use[held]) begin
            fail("the dropped burst still holds its entry after its cancel ended");
        end
        check_table_used("dropped burst's cancel ended");
        check_errors("stale references");
        check_table_used("end");
    endtask

    // Full ring, held egress and a full table
    task automatic run_errors_link();
        int first [96];
        int second [208];
        longint limit;
        longint start_cycle;
        longint offered;
        longint taken;
        int waiting;

        check_record_count(256, 0);
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        wait_words(300);

        // Partition 0 reads its ring but frees nothing
        dec_release_enable[0] = 1'b0;
        for (int k = 0; k < 4 * NUM_CORR; k++) begin
            first[k] = send_burst(k, 1'b1);
        end
        for (int k = 0; k < 4 * NUM_CORR; k++) begin
            wait_accepted(first[k]);
        end
        limit = core_cycle + 30000;
        while (ring_wr[0] - ring_rel[0] < RING_ENTRIES || ring_rd[0] < ring_wr[0]) begin
            if (core_cycle > limit) begin
                abort_run($sformatf("ring 0 holds %0d entries and does not fill", ring_wr[0] - ring_rel[0]));
            end
            @(negedge clk_core);
        end
        progress("ring 0 full");

        // The other partitions go on
        for (int k = 0; k < 4 * NUM_CORR; k++) begin
            if (b_part[first[k]] != 0) begin
                wait_done(first[k], 30000);
            end
        end
        waiting = 0;
        for (int k = 0; k < 4 * NUM_CORR; k++) begin
            if (b_part[first[k]] == 0) begin
                waiting++;
                if (b_finished[first[k]]) begin
                    fail($sformatf("burst index %0d finished in partition 0 with its ring full", b_index[first[k]]));
                end
            end
        end
        if (waiting != NUM_CORR) begin
            fail($sformatf("%0d bursts wait in partition 0, expected %0d", waiting, NUM_CORR));
        end

        // Fill the table, partition 1 holds its ring entries
        dec_release_enable[1] = 1'b0;
        for (int k = 0; k < 256 - 4 * NUM_CORR; k++) begin
            second[k] = send_burst(4 * NUM_CORR + k, 1'b1);
        end
        for (int k = 0; k < 256 - 4 * NUM_CORR; k++) begin
            wait_done(second[k], 30000);
        end
        check_table_used("table full");
        void'(send_burst(64, 1'b0));
        expected_errors[ERR_FULL]++;
        check_errors("table full");

        // Egress held for 10,000 cycles while RELEASE packets free ring 0
        progress("desc_out_ready held low");
        out_ready_mode = 1;
        start_cycle = core_cycle;
        offered = in_offered_cycles;
        taken = in_taken;
        for (int r = 0; r < 200; r++) begin
            ring_rel[0]++;
            send_packet(release_packet(0, (ring_rel[0] - ring_base[0]) % 512), -1);
            if (r % 40 == 0) begin
                void'(send_burst(64 + r / 40, 1'b0));
                expected_errors[ERR_FULL]++;
            end
            wait_core(45);
        end
        post_read(int'(REG_TABLE_USED));
        while (core_cycle - start_cycle < 10000) begin
            @(negedge clk_core);
        end
        if (4 * (in_taken - taken) + 8 < in_offered_cycles - offered) begin
            fail($sformatf("inbound link took %0d packets in %0d offered cycles while egress was held",
                           in_taken - taken, in_offered_cycles - offered));
        end
        out_ready_mode = 0;
        progress("desc_out_ready high again");
        while (!read_done) begin
            @(negedge clk_core);
        end
        if (int'(read_value[8:0]) != 256) begin
            fail($sformatf("TABLE_USED read under a held link is %0d", read_value[8:0]));
        end

        // Ring 0 drains and its bursts complete
        dec_release_enable[0] = 1'b1;
        for (int k = 0; k < 4 * NUM_CORR; k++) begin
            wait_done(first[k], 40000);
        end

        // RELEASE after the bursts' entries were freed
        for (int k = 0; k < 256 - 4 * NUM_CORR; k++) begin
            if (b_part[second[k]] == 1) begin
                send_drop(second[k]);
            end
        end
        check_table_used("partition 1 bursts dropped");
        dec_release_enable[1] = 1'b1;
        check_errors("end");
    endtask

    // Cancels in every partition, checked through later despreading
    task automatic run_cancels();
        int total = 4 * NUM_CORR;
        int victims [$];
        int targets [$];
        int probes [$];
        int refused [4];
        int reset_cancels [4];
        int order [$];
        int next_cancel = 0;
        int latest = 0;
        longint limit;

        check_record_count(2 * total + 4, total);
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        apply_lags();

        // Fill every correlator with bursts ahead of their samples, then drop them all
        write_register(int'(REG_CONTROL), 0);
        for (int k = 0; k < total; k++) begin
            victims.push_back(send_burst(k, 1'b1));
            b_expect_status[victims[k]] = 2;
        end
        foreach (victims[k]) begin
            wait_accepted(victims[k]);
        end
        write_register(int'(REG_CONTROL), 1);
        wait_core(1000);
        foreach (victims[k]) begin
            send_drop(victims[k]);
        end
        foreach (victims[k]) begin
            wait_done(victims[k], 20000);
        end
        count_partitions(victims, "dropped bursts");
        progress("every correlator stopped by DROP");

        // DROP of a waiting burst, then at each cycle offset from the dispatch enable
        for (int gap = -1; gap < 4; gap++) begin
            int b;
            write_register(int'(REG_CONTROL), 0);
            b = send_burst(gap + 1, 1'b1);
            b_expect_status[b] = 2;
            wait_accepted(b);
            if (gap < 0) begin
                send_drop(b);
            end
            send_packet(config_packet(1'b1, int'(REG_CONTROL), 1), -1);
            while (in_queue.size() > 0) begin
                @(negedge clk_core);
            end
            if (gap >= 0) begin
                repeat (gap) @(negedge clk_core);
                send_drop(b);
            end
            wait_until_free(b, 4000);

            // A burst that never reached a correlator leaves no ring entry
            wait_core(200);
            if (!b_closed[b]) begin
                b_closed[b] = 1'b1;
                b_unstarted[b] = 1'b1;
            end
            progress($sformatf("DROP %0d cycles after the dispatch enable: FINISH status %0d, %0s abort entry", gap,
                               b_status[b], b_aborted[b] ? "with" : "no"));
        end

        // DROP right behind its BURST, before the ACCEPT, at each cycle offset
        for (int gap = 0; gap < 12; gap++) begin
            int b = new_instance(10 + gap);
            int index = 0;
            while (table_inst[index] >= 0) begin
                index++;
            end
            if (table_gen_next[index] < 0) begin
                abort_run($sformatf("generation of free index %0d is not known", index));
            end
            b_state[b] = B_SENT;
            b_expect_status[b] = 2;
            send_packet(burst_packet(10 + gap, burst_field(10 + gap, F_START)), b);
            while (in_queue.size() > 0) begin
                @(negedge clk_core);
            end
            repeat (gap) @(negedge clk_core);
            b_drop[b] = 1'b1;
            send_packet(drop_packet(index, table_gen_next[index]), -1);
            wait_accepted(b);
            if (b_index[b] != index) begin
                fail($sformatf("burst took index %0d, not the lowest free index %0d", b_index[b], index));
            end
            try_free(b);
            wait_until_free(b, 4000);
            wait_core(200);
            if (!b_closed[b]) begin
                b_closed[b] = 1'b1;
                b_unstarted[b] = 1'b1;
            end
            progress($sformatf("DROP %0d cycles after its BURST: FINISH status %0d, %0s abort entry", gap,
                               b_status[b], b_aborted[b] ? "with" : "no"));
        end

        // Targets take every correlator again, once the latest start lies inside the window. Send them one at a
        // time, so that the factor order of the scheduler does not group them by partition.
        for (int k = 0; k < total; k++) begin
            latest = (burst_field(total + k, F_START) > latest) ? burst_field(total + k, F_START) : latest;
        end
        wait_words((latest - 4000) / 2);
        for (int k = 0; k < total; k++) begin
            targets.push_back(send_burst(total + k, 1'b1));
            wait_accepted(targets[k]);
            wait_core(40);
        end
        foreach (targets[k]) begin
            wait_done(targets[k], 80000);
        end
        count_partitions(targets, "targets");
        for (int p = 0; p < 4; p++) begin
            string factors = "";
            foreach (targets[k]) begin
                if (b_part[targets[k]] == p) begin
                    factors = {factors, $sformatf(" %0d", factor_of(b_def[targets[k]]))};
                end
            end
            progress($sformatf("partition %0d despread targets of factor%s", p, factors));
        end

        // Write each target's entries in its own partition
        for (int c = 0; c < cancel_total; c++) begin
            int b = targets[cancel_field(c, C_BURST) - total];
            for (int e = 0; e < cancel_field(c, C_ENCODED_COUNT); e++) begin
                write_encoded(b_part[b], (cancel_field(c, C_ENTRY) + e) % 256,
                              16'(vector[encoded_base + cancel_field(c, C_ENCODED) + e]));
            end
        end
        wait_writes();

        // One cancel per partition whose last entry was never written
        for (int p = 0; p < 4; p++) begin
            refused[p] = -1;
        end
        for (int c = 0; c < cancel_total; c++) begin
            int b = targets[cancel_field(c, C_BURST) - total];
            int entries = cancel_field(c, C_ENCODED_COUNT);
            int first = cancel_field(c, C_FIRST) + 1;
            int count = 8 * entries + 1;
            if (refused[b_part[b]] < 0 && first + count <= burst_field(b_def[b], F_LENGTH)) begin
                refused[b_part[b]] = c;
                send_cancel(new_cancel(b, first, 1),
                            cancel_packet(b_index[b], b_gen[b], 1'b0, first, count, cancel_field(c, C_ENTRY), 0, 0));
            end
        end
        for (int p = 0; p < 4; p++) begin
            if (refused[p] < 0) begin
                abort_run($sformatf("no target in partition %0d can take a cancel with an unwritten entry", p));
            end
        end
        for (int k = 0; k < cancel_count; k++) begin
            wait_cancel(k, 6000);
        end

        // Cancels taken while rst_dec_n is low find every entry unwritten and end within the reset
        dec_hold = 1'b1;
        wait_dec(4);
        @(negedge clk_dec);
        #(1.0);
        rst_dec_n = 1'b0;
        progress("rst_dec_n asserted, one cancel per partition");
        for (int p = 0; p < 4; p++) begin
            int c = refused[p];
            int b = targets[cancel_field(c, C_BURST) - total];
            int first = cancel_field(c, C_FIRST) + 1;
            reset_cancels[p] = new_cancel(b, first, 1);
            send_cancel(reset_cancels[p], cancel_packet(b_index[b], b_gen[b], 1'b0, first, 1, cancel_field(c, C_ENTRY), 0, 0));
        end
        for (int p = 0; p < 4; p++) begin
            wait_cancel(reset_cancels[p], 3000);
        end
        #(RESET_MIN);
        @(negedge clk_dec);
        #(2.0);
        rst_dec_n = 1'b1;
        wait_dec(3);
        dec_hold = 1'b0;

        // Write every entry again, since the reset cleared the written flags
        for (int c = 0; c < cancel_total; c++) begin
            int b = targets[cancel_field(c, C_BURST) - total];
            for (int e = 0; e < cancel_field(c, C_ENCODED_COUNT); e++) begin
                write_encoded(b_part[b], (cancel_field(c, C_ENTRY) + e) % 256,
                              16'(vector[encoded_base + cancel_field(c, C_ENCODED) + e]));
            end
        end
        wait_writes();

        // Take the cancels from each partition in turn, so that sweeps serve several partitions together
        for (int round = 0; round < cancel_total; round++) begin
            for (int p = 0; p < 4; p++) begin
                int seen = 0;
                for (int c = 0; c < cancel_total; c++) begin
                    if (b_part[targets[cancel_field(c, C_BURST) - total]] == p) begin
                        if (seen == round) begin
                            order.push_back(c);
                        end
                        seen++;
                    end
                end
            end
        end
        if (order.size() != cancel_total) begin
            abort_run($sformatf("%0d of %0d cancels have a known partition", order.size(), cancel_total));
        end

        // Keep up to six cancels outstanding
        limit = core_cycle + 60000;
        while (next_cancel < cancel_total) begin
            int outstanding = 0;
            for (int k = 0; k < cancel_count; k++) begin
                if (k_open[k]) begin
                    outstanding++;
                end
            end
            if (outstanding < 6) begin
                int c = order[next_cancel];
                send_cancel_record(c, targets[cancel_field(c, C_BURST) - total], 0, 1'b0);
                next_cancel++;
            end
            if (core_cycle > limit) begin
                abort_run("cancels did not complete");
            end
            @(negedge clk_core);
        end
        for (int k = 0; k < cancel_count; k++) begin
            wait_cancel(k, 20000);
        end
        progress($sformatf("%0d cancels completed", cancel_count));

        // Probes read the window after every cancel
        for (int k = 0; k < 4; k++) begin
            probes.push_back(send_burst(2 * total + k, 1'b1));
        end
        foreach (probes[k]) begin
            wait_done(probes[k], 40000);
        end
        progress("probes despread");
        check_errors("cancels");
        check_table_used("end");
    endtask

    function automatic void count_partitions(int bursts [$], string what);
        int per_partition [4] = '{0, 0, 0, 0};
        foreach (bursts[k]) begin
            if (b_part[bursts[k]] >= 0) begin
                per_partition[b_part[bursts[k]]]++;
            end
        end
        for (int p = 0; p < 4; p++) begin
            if (per_partition[p] != NUM_CORR) begin
                fail($sformatf("partition %0d holds %0d %s, expected %0d", p, per_partition[p], what, NUM_CORR));
            end
        end
    endfunction

    // Lag boundaries of every factor in every partition, overwritten bursts and expiry
    task automatic run_aging();
        int total = 4 * NUM_CORR;
        int stop = param_value(0);
        int held [$];
        int first_word [$];
        int lag_bursts [$];
        int hold_from;
        int expired_in_hold = 0;
        int race [$];
        int completed = 0;
        bit reported [$];
        longint limit;

        if (burst_total <= 4 * total) begin
            abort_run($sformatf("vectors hold %0d bursts, the run needs more than %0d", burst_total, 4 * total));
        end
        power_up(SMP_FAST_PERIOD);
        check_defaults();

        // Hold the window still while the lags step down
        wait_words(stop);
        smp_enable = 1'b0;
        if (smp_count != 4 * stop) begin
            abort_run($sformatf("sample stream stopped at sample %0d, expected %0d", smp_count, 4 * stop));
        end
        wait_core(100);
        for (int code = 0; code < 3; code++) begin
            step_lag(code, stop, lag_bursts);
        end

        // DROP at each cycle offset around the end of one-symbol bursts. In the last eight trials an ERROR and a
        // RING packet fill the held link, so the FINISH report waits while the DROP is checked.
        write_register(int'(REG_LAG16), 0);
        smp_enable = 1'b1;
        for (int k = 0; k < burst_total - 4 * total; k++) begin
            int d = 4 * total + k;
            int last = (burst_field(d, F_START) + 15) >>> 1;
            bit link_held = k >= burst_total - 4 * total - 8;
            wait_words(last - 6);
            race.push_back(send_burst(d, 1'b1));
            b_expect_status[race[k]] = -1;
            wait_accepted(race[k]);
            out_ready_mode = link_held ? 1 : 2;
            wait_words(last + 2);
            if (link_held) begin
                send_bad_burst({2'd3, 62'd0}, ERR_BAD);
                wait_core(150);
                send_drop(race[k]);
                while (in_queue.size() > 0) begin
                    @(negedge clk_core);
                end
                repeat (k % 8) @(negedge clk_core);
                out_ready_mode = 2;
            end else begin
                repeat (20 + k) @(negedge clk_core);
                send_drop(race[k]);
            end
        end
        out_ready_mode = 0;
        foreach (race[k]) begin
            wait_until_free(race[k], 4000);
            if (b_status[race[k]] == 0) begin
                completed++;
            end
        end
        progress($sformatf("%0d of %0d dropped bursts completed first", completed, race.size()));
        wait_words(burst_field(3 * total, F_START) / 2 - 100);
        smp_enable = 1'b0;
        wait_core(100);

        // Fill every correlator with bursts that LAG256 holds back
        write_register(int'(REG_LAG256), 4095);
        write_register(int'(REG_CONTROL), 0);
        for (int k = 0; k < total; k++) begin
            held.push_back(send_burst(3 * total + k, 1'b1));
            b_expect_status[held[k]] = 1;
            first_word.push_back(burst_field(3 * total + k, F_START) >>> 1);
            reported.push_back(1'b0);
        end
        foreach (held[k]) begin
            wait_accepted(held[k]);
        end
        write_register(int'(REG_CONTROL), 1);
        wait_core(1000);
        smp_enable = 1'b1;
        progress("bursts held by LAG256, samples running again");

        // Each stops when its next word is 4,032 words old, before the writer reaches it
        hold_from = 1 << 30;
        foreach (lag_bursts[k]) begin
            int last = burst_field(b_def[lag_bursts[k]], F_LAST_WORD);
            hold_from = (last < hold_from) ? last : hold_from;
        end
        hold_from += WINDOW_WORDS - 8;
        limit = core_cycle + 600000;
        while (1) begin
            bit waiting = 1'b0;

            // Hold desc_out_ready low while the first entries expire, so that reports wait as flags
            out_ready_mode = (words_sent() >= hold_from && words_sent() < hold_from + 48) ? 1 : 0;
            foreach (held[k]) begin
                if (b_finished[held[k]] && !reported[k]) begin
                    int age = words_sent() - 1 - first_word[k];
                    reported[k] = 1'b1;
                    if (age < 4032 || age >= 4096) begin
                        fail($sformatf("burst index %0d stopped when its next word %0d was %0d words old",
                                       b_index[held[k]], first_word[k], age));
                    end
                end
                if (!(b_finished[held[k]] && b_closed[held[k]])) begin
                    waiting = 1'b1;
                end
            end
            if (!waiting) begin
                break;
            end
            if (core_cycle > limit) begin
                abort_run("held bursts were not stopped");
            end
            @(negedge clk_core);
        end
        foreach (lag_bursts[k]) begin
            if (burst_field(b_def[lag_bursts[k]], F_LAST_WORD) + WINDOW_WORDS + 1 < hold_from + 48) begin
                expired_in_hold++;
            end
        end
        progress($sformatf("%0d entries were due to expire while desc_out_ready was low", expired_in_hold));
        count_partitions(held, "overwritten bursts");
        progress("every correlator stopped by overwrite");

        // Free every entry by EXPIRED or DROP
        foreach (lag_bursts[k]) begin
            wait_until_free(lag_bursts[k], 20000);
        end
        foreach (race[k]) begin
            wait_until_free(race[k], 20000);
        end
        foreach (held[k]) begin
            wait_until_free(held[k], 60000);
        end
        progress($sformatf("%0d entries expired", expired_count));
        if (expired_count != 4 * total) begin
            fail($sformatf("%0d EXPIRED packets, expected %0d", expired_count, 4 * total));
        end
        check_table_used("end");
        check_errors("aging");
    endtask

    // Step one factor's lag down across the last words of a full set of correlators
    task automatic step_lag(int code, int stop, ref int lag_bursts [$]);
        int total = 4 * NUM_CORR;
        int sf = (code == 0) ? 16 : (code == 1) ? 64 : 256;
        int address = int'(REG_LAG16) + code;
        int bursts [$];
        int last_word [$];
        int lowest = 1 << 30;
        int highest = 0;
        int lag;

        write_register(int'(REG_CONTROL), 0);
        for (int k = 0; k < total; k++) begin
            int d = code * total + k;
            int word = (burst_field(d, F_START) + sf - 1) >>> 1;
            bursts.push_back(send_burst(d, 1'b1));
            lag_bursts.push_back(bursts[k]);
            last_word.push_back(word);
            lowest = (word < lowest) ? word : lowest;
            highest = (word > highest) ? word : highest;
        end

        // Start with every last word one past the limit
        lag = stop - 2 - (lowest - 1);
        write_register(address, lag);
        foreach (bursts[k]) begin
            wait_accepted(bursts[k]);
        end
        write_register(int'(REG_CONTROL), 1);
        wait_core(400);
        check_lag_limit(bursts, last_word, stop - 2 - lag, sf);
        while (stop - 2 - lag < highest) begin
            lag -= 3;
            write_register(address, lag);
            wait_core(150);
            wait_quiet(50);
            check_lag_limit(bursts, last_word, stop - 2 - lag, sf);
        end
        foreach (bursts[k]) begin
            wait_done(bursts[k], 2000);
        end
        count_partitions(bursts, $sformatf("factor-%0d bursts", sf));
        progress($sformatf("factor-%0d lag stepped to %0d words across all correlators", sf, lag));
    endtask

    function automatic void check_lag_limit(int bursts [$], int last_word [$], int usable, int sf);
        foreach (bursts[k]) begin
            if (b_closed[bursts[k]] && last_word[k] > usable) begin
                fail($sformatf("factor-%0d burst index %0d in partition %0d used word %0d beyond the lag limit %0d", sf,
                               b_index[bursts[k]], b_part[bursts[k]], last_word[k], usable));
            end
            if (!b_closed[bursts[k]] && last_word[k] <= usable) begin
                fail($sformatf("factor-%0d burst index %0d (partition %0d) has not used word %0d under the lag limit %0d",
                               sf, b_index[bursts[k]], b_part[bursts[k]], last_word[k], usable));
            end
        end
    endfunction
