// Cancel service runs

    // A CANCEL is accepted while its first word is at most 3,584 words old, so 512 words remain, which the writer
    // takes 32,000 cycles to write at the rated sample rate
    localparam int SERVICE_MARGIN = 32000;
    localparam int SERVICE_LIMIT = 80000;

    // Segments at the oldest end are sent at most 3,582 words old. A BURST may start at most 7,680 chips before the
    // newest chip, and the probe keeps 80 of them for the link.
    localparam int SERVICE_OLD_AGE = 3582;
    localparam int SERVICE_PROBE_CHIPS = 7600;

    // Bursts of each partition by kind, and the age of each cancel's first word when it was sent
    int service_old [4][$];
    int service_young [4][$];
    int service_age [MAX_CANCELS];
    bit service_shown [MAX_CANCELS];

    function automatic int word_age(int word);
        return words_sent() - 1 - word;
    endfunction

    function automatic int segment_high(int b, int first, int count);
        int c1 = burst_field(b_def[b], F_START) + (first + count) * factor_of(b_def[b]);
        return (c1 + 3) >>> 1;
    endfunction

    // Oldest first symbol whose first word is at most age words old
    function automatic int old_first(int b, int count, int age);
        for (int first = 0; first + count <= burst_field(b_def[b], F_LENGTH); first++) begin
            if (word_age(cancel_word_low(b, first, 0)) <= age) begin
                return first;
            end
        end
        return -1;
    endfunction

    // Newest segment of read symbols that ends skip symbols before the newest and whose last word is usable. The
    // receiver's newest word can trail the bench's count by two words while a word crosses into clk_core.
    function automatic int young_first(int b, int count, int skip);
        for (int first = b_next[b] - count - skip; first >= 0; first--) begin
            if (segment_high(b, first, count) <= words_sent() - 4) begin
                return first;
            end
        end
        return -1;
    endfunction

    function automatic int service_cancel(int b, int first, int count, int entry, int gain_i, int gain_q);
        int k = new_cancel(b, first, 0);
        service_age[k] = word_age(cancel_word_low(b, first, 0));
        service_shown[k] = 1'b0;
        send_cancel(k, cancel_packet(b_index[b], b_gen[b], 1'b0, first, count, entry, gain_i, gain_q));
        return k;
    endfunction

    // Next cancel of a partition at one end of the window, taking its bursts in turn
    function automatic int end_cancel(int partition, bit old, int count, int skip, ref int turn [4]);
        int size = old ? service_old[partition].size() : service_young[partition].size();
        for (int step = 0; step < size; step++) begin
            int position = turn[partition] % size;
            int b = old ? service_old[partition][position] : service_young[partition][position];
            int first = old ? old_first(b, count, SERVICE_OLD_AGE) : young_first(b, count, skip);
            turn[partition]++;
            if (first >= 0) begin
                return service_cancel(b, first, count, 0, 0, 0);
            end
        end
        return -1;
    endfunction

    // Full reset, every re-encoded entry written, then the bursts entered in their vector order from entry_words on
    // and sorted by partition once each has a partition. The sample clock turns to the rated period at fill_words.
    task automatic service_setup(ref int bursts [$]);
        int low = -1;
        int high = -1;
        longint limit;

        power_up(SMP_FAST_PERIOD);
        check_defaults();
        apply_lags();
        if (cancel_total > 0) begin
            low = cancel_field(0, C_ENTRY);
            high = low + cancel_field(0, C_ENCODED_COUNT) - 1;
        end
        for (int p = 0; p < 4; p++) begin
            for (int e = 0; e < 256; e++) begin
                write_encoded(p, e, (e >= low && e <= high) ?
                              16'(vector[encoded_base + cancel_field(0, C_ENCODED) + e - low]) : 16'd0);
            end
        end
        wait_writes();

        // Enter the bursts
        wait_words(param_value(7));
        for (int d = 0; d < burst_total; d++) begin
            if (burst_field(d, F_TAG) != 3) begin
                bursts.push_back(send_burst(d, 1'b1));
            end
        end
        foreach (bursts[k]) begin
            wait_accepted(bursts[k]);
        end
        progress($sformatf("%0d bursts entered at word %0d", bursts.size(), param_value(7)));

        // Despread the old bursts and wait for a partition of every other one
        limit = core_cycle + 40000;
        for (int p = 0; p < 4; p++) begin
            service_old[p].delete();
            service_young[p].delete();
        end
        foreach (bursts[k]) begin
            int b = bursts[k];
            if (burst_field(b_def[b], F_TAG) == 1) begin
                wait_done(b, 40000);
            end
            while (b_part[b] < 0) begin
                if (core_cycle > limit) begin
                    abort_run($sformatf("burst %0d (record %0d) reported no symbol", b, b_def[b]));
                end
                @(negedge clk_core);
            end
            if (burst_field(b_def[b], F_TAG) == 1) begin
                service_old[b_part[b]].push_back(b);
            end else begin
                service_young[b_part[b]].push_back(b);
            end
        end
        for (int p = 0; p < 4; p++) begin
            progress($sformatf("partition %0d holds %0d old and %0d young bursts", p, service_old[p].size(),
                               service_young[p].size()));
        end

        wait_words(param_value(0));
        smp_half = SMP_PERIOD / 2.0;
        progress($sformatf("word %0d written, clk_smp at 32.552 ns", param_value(0)));
    endtask

    // Report each cancel as it ends
    task automatic show_cancels(int first_cancel, longint origin);
        for (int k = first_cancel; k < cancel_count; k++) begin
            if (!k_open[k] && !service_shown[k] && k_taken_cycle[k] >= 0) begin
                int b = k_inst[k];
                service_shown[k] = 1'b1;
                progress($sformatf("partition %0d cancel of index %0d first %0d (first word %0d words old when sent) ended at cycle %0d, %0d cycles after its CANCEL, status %0d",
                                   b_part[b], b_index[b], k_first[k], service_age[k], k_done_cycle[k] - origin,
                                   k_done_cycle[k] - k_taken_cycle[k], k_status[k]));
            end
        end
    endtask

    // Wait until every cancel has ended, or fail at the limit
    task automatic wait_service(int first_cancel, longint origin, longint limit);
        bit open = 1'b1;
        while (open) begin
            open = 1'b0;
            for (int k = first_cancel; k < cancel_count; k++) begin
                open |= k_open[k];
            end
            show_cancels(first_cancel, origin);
            if (open && core_cycle > limit) begin
                for (int k = first_cancel; k < cancel_count; k++) begin
                    if (k_open[k]) begin
                        fail($sformatf("no CANCEL_DONE for the cancel of index %0d first %0d in partition %0d, %0d cycles after its CANCEL",
                                       b_index[k_inst[k]], k_first[k], b_part[k_inst[k]], core_cycle - k_taken_cycle[k]));
                        k_open[k] = 1'b0;
                        k_abandoned[k] = 1'b1;
                        b_cancels[k_inst[k]]--;
                    end
                end
                return;
            end
            @(negedge clk_core);
        end
    endtask

    // Hold every cancel's wait from its CANCEL to its CANCEL_DONE to the window's margin
    task automatic check_service(int first_cancel, string where);
        longint longest = 0;
        int over = 0;
        int statuses [4] = '{0, 0, 0, 0};
        for (int k = first_cancel; k < cancel_count; k++) begin
            longint waited;
            if (k_abandoned[k]) begin
                continue;
            end
            waited = k_done_cycle[k] - k_taken_cycle[k];
            statuses[k_status[k]]++;
            if (waited > longest) begin
                longest = waited;
            end
            if (waited > SERVICE_MARGIN) begin
                over++;
                fail($sformatf("%s: the cancel of index %0d first %0d in partition %0d, first word %0d words old when sent, waited %0d cycles for its CANCEL_DONE, beyond the %0d-cycle margin",
                               where, b_index[k_inst[k]], k_first[k], b_part[k_inst[k]], service_age[k], waited,
                               SERVICE_MARGIN));
            end
        end
        progress($sformatf("%0d cancels: longest wait %0d cycles, %0d over %0d, CANCEL_DONE status 0 for %0d and 1 for %0d, %0d with status 0 after their first word was overwritten",
                           cancel_count - first_cancel, longest, over, SERVICE_MARGIN, statuses[0], statuses[1],
                           age_faults));
    endtask

    // End the bursts that are still despread
    task automatic drop_running(int bursts [$]);
        foreach (bursts[k]) begin
            if (!b_finished[bursts[k]]) begin
                b_expect_status[bursts[k]] = 2;
                send_drop(bursts[k]);
            end
        end
        foreach (bursts[k]) begin
            wait_done(bursts[k], 20000);
        end
    endtask

    // Cancels at both ends of the window in two pairs of partitions, with X, the oldest, last in its partition.
    // Running bursts in two partitions give the newest segments, old despread bursts in the other two the
    // oldest. A canceller whose sweeps cover every ready segment from the oldest word to the newest sweeps about
    // 3,600 words each time, and X's replica then meets the words that the writer has put in place of its own,
    // which the running bursts read.
    task automatic run_cancel_pairs();
        int bursts [$];
        int x_burst;
        int x_part = -1;
        int old_part = -1;
        int run_parts [$];
        int long_burst = -1;
        int long_cancel;
        int x;
        int active [4] = '{-1, -1, -1, -1};
        bit feeding [4] = '{0, 0, 0, 0};
        int turn [4] = '{0, 0, 0, 0};
        int first_cancel;
        int probe = -1;
        int start = param_value(8);
        int x_first = param_value(4);
        int x_count = param_value(5);
        longint origin;
        longint limit;
        bit refill = 1'b1;

        check_record_count(4 * NUM_CORR + 1, 1);
        service_setup(bursts);

        // Roles of the partitions
        x_burst = bursts[cancel_field(0, C_BURST)];
        for (int p = 0; p < 4; p++) begin
            if (service_old[p].size() == NUM_CORR && service_young[p].size() == 0) begin
                if (p == b_part[x_burst]) begin
                    x_part = p;
                end else begin
                    old_part = p;
                end
            end else if (service_young[p].size() == NUM_CORR && service_old[p].size() == 0) begin
                run_parts.push_back(p);
            end
        end
        if (x_part < 0 || old_part < 0 || run_parts.size() != 2) begin
            abort_run("the case needs two partitions of old bursts, X's among them, and two of running bursts");
        end

        // Cycle -716: 100 symbols of another old burst in X's partition, first word 3,540 words old
        for (int k = 0; k < service_old[x_part].size(); k++) begin
            if (service_old[x_part][k] != x_burst && long_burst < 0) begin
                long_burst = service_old[x_part][k];
            end
        end
        first_cancel = cancel_count;
        wait_words(start - 12);
        wait_core(34);
        if (old_first(long_burst, 100, 3540) < 0) begin
            abort_run("no 100-symbol segment of the old burst lies within 3,540 words");
        end
        long_cancel = service_cancel(long_burst, old_first(long_burst, 100, 3540), 100, 0, 0, 0);

        // Cycle -366: two symbols of a running burst, ending two short of its newest, and an old segment
        wait_core(350);
        active[run_parts[0]] = end_cancel(run_parts[0], 1'b0, 2, 2, turn);
        active[old_part] = end_cancel(old_part, 1'b1, 2, 0, turn);
        if (active[run_parts[0]] < 0 || active[old_part] < 0) begin
            abort_run("no segment for the cancels at cycle -366");
        end
        feeding[run_parts[0]] = 1'b1;
        feeding[old_part] = 1'b1;

        // Cycle -16: four 20-symbol cancels of X's burst, then X, the oldest
        wait_core(350);
        for (int first = x_first + 1; first <= x_first + 4; first++) begin
            void'(service_cancel(x_burst, first, x_count, 0, 0, 0));
        end
        x = service_cancel(x_burst, x_first, x_count, cancel_field(0, C_ENTRY),
                           sign_extend10(cancel_field(0, C_GAIN_I)), sign_extend10(cancel_field(0, C_GAIN_Q)));
        while (k_taken_cycle[x] < 0) begin
            @(negedge clk_core);
        end
        origin = k_taken_cycle[x];
        progress($sformatf("X taken in partition %0d, first word %0d words old, %0d cancels outstanding", x_part,
                           service_age[x], cancel_count - first_cancel));
        for (int k = first_cancel; k < cancel_count; k++) begin
            progress($sformatf("  partition %0d index %0d first %0d: CANCEL at cycle %0d, first word %0d words old",
                               b_part[k_inst[k]], b_index[k_inst[k]], k_first[k], k_taken_cycle[k] - origin,
                               service_age[k]));
        end

        // Send the next cancel of a partition as its previous one ends, until X has ended
        limit = core_cycle + SERVICE_LIMIT;
        while (refill) begin
            if (!k_open[long_cancel]) begin
                feeding[run_parts[1]] = 1'b1;
            end
            foreach (active[p]) begin
                if (feeding[p] && (active[p] < 0 || !k_open[active[p]])) begin
                    active[p] = end_cancel(p, p == old_part, 2, 0, turn);
                end
            end
            show_cancels(first_cancel, origin);
            if (!k_open[x]) begin
                refill = 1'b0;
            end
            if (core_cycle > limit) begin
                abort_run($sformatf("X has not ended %0d cycles after its CANCEL", SERVICE_LIMIT));
            end
            @(negedge clk_core);
        end

        // Despread a probe over X's words after X, unless the writer has left them outside a BURST's reach
        if (2 * (words_sent() - 1) - burst_field(burst_total - 1, F_START) <= SERVICE_PROBE_CHIPS) begin
            probe = send_burst(burst_total - 1, 1'b1);
        end else begin
            progress($sformatf("X ended at cycle %0d, too late for a probe over its words", k_done_cycle[x] - origin));
        end
        wait_service(first_cancel, origin, limit);
        if (probe >= 0) begin
            wait_done(probe, 20000);
            progress($sformatf("probe over X's words despread: %0d symbols", b_next[probe]));
        end

        // Report the soft symbols of the running bursts and the waits
        foreach (run_parts[r]) begin
            int symbols = 0;
            for (int k = 0; k < service_young[run_parts[r]].size(); k++) begin
                symbols += b_next[service_young[run_parts[r]][k]];
            end
            progress($sformatf("partition %0d: %0d soft symbols of running bursts read", run_parts[r], symbols));
        end
        progress($sformatf("%0d soft symbols differ from the reference", soft_faults));
        check_service(first_cancel, "cancel_pairs");
        drop_running(bursts);
        check_errors("cancel_pairs");
    endtask

    // Eight cancels outstanding over the four partitions, each of which holds old bursts and young ones, with every
    // segment 60 symbols long. One partition keeps five cancels near the oldest word, sent youngest first, and a
    // second partition one at the newest end. The other two alternate between the ends, one at each. A long first
    // sweep of the second partition lets the other two start together, so that the partitions go in two pairs
    // that each span the window.
    localparam int SPREAD_DEEP = 5;
    localparam int SPREAD_DEEP_TOTAL = 8;

    task automatic run_cancel_spread();
        int bursts [$];
        int deep;
        int others [$];
        int deep_cancels [$];
        int active [4] = '{-1, -1, -1, -1};
        bit old_end [4] = '{0, 0, 0, 0};
        bit feeding [4] = '{0, 0, 0, 0};
        int turn [4] = '{0, 0, 0, 0};
        int blocker;
        int first_cancel;
        int first = param_value(4);
        int count = param_value(5);
        int open;
        longint origin;
        longint limit;
        bit refill = 1'b1;

        check_record_count(4 * NUM_CORR, 0);
        service_setup(bursts);
        deep = b_part[bursts[0]];
        for (int p = 0; p < 4; p++) begin
            if (service_old[p].size() == 0 || service_young[p].size() == 0) begin
                abort_run($sformatf("partition %0d lacks old or young bursts", p));
            end
            if (p != deep) begin
                others.push_back(p);
            end
        end

        // Cycle -716: the newest segment of the second partition
        first_cancel = cancel_count;
        wait_words(param_value(8) - 12);
        wait_core(34);
        blocker = end_cancel(others[0], 1'b0, count, 0, turn);
        active[others[0]] = blocker;

        // Cycle -366: the third partition at the oldest end, the fourth at the newest
        wait_core(350);
        old_end[others[1]] = 1'b1;
        active[others[1]] = end_cancel(others[1], 1'b1, count, 0, turn);
        active[others[2]] = end_cancel(others[2], 1'b0, count, 0, turn);
        feeding[others[1]] = 1'b1;
        feeding[others[2]] = 1'b1;

        // Cycle -16: five cancels of the first old burst in the deep partition, youngest first
        wait_core(350);
        turn[deep] = 1;
        for (int step = SPREAD_DEEP - 1; step >= 0; step--) begin
            deep_cancels.push_back(service_cancel(bursts[0], first + step, count, 0, 0, 0));
        end
        if (blocker < 0 || active[others[1]] < 0 || active[others[2]] < 0) begin
            abort_run("no segment for the first cancels");
        end
        while (k_taken_cycle[deep_cancels[SPREAD_DEEP - 1]] < 0) begin
            @(negedge clk_core);
        end
        origin = k_taken_cycle[deep_cancels[SPREAD_DEEP - 1]];
        for (int k = first_cancel; k < cancel_count; k++) begin
            progress($sformatf("  partition %0d index %0d first %0d: CANCEL at cycle %0d, first word %0d words old",
                               b_part[k_inst[k]], b_index[k_inst[k]], k_first[k], k_taken_cycle[k] - origin,
                               service_age[k]));
        end

        // Refill until the deep partition has taken all its cancels and they have ended. The second partition
        // stays at the newest end, the third and fourth change ends with each cancel.
        limit = core_cycle + SERVICE_LIMIT;
        while (refill) begin
            if (!k_open[blocker]) begin
                feeding[others[0]] = 1'b1;
            end
            foreach (others[i]) begin
                int p = others[i];
                if (feeding[p] && (active[p] < 0 || !k_open[active[p]])) begin
                    if (i > 0 && active[p] >= 0) begin
                        old_end[p] = !old_end[p];
                    end
                    active[p] = end_cancel(p, old_end[p], count, 0, turn);
                end
            end
            open = 0;
            foreach (deep_cancels[i]) begin
                open += int'(k_open[deep_cancels[i]]);
            end
            if (open < SPREAD_DEEP && deep_cancels.size() < SPREAD_DEEP_TOTAL) begin
                int k = end_cancel(deep, 1'b1, count, 0, turn);
                if (k >= 0) begin
                    deep_cancels.push_back(k);
                end
            end
            show_cancels(first_cancel, origin);
            refill = open > 0 || deep_cancels.size() < SPREAD_DEEP_TOTAL;
            if (core_cycle > limit) begin
                abort_run($sformatf("the deep partition's cancels have not ended %0d cycles after the first",
                                    SERVICE_LIMIT));
            end
            @(negedge clk_core);
        end
        wait_service(first_cancel, origin, limit);
        check_service(first_cancel, "cancel_spread");
        check_errors("cancel_spread");
    endtask
