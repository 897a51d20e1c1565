// Control unit runs

    localparam int STREAM_DROPS = 32;
    localparam int STREAM_LEADS = 12;
    localparam int BATCH_DROPS = 40;
    localparam int QUIET_FINISHES = 8;
    localparam int RELEASE_STEPS = 40;
    localparam realtime RELEASE_STEP = 13.0;
    localparam int REREAD_TRIALS = 8;
    localparam int REREAD_DROPS = 32;
    localparam int REREAD_ENTRY = 30;

    // Cycles from the DROP to the stream, about 40 fewer than the cancel still takes then, and from the stream's
    // start to the release of the held link
    localparam int REREAD_DELAY = 270;
    localparam int REREAD_HOLD = 80;

    task automatic wait_sent();
        while (in_queue.size() > 0) begin
            @(negedge clk_core);
        end
    endtask

    // Stop the sample stream with every sample of the run in the window
    task automatic still_window();
        wait_words(sample_total / 4);
        wait_core(100);
    endtask

    // One job and one FINISH per burst while a DROP meets the dispatch enable
    task automatic run_dispatch_once();
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        wait_words(burst_field(burst_total - 1, F_LAST_WORD) + 8);
        for (int gap = 0; gap < burst_total / 2; gap++) begin
            int first;
            int second;
            int finishes;

            // Two waiting bursts at entries 0 and 1
            write_register(int'(REG_CONTROL), 0);
            first = send_burst(2 * gap, 1'b1);
            second = send_burst(2 * gap + 1, 1'b1);
            b_expect_status[second] = -1;
            wait_accepted(first);
            wait_accepted(second);
            if (b_index[first] != 0 || b_index[second] != 1) begin
                abort_run($sformatf("bursts took entries %0d and %0d, not 0 and 1", b_index[first], b_index[second]));
            end
            finishes = finish_count;

            // Enable dispatch, then DROP the second burst gap cycles after the write is taken
            send_packet(config_packet(1'b1, int'(REG_CONTROL), 1), -1);
            wait_sent();
            repeat (gap) @(negedge clk_core);
            send_drop(second);
            wait_done(first, 4000);
            wait_until_free(second, 4000);

            // Leave time for a second job of the first burst to reach the ring
            wait_core(200);
            if (finish_count - finishes != 2) begin
                fail($sformatf("DROP %0d cycles after the dispatch enable: %0d FINISH packets for two bursts", gap,
                               finish_count - finishes));
            end
            if (b_next[first] != 1) begin
                fail($sformatf("DROP %0d cycles after the dispatch enable: entry 0 gave %0d symbols for one", gap,
                               b_next[first]));
            end
            if (!b_closed[second]) begin
                b_closed[second] = 1'b1;
                b_unstarted[second] = 1'b1;
            end
            send_drop(first);
            wait_until_free(first, 4000);
            progress($sformatf("DROP of entry 1 %0d cycles after the dispatch enable: %0d FINISH, entry 0 once",
                               gap, finish_count - finishes));
        end
        check_errors("dispatch_once");
        check_table_used("end");
    endtask

    // Cycles from a BURST taken to its ACCEPT, with DROPs queued lead cycles after the BURST
    task automatic accept_latency(int b, int lead, int drops, int drop_index, int drop_generation,
                                  output int cycles);
        longint limit;
        if (drops > 0) begin
            if (lead > 0) begin
                wait_sent();
                repeat (lead - 1) @(negedge clk_core);
            end
            for (int k = 0; k < drops; k++) begin
                send_packet(drop_packet(drop_index, drop_generation), -1);
            end
        end
        limit = core_cycle + 4000;
        while (b_state[b] != B_ACCEPTED) begin
            if (core_cycle > limit) begin
                abort_run($sformatf("no ACCEPT for burst %0d", b));
            end
            @(negedge clk_core);
        end
        cycles = $rtoi(($realtime - b_sent_time[b]) / (2.0 * core_half));
    endtask

    function automatic void close_unstarted(int b);
        if (!b_closed[b]) begin
            b_closed[b] = 1'b1;
            b_unstarted[b] = 1'b1;
        end
    endfunction

    // Reports keep leaving while back-to-back valid DROPs hold the ingress
    task automatic run_drop_stream();
        int quiet = 0;
        int bound;
        int batch [$];
        int base;
        int seen;
        longint last_finish;
        int quiet_gap;
        int stream_gap;
        bit streaming;

        power_up(SMP_FAST_PERIOD);
        check_defaults();
        still_window();
        write_register(int'(REG_CONTROL), 0);
        for (int lead = 0; lead < STREAM_LEADS; lead++) begin
            int held;
            int stay;
            int fresh;
            int busy;
            int stale;

            // Entries 0 and 1 wait, the first ACCEPT is timed on a quiet link
            held = send_burst(3 * lead, 1'b1);
            b_expect_status[held] = 2;
            accept_latency(held, 0, 0, 0, 0, busy);
            if (lead == 0) begin
                quiet = busy;
            end
            stay = send_burst(3 * lead + 1, 1'b1);
            b_expect_status[stay] = 2;
            wait_accepted(stay);
            if (b_index[held] != 0 || b_index[stay] != 1) begin
                abort_run($sformatf("bursts took entries %0d and %0d, not 0 and 1", b_index[held], b_index[stay]));
            end
            send_drop(held);
            wait_until_free(held, 4000);
            close_unstarted(held);

            // Entry 0 again, with DROPs of entry 1 back to back from lead cycles after its BURST
            fresh = send_burst(3 * lead + 2, 1'b1);
            b_expect_status[fresh] = 2;
            b_drop[stay] = 1'b1;
            accept_latency(fresh, lead, STREAM_DROPS, b_index[stay], b_gen[stay], busy);
            try_free(stay);
            if (b_index[fresh] != 0 || b_gen[fresh] != (b_gen[held] + 1) % 16) begin
                fail($sformatf("burst after the DROP took entry %0d generation %0d", b_index[fresh], b_gen[fresh]));
            end

            // The ingress takes the ports in at most every other cycle, so a report runs at least at half speed
            bound = 2 * quiet + 2;
            if (busy > bound) begin
                fail($sformatf("ACCEPT of entry 0 %0d cycles after its BURST behind DROPs from %0d cycles, bound %0d",
                               busy, lead, bound));
            end

            // DROPs taken after entry 1 was freed are stale
            wait_until_free(stay, 4000);
            close_unstarted(stay);
            send_drop(fresh);
            wait_until_free(fresh, 4000);
            close_unstarted(fresh);
            wait_quiet(200);
            stale = received_errors[ERR_STALE] - expected_errors[ERR_STALE];
            if (stale > STREAM_DROPS - 1) begin
                fail($sformatf("%0d stale references for %0d DROPs of which the first was valid", stale,
                               STREAM_DROPS));
            end
            expected_errors[ERR_STALE] += stale;
            progress($sformatf("ACCEPT %0d cycles after its BURST, DROPs from %0d cycles after it (quiet %0d, bound %0d), %0d of %0d DROPs stale",
                               busy, lead, quiet, bound, stale, STREAM_DROPS));
        end
        check_errors("ACCEPT behind the DROPs");

        // A batch ends while the link is held
        write_register(int'(REG_CONTROL), 0);
        for (int k = 3 * STREAM_LEADS; k < burst_total; k++) begin
            batch.push_back(send_burst(k, 1'b1));
        end
        foreach (batch[k]) begin
            wait_accepted(batch[k]);
        end
        out_ready_mode = 1;
        write_register(int'(REG_CONTROL), 1);
        wait_core(3000);

        // Release the link and time the FINISH packets, first alone, then during DROPs of the highest entries
        out_ready_mode = 0;
        base = finish_count;
        seen = 0;
        last_finish = core_cycle;
        quiet_gap = 0;
        stream_gap = 0;
        streaming = 1'b0;
        while (seen < batch.size()) begin
            if (core_cycle > last_finish + 4000) begin
                abort_run($sformatf("FINISH packets stopped after %0d of %0d", seen, batch.size()));
            end
            @(negedge clk_core);
            if (streaming && in_queue.size() > 0 && int'(core_cycle - last_finish) > stream_gap) begin
                stream_gap = int'(core_cycle - last_finish);
            end
            if (finish_count - base > seen) begin
                if (!streaming && seen > 0 && int'(core_cycle - last_finish) > quiet_gap) begin
                    quiet_gap = int'(core_cycle - last_finish);
                end
                seen = finish_count - base;
                last_finish = core_cycle;
                if (!streaming && seen >= QUIET_FINISHES) begin
                    streaming = 1'b1;
                    for (int k = batch.size() - 1; k >= batch.size() - BATCH_DROPS; k--) begin
                        send_drop(batch[k]);
                    end
                end
            end
        end
        bound = 2 * quiet_gap + 2;
        progress($sformatf("FINISH packets %0d cycles apart at most alone, %0d during %0d DROPs (bound %0d)",
                           quiet_gap, stream_gap, BATCH_DROPS, bound));
        if (stream_gap > bound) begin
            fail($sformatf("no FINISH packet for %0d cycles during a stream of DROPs, bound %0d", stream_gap, bound));
        end

        // Free the rest of the batch
        for (int k = 0; k < batch.size() - BATCH_DROPS; k++) begin
            send_drop(batch[k]);
        end
        foreach (batch[k]) begin
            wait_until_free(batch[k], 4000);
        end
        check_errors("FINISH during the DROPs");
        check_table_used("end");
    endtask

    // No packet but RESTART before any command, from a random start with every reset low from time 0. With
    // +minimum=core, smp, dec or all, that reset is released at exactly its minimum length and the others later.
    task automatic run_random_start();
        string shortest;
        if ($value$plusargs("minimum=%s", shortest)) begin
            power_up_minimum(shortest);
        end else begin
            power_up(SMP_FAST_PERIOD);
        end
        still_window();
        wait_core(2000);
        if (out_packets != 1) begin
            fail($sformatf("%0d outbound packets before any command, only one RESTART expected",
                           out_packets));
        end
        progress($sformatf("%0d words written with no command, %0d outbound packets", words_sent(), out_packets));
        check_defaults();
        check_errors("random start");
        check_table_used("random start");
    endtask

    // An entry is freed when a FINISH staged behind a held link meets a DROP of it. The first trial releases the
    // link well before the DROP and gives the FINISH's latency from the release. A later FINISH that leaves
    // after its DROP and later than that has waited for the DROP's check, which the run must reach at least once.
    task automatic run_drop_race();
        int quiet = -1;
        int waited = 0;

        power_up(SMP_FAST_PERIOD);
        check_defaults();
        still_window();
        for (int k = 0; k < burst_total; k++) begin
            int offset = k - burst_total + 2;
            int b;
            longint released;
            longint dropped;
            int latency;

            write_register(int'(REG_CONTROL), 0);
            b = send_burst(k, 1'b1);
            wait_accepted(b);

            // Hold the link behind an ERROR and a RING packet while the burst ends
            out_ready_mode = 1;
            send_bad_burst({2'd3, 62'd0}, ERR_BAD);
            write_register(int'(REG_CONTROL), 1);
            wait_core(300);

            // Release the link offset cycles after the DROP is taken
            taken_cycles.delete();
            taken_record = 1'b1;
            if (offset < 0) begin
                out_ready_mode = 0;
                released = core_cycle + 1;
                repeat (-offset - 1) @(negedge clk_core);
                send_drop(b);
            end else begin
                send_drop(b);
                wait_sent();
                repeat (offset) @(negedge clk_core);
                out_ready_mode = 0;
                released = core_cycle + 1;
            end
            wait_until_free(b, 4000);
            wait_sent();
            taken_record = 1'b0;
            if (taken_cycles.size() != 1 || !b_finished[b]) begin
                abort_run($sformatf("link released %0d cycles from the DROP: %0d packets taken, FINISH %0d", offset,
                                    taken_cycles.size(), b_finished[b]));
            end
            dropped = taken_cycles[0];
            latency = int'(b_finish_cycle[b] - released);
            if (k == 0) begin
                quiet = latency;
                if (b_finish_cycle[b] >= dropped) begin
                    fail($sformatf("FINISH at edge %0d, not ahead of the DROP at %0d, with the link released early",
                                   b_finish_cycle[b], dropped));
                end
            end else if (latency > quiet && b_finish_cycle[b] > dropped) begin
                waited++;
            end
            check_table_used($sformatf("link released %0d cycles from the DROP", offset));
            progress($sformatf("link released %0d cycles from the DROP: FINISH status %0d %0d edges after the release and %0d after the DROP, entry freed",
                               offset, b_status[b], latency, int'(b_finish_cycle[b] - dropped)));
        end
        progress($sformatf("%0d FINISH packets waited for the DROP's check beyond the %0d edges of the first",
                           waited, quiet));
        if (waited == 0) begin
            fail("no FINISH met the DROP's check of its entry");
        end
        check_errors("drop_race");
    endtask

    // Samples taken during a core reset never reach the window
    task automatic run_core_release();
        power_up(SMP_PERIOD);
        check_defaults();
        for (int k = 0; k < RELEASE_STEPS; k++) begin
            int first;
            int word;

            assert_core();
            abandon_all(1'b0);
            clear_table();
            epoch++;
            #(RESET_MIN);

            // Step the release across one sample word
            wait_word_boundary();
            #(RELEASE_STEP * k);
            first = smp_count - ((smp_valid && !clk_smp) ? 1 : 0);
            word = (first + 3) / 4;
            expect_restart(1, 2 * word, 2 * (word + 3), 0);
            release_core_checked();
            wait_restart(3000);
            check_chip_time($sformatf("release %0.0f ns after a word", RELEASE_STEP * k), restart_chip_seen);
            if (k % 8 == 0) begin
                progress($sformatf("release %0.0f ns after a word, first sample after it %0d, RESTART chip %0d",
                                   RELEASE_STEP * k, first, restart_chip_seen));
            end
        end
        check_errors("core_release");
    endtask

    // Power up from time 0 with the named reset held for exactly the minimum length and the others for twice it
    task automatic power_up_minimum(string shortest);
        bit core_short = shortest == "core" || shortest == "all";
        bit smp_short = shortest == "smp" || shortest == "all";
        bit dec_short = shortest == "dec" || shortest == "all";
        if (!(core_short || smp_short || dec_short)) begin
            abort_run($sformatf("unknown reset '%s' in +minimum", shortest));
        end
        if ($realtime != 0.0) begin
            abort_run("+minimum needs random_start as the first test of the run");
        end
        smp_half = SMP_FAST_PERIOD / 2.0;
        reset_views();
        out_ready_mode = 0;
        smp_enable = 1'b1;
        expect_restart(3, 0, 0, 0);
        smp_release_time = smp_short ? RESET_MIN : 2.0 * RESET_MIN;
        progress($sformatf("%s reset released at %0.0f ns, the others at %0.0f ns", shortest, RESET_MIN,
                           2.0 * RESET_MIN));
        fork
            begin
                #(dec_short ? RESET_MIN : 2.0 * RESET_MIN);
                rst_dec_n = 1'b1;
            end
            begin
                #(smp_release_time);
                rst_smp_n = 1'b1;
                smp_release_time = -1.0;
                if (clk_smp) begin
                    smp_wait = 0;
                end
            end
            begin
                #(core_short ? RESET_MIN : 2.0 * RESET_MIN);

                // Samples taken before the core domain leaves reset are dropped, so the first valid word can be
                // a later one when rst_smp_n rises first or together with rst_core_n
                if (smp_short || !core_short) begin
                    restart_chip_high = 2 * (words_sent() + 3);
                end
                release_core_checked();
            end
        join
        wait_restart(4000);
        progress("out of reset");
    endtask

    // Rereads of a CANCEL_DONE update's entry that the port rules give for the edges that took the DROP stream,
    // with the CANCEL_DONE taken at edge done. Its update asks for the read port in the cycle after staging, two
    // edges before it is taken, loses it to the ingress's reads, and reads again when the read arrives in a cycle
    // that the ingress claims.
    function automatic int predicted_rereads(longint done, longint taken [$], output bit known);
        longint ask = done - 1;
        longint arrival;
        int rereads = 0;
        bit busy;
        known = taken.size() > 1;
        for (int i = 1; i < taken.size(); i++) begin
            if (taken[i] - taken[i - 1] != 4) begin
                known = 1'b0;
            end
        end
        if (!known || ask <= taken[0] || ask + 2 >= taken[taken.size() - 1] + 4) begin
            known = 1'b0;
            return 0;
        end
        while (1) begin
            busy = 1'b0;
            foreach (taken[i]) begin
                if (ask == taken[i] + 1 || ask == taken[i] + 2) begin
                    busy = 1'b1;
                end
            end
            if (busy) begin
                ask++;
                continue;
            end
            arrival = ask + 2;
            busy = 1'b0;
            foreach (taken[i]) begin
                if (arrival == taken[i] + 2 || arrival == taken[i] + 4) begin
                    busy = 1'b1;
                end
            end
            if (!busy) begin
                return rereads;
            end
            rereads++;
            ask = arrival;
        end
    endfunction

    // A CANCEL_DONE frees its dropped entry while a stream of stale DROPs claims the entry port every other cycle
    task automatic run_cancel_reread();
        int total_rereads = 0;

        power_up(SMP_FAST_PERIOD);
        check_defaults();
        still_window();
        for (int lead = 0; lead < REREAD_TRIALS; lead++) begin
            int b;
            int k;
            int rereads;
            bit known;

            // A despread burst, its cancel running and its DROP taken behind the CANCEL
            b = send_burst(lead % burst_total, 1'b1);
            wait_done(b, 20000);
            write_encoded(b_part[b], REREAD_ENTRY, 16'h0000);
            wait_writes();
            k = new_cancel(b, 0, 0);
            send_cancel(k, cancel_packet(b_index[b], b_gen[b], 1'b0, 0, 1, REREAD_ENTRY, 0, 0));
            send_drop(b);
            wait_sent();
            if (!k_open[k]) begin
                abort_run("the cancel ended before its DROP was taken");
            end

            // Stale DROPs back to back across the cancel's end, behind a held link. Their ERROR packets would
            // otherwise set the cycle in which the CANCEL_DONE is staged, so the link is released lead cycles
            // into the second half of the stream.
            repeat (REREAD_DELAY) @(negedge clk_core);
            taken_cycles.delete();
            taken_record = 1'b1;
            out_ready_mode = 1;
            for (int j = 0; j < REREAD_DROPS; j++) begin
                expected_errors[ERR_STALE]++;
                send_packet(drop_packet(255, 0), -1);
            end
            wait_core(REREAD_HOLD + lead);
            out_ready_mode = 0;
            wait_cancel(k, 4000);
            wait_sent();
            wait_core(2);
            taken_record = 1'b0;
            wait_until_free(b, 4000);
            rereads = predicted_rereads(k_done_cycle[k], taken_cycles, known);
            if (!known) begin
                fail($sformatf("link released %0d cycles later: the CANCEL_DONE at edge %0d did not fall within a steady stream of DROPs taken from edge %0d",
                               lead, k_done_cycle[k], taken_cycles.size() > 0 ? taken_cycles[0] : -1));
            end
            total_rereads += rereads;
            check_table_used($sformatf("link released %0d cycles later", lead));
            progress($sformatf("link released %0d cycles later: CANCEL_DONE %0d edges into the stream, entry read %0d more times, entry freed",
                               lead, k_done_cycle[k] - (taken_cycles.size() > 0 ? taken_cycles[0] : 0), rereads));
        end
        if (total_rereads == 0) begin
            fail("no trial made the CANCEL_DONE update read its entry again");
        end
        check_errors("cancel_reread");
    endtask

    // Cancels kept outstanding in one partition, and the CANCEL_DONE of a first segment met by the last segment
    localparam int ORDER_OUTSTANDING = 8;
    localparam int ORDER_CANCELS = 20;
    localparam int FREE_OFFSETS = 7;
    localparam int FREE_FOLLOW = 16;

    // Write the re-encoded entries of a cancel record in a partition
    task automatic write_cancel_entries(int c, int partition);
        for (int e = 0; e < cancel_field(c, C_ENCODED_COUNT); e++) begin
            write_encoded(partition, (cancel_field(c, C_ENTRY) + e) % 256,
                          16'(vector[encoded_base + cancel_field(c, C_ENCODED) + e]));
        end
    endtask

    // Eight whole-burst cancels outstanding in one partition, a new one sent as each CANCEL_DONE arrives, never two
    // for one burst. Cancels of a partition are served in the order they were accepted, so a cancel waits behind at
    // most seven older ones and completes within eight of the partition's cancel services.
    task automatic run_cancel_order();
        int bursts [$];
        int pool [$];
        longint last_sent [$];
        int done_order [$];
        int partition;
        int first_cancel;
        int sent = 0;
        longint limit;
        longint longest_service = 0;
        longint longest_wait = 0;
        int over_bound = 0;

        check_record_count(10, 10);
        power_up(SMP_FAST_PERIOD);
        check_defaults();

        // Despread every burst as its samples arrive. Together they fill one partition's correlators.
        wait_words(4);
        for (int d = 0; d < burst_total; d++) begin
            bursts.push_back(send_burst(d, 1'b1));
        end
        foreach (bursts[k]) begin
            wait_done(bursts[k], 40000);
        end
        partition = b_part[bursts[0]];
        foreach (bursts[k]) begin
            if (b_part[bursts[k]] == partition) begin
                pool.push_back(bursts[k]);
                last_sent.push_back(-1);
                write_cancel_entries(b_def[bursts[k]], partition);
            end
        end
        if (pool.size() <= ORDER_OUTSTANDING) begin
            abort_run($sformatf("only %0d of %0d bursts were despread in partition %0d", pool.size(), bursts.size(),
                                partition));
        end
        wait_writes();
        wait_quiet(50);
        progress($sformatf("%0d bursts despread in partition %0d, keeping %0d cancels outstanding", pool.size(),
                           partition, ORDER_OUTSTANDING));

        // Send a whole-burst cancel of the burst cancelled least recently whenever fewer than eight are open
        first_cancel = cancel_count;
        limit = core_cycle + 100000;
        while (sent < ORDER_CANCELS) begin
            int outstanding = 0;
            for (int k = first_cancel; k < cancel_count; k++) begin
                outstanding += int'(k_open[k]);
            end
            while (outstanding < ORDER_OUTSTANDING && sent < ORDER_CANCELS) begin
                int pick = -1;
                foreach (pool[i]) begin
                    if (b_cancels[pool[i]] == 0 && (pick < 0 || last_sent[i] < last_sent[pick])) begin
                        pick = i;
                    end
                end
                last_sent[pick] = core_cycle;
                send_cancel_record(b_def[pool[pick]], pool[pick], 0, 1'b0);
                outstanding++;
                sent++;
            end
            if (core_cycle > limit) begin
                abort_run($sformatf("%0d of %0d cancels sent after 100,000 cycles", sent, ORDER_CANCELS));
            end
            @(negedge clk_core);
        end
        for (int k = first_cancel; k < cancel_count; k++) begin
            wait_cancel(k, 60000);
        end

        // List the cancels in the order of their CANCEL_DONE packets
        for (int n = first_cancel; n < cancel_count; n++) begin
            int next = -1;
            for (int k = first_cancel; k < cancel_count; k++) begin
                bit listed = 1'b0;
                foreach (done_order[i]) begin
                    if (done_order[i] == k) begin
                        listed = 1'b1;
                    end
                end
                if (!listed && !k_abandoned[k] && (next < 0 || k_done_cycle[k] < k_done_cycle[next])) begin
                    next = k;
                end
            end
            if (next >= 0) begin
                done_order.push_back(next);
            end
        end

        // A cancel's service runs from its CANCEL, or from the CANCEL_DONE before it when that came later, to its
        // own CANCEL_DONE. A cancel that waits behind at most seven older ones waits at most eight such services.
        foreach (done_order[i]) begin
            int k = done_order[i];
            longint start = k_taken_cycle[k];
            if (i > 0 && k_done_cycle[done_order[i - 1]] > start) begin
                start = k_done_cycle[done_order[i - 1]];
            end
            if (k_done_cycle[k] - start > longest_service) begin
                longest_service = k_done_cycle[k] - start;
            end
            if (k_done_cycle[k] - k_taken_cycle[k] > longest_wait) begin
                longest_wait = k_done_cycle[k] - k_taken_cycle[k];
            end
        end
        foreach (done_order[i]) begin
            int k = done_order[i];
            longint waited = k_done_cycle[k] - k_taken_cycle[k];
            if (waited > ORDER_OUTSTANDING * longest_service) begin
                over_bound++;
                fail($sformatf("cancel of index %0d taken at edge %0d waited %0d cycles for its CANCEL_DONE, more than %0d times the longest service of %0d cycles",
                               b_index[k_inst[k]], k_taken_cycle[k], waited, ORDER_OUTSTANDING, longest_service));
            end
        end
        progress($sformatf("%0d cancels: longest service %0d cycles, longest wait %0d cycles (bound %0d), %0d out of order, %0d over the bound",
                           done_order.size(), longest_service, longest_wait, ORDER_OUTSTANDING * longest_service,
                           order_faults, over_bound));

        // Free the entries
        foreach (bursts[k]) begin
            send_drop(bursts[k]);
        end
        foreach (bursts[k]) begin
            wait_until_free(bursts[k], 4000);
        end
        check_errors("cancel_order");
        check_table_used("end");
    endtask

    // The last segment's CANCEL is taken a few cycles before or after the first segment's CANCEL_DONE leaves, and a
    // BURST follows while the last segment waits. The entry stays in use until the last segment's CANCEL_DONE, so
    // the BURST takes another index. The first CANCEL_DONE waits behind two ERROR packets on a held link, so the
    // link's release sets the cycle in which it leaves. A CANCEL taken before the CANCEL_DONE is staged holds it
    // back until the CANCEL's check ends, so the steps start at the release.
    task automatic run_cancel_free();
        int service = 0;
        bit before_done = 1'b0;
        bit after_done = 1'b0;

        check_record_count(2 * (FREE_OFFSETS + 1), 2 * (FREE_OFFSETS + 1));
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        still_window();
        for (int trial = 0; trial <= FREE_OFFSETS; trial++) begin
            int target;
            int follower;
            int first;
            int last;
            int push = trial - 1;
            int achieved;
            longint released;

            // A despread burst with both segments' entries written
            target = send_burst(2 * trial, 1'b1);
            wait_done(target, 20000);
            write_cancel_entries(2 * trial, b_part[target]);
            write_cancel_entries(2 * trial + 1, b_part[target]);
            wait_writes();
            wait_quiet(40);
            for (int p = 0; p < 4; p++) begin
                dec_release_enable[p] = 1'b0;
            end

            // Time the first segment on a quiet link, then hold its CANCEL_DONE behind two ERROR packets
            if (trial > 0) begin
                out_ready_mode = 1;
                send_bad_burst({2'd3, 62'd0}, ERR_BAD);
                wait_inbound_empty();
                wait_core(20);
                send_bad_burst({2'd3, 62'd0}, ERR_BAD);
                wait_inbound_empty();
            end
            send_cancel_record(2 * trial, target, 0, 1'b0);
            first = cancel_count - 1;
            if (trial == 0) begin
                wait_cancel(first, 4000);
                service = int'(k_done_cycle[first] - k_taken_cycle[first]);
                progress($sformatf("first segment alone: CANCEL_DONE %0d edges after its CANCEL", service));
                push = 0;
            end else begin
                wait_core(service + 80);
                if (!k_open[first]) begin
                    abort_run("the first segment's CANCEL_DONE left on a held link");
                end
            end

            // Release the link at step 0 and queue the last segment's CANCEL at step push
            released = -1;
            for (int step = 0; step <= 6; step++) begin
                if (step == push) begin
                    send_cancel_record(2 * trial + 1, target, 0, 1'b0);
                    last = cancel_count - 1;
                end
                if (step == 0 && trial > 0) begin
                    out_ready_mode = 0;
                    released = core_cycle;
                end
                @(negedge clk_core);
            end

            // A BURST while the last segment waits
            while (k_taken_cycle[last] < 0) begin
                @(negedge clk_core);
            end
            wait_core(FREE_FOLLOW);
            follower = send_burst(2 * trial + 1, 1'b1);
            wait_accepted(follower);
            if (b_index[follower] == b_index[target]) begin
                fail($sformatf("last segment taken %0d edges from the first CANCEL_DONE: the BURST behind it took index %0d generation %0d while the last segment of generation %0d was queued",
                               int'(k_taken_cycle[last] - k_done_cycle[first]), b_index[follower], b_gen[follower],
                               b_gen[target]));
            end
            wait_cancel(first, 4000);
            wait_cancel(last, 4000);
            if (b_in_use[target]) begin
                fail($sformatf("index %0d still in use after its last segment's CANCEL_DONE", b_index[target]));
            end
            if (trial > 0 && k_done_cycle[first] > released + 8) begin
                fail($sformatf("the first segment's CANCEL_DONE left %0d edges after the link was released",
                               k_done_cycle[first] - released));
            end
            achieved = int'(k_taken_cycle[last] - k_done_cycle[first]);
            if (trial > 0 && achieved >= -3 && achieved < 0) begin
                before_done = 1'b1;
            end
            if (trial > 0 && achieved > 0) begin
                after_done = 1'b1;
            end
            progress($sformatf("last segment of index %0d generation %0d taken %0d edges from the first CANCEL_DONE, the BURST behind it at index %0d",
                               b_index[target], b_gen[target], achieved, b_index[follower]));

            // Free the follower and release the ring
            wait_done(follower, 20000);
            send_drop(follower);
            wait_until_free(follower, 4000);
            for (int p = 0; p < 4; p++) begin
                dec_release_enable[p] = 1'b1;
            end
        end
        if (!before_done || !after_done) begin
            fail($sformatf("no last segment was taken %s the first CANCEL_DONE", before_done ? "after" :
                           "in the three edges before"));
        end
        check_errors("cancel_free");
        check_table_used("end");
    endtask

    // A BURST at index 0, rst_core_n, then a new BURST and a DROP naming the old generation while desc_out_ready is
    // low. The entry's next use takes one more than its last generation, so the DROP is a stale reference and the
    // new burst is despread.
    localparam int GENERATION_TRIALS = 4;

    task automatic run_core_generation();
        longint limit;

        check_record_count(2 * GENERATION_TRIALS, 0);
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        for (int trial = 0; trial < GENERATION_TRIALS; trial++) begin
            int base = 40 + 100 * trial;
            int old;
            int fresh;
            int first_word;
            realtime hold = (trial == 0) ? 250.0 : RESET_MIN;

            wait_words(base);
            old = send_burst(2 * trial, 1'b1);
            wait_accepted(old);
            wait_words(base + 40);

            // Hold the link, so that the far end has not seen the RESTART when it sends the DROP
            out_ready_mode = 1;
            wait_core(2);
            assert_core();
            dec_hold = 1'b1;
            abandon_all(1'b0);
            clear_table();
            epoch++;
            in_queue.delete();
            in_tag.delete();
            #(hold);
            first_word = (smp_taken + 3) / 4;
            expect_restart(1, 2 * first_word, 2 * first_word + 2, 0);
            clear_rings();
            dec_hold = 1'b0;
            release_core_checked();
            wait_words(words_sent() + 4);
            fresh = send_burst(2 * trial + 1, 1'b1);
            expected_errors[ERR_STALE]++;
            send_packet(drop_packet(b_index[old], b_gen[old]), -1);
            wait_inbound_empty();
            wait_core(20);
            out_ready_mode = 0;
            wait_restart(3000);
            wait_accepted(fresh);
            if (b_index[fresh] != b_index[old] || b_gen[fresh] != (b_gen[old] + 1) % 16) begin
                fail($sformatf("after rst_core_n the BURST took index %0d generation %0d, expected index %0d generation %0d",
                               b_index[fresh], b_gen[fresh], b_index[old], (b_gen[old] + 1) % 16));
            end

            // A DROP that reached the waiting burst leaves no ring entry to wait for
            limit = core_cycle + 20000;
            while (!b_finished[fresh]) begin
                if (core_cycle > limit) begin
                    abort_run($sformatf("no FINISH for index %0d after rst_core_n", b_index[fresh]));
                end
                @(negedge clk_core);
            end
            if (b_status[fresh] == 0) begin
                wait_done(fresh, 20000);
            end
            close_unstarted(fresh);
            progress($sformatf("rst_core_n for %0.0f ns: index %0d generation %0d, then generation %0d, FINISH status %0d",
                               hold, b_index[old], b_gen[old], b_gen[fresh], b_status[fresh]));

            // A FINISH with status 2 shows that the old generation's DROP acted on the new burst and freed it
            if (b_status[fresh] == 2) begin
                b_drop[fresh] = 1'b1;
                try_free(fresh);
            end else begin
                send_drop(fresh);
            end
            wait_until_free(fresh, 4000);
        end
        check_errors("core_generation");
        check_table_used("end");
    endtask
