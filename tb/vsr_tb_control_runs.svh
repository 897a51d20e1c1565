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
            clear_table(1'b0);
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
            send_packet(cancel_packet(b_index[b], b_gen[b], 1'b0, 0, 1, REREAD_ENTRY, 0, 0), -1);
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
