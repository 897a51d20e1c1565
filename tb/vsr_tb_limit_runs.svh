// Clamp and decoder-reset runs

    // Half-sample points at both clamps of the interpolator. The probes have amplitude 1, so each soft symbol is
    // the exact sum of the grid points it takes and a clamp one step off changes it.
    task automatic run_interpolator_limits();
        int bursts [$];

        check_record_count(5, 0);
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        still_window();

        // Despread the loud burst and the probes on a still window
        for (int d = 0; d < burst_total; d++) begin
            bursts.push_back(send_burst(d, 1'b1));
        end
        foreach (bursts[k]) begin
            wait_accepted(bursts[k]);
        end
        foreach (bursts[k]) begin
            wait_done(bursts[k], 40000);
        end
        progress($sformatf("%0d bursts despread over the clamped half-sample points", bursts.size()));
        check_errors("interpolator_limits");
        check_table_used("end");
    endtask

    // Cycles from a CANCEL's take to rst_dec_n in each trial of the decoder-reset run
    localparam int CHECKED_TRIALS = 4;
    localparam int CHECKED_DELAYS [CHECKED_TRIALS] = '{100, 130, 160, 190};

    // rst_dec_n after a cancel's written check has passed and before the cancel is ready. The check of one
    // entry has passed 100 cycles after the CANCEL's take, and the 32 tap products of 8 cycles each hold the
    // cancel back past the last delay. The cancel keeps its sweep and ends with status 0.
    task automatic run_cancel_dec_reset();
        check_record_count(2 * (FREE_OFFSETS + 1), 2 * (FREE_OFFSETS + 1));
        power_up(SMP_FAST_PERIOD);
        check_defaults();
        still_window();
        for (int trial = 0; trial < CHECKED_TRIALS; trial++) begin
            int target;
            int k;

            // Despread the burst and write its first segment's entry
            target = send_burst(2 * trial, 1'b1);
            wait_done(target, 20000);
            write_cancel_entries(2 * trial, b_part[target]);
            wait_writes();

            // Pulse rst_dec_n a fixed time after the CANCEL is taken
            send_cancel_record(2 * trial, target, 0, 1'b0);
            k = cancel_count - 1;
            while (k_taken_cycle[k] < 0) begin
                @(negedge clk_core);
            end
            wait_core(CHECKED_DELAYS[trial] - 1);
            dec_hold = 1'b1;
            rst_dec_n = 1'b0;
            if (!k_open[k]) begin
                fail($sformatf("cancel of index %0d ended before rst_dec_n, %0d cycles after its CANCEL",
                               b_index[target], CHECKED_DELAYS[trial]));
            end
            #(RESET_MIN);
            @(negedge clk_dec);
            #(2.0);
            rst_dec_n = 1'b1;
            wait_dec(3);
            dec_hold = 1'b0;

            wait_cancel(k, 4000);
            progress($sformatf("rst_dec_n %0d cycles after the CANCEL of index %0d: CANCEL_DONE status %0d",
                               CHECKED_DELAYS[trial], b_index[target], k_status[k]));

            // Free the entry for the next trial
            send_drop(target);
            wait_until_free(target, 4000);
        end
        check_errors("cancel_dec_reset");
        check_table_used("end");
    endtask
