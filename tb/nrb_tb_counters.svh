    // FRAME COUNTERS
    localparam int FRAME_COUNTERS [3] = '{COUNTER_CORRECTED, COUNTER_FAILED, COUNTER_FRAMES};

    function automatic int frame_count(int channel, int counter);
        if (counter == COUNTER_FRAMES) begin
            return saturated(frames_seen[channel]);
        end
        if (counter == COUNTER_FAILED) begin
            return saturated(failed_seen[channel]);
        end
        return saturated(corrected_seen[channel]);
    endfunction

    function automatic string counter_name(int channel, int counter);
        string names [7] = '{"STRAY", "SHORT", "UNRES", "LOST", "FRAMES", "FAILED", "CORRECTED"};
        return $sformatf("CH%0d_%s", channel, names[counter]);
    endfunction

    // COUNTERS ACROSS A CORE RESET
    // The basic set gives every channel clean, corrected and failed frames, so the three frame counters differ.
    task automatic test_counter_reset();
        int          counted [CHANNELS][3];
        int          first_value;
        int          old_reads;
        bit          cleared;
        logic [7:0]  failed_bits;
        logic [31:0] value;
        longint      cleared_by;

        use_set("basic", 0, PHY_LATENCY_MAX);
        write_register(ADDR_IRQ_ENABLE, 32'h0000_00FF);
        start_traffic(4'hF);

        // Writes to CHc_CORRECTED while frames leave are ignored, and the count goes on.
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_frames(channel, 3, 60000);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            write_register(counter_address(channel, COUNTER_CORRECTED), 32'd0);
            write_register(counter_address(channel, COUNTER_CORRECTED), 32'hFFFF_FFFF);
        end

        // The upstream port stops with beats queued and the channels still decoding, so that the copies settle on
        // the counts that the reset cuts.
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_frames(channel, 8, 60000);
        end
        ready_mode = READY_NEVER;
        wait_pclk(STATUS_COPY_PCLK + 4);
        failed_bits = 8'd0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            for (int index = 0; index < 3; index++) begin
                counted[channel][index] = frame_count(channel, FRAME_COUNTERS[index]);
                check_register(counter_address(channel, FRAME_COUNTERS[index]), counted[channel][index],
                               counter_name(channel, FRAME_COUNTERS[index]));
            end
            failed_bits[channel] = counted[channel][1] != 0;
        end

        // reads while rst_n is low
        assert_core_reset(0.35);
        wait_pclk(2);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            check_register(counter_address(channel, COUNTER_CORRECTED), counted[channel][0],
                           $sformatf("%s during rst_n", counter_name(channel, COUNTER_CORRECTED)));
        end
        release_core_reset(0.6);

        // The first read starts in the first pclk cycle after the release. A read returns the count from before the
        // reset until the copy of the cleared counters lands, and 0 after it. All counters travel in one word, so no
        // old count may follow a 0.
        cleared_by = reset_rise + RESET_SEQUENCE + RELEASE_SLACK + pclk_to_core(STATUS_COPY_PCLK);
        first_value = -1;
        old_reads = 0;
        cleared = 0;
        for (int round = 0; round < 2; round++) begin
            for (int index = 0; index < 3; index++) begin
                for (int channel = 0; channel < CHANNELS; channel++) begin
                    int     counter = FRAME_COUNTERS[index];
                    longint start = cycle;
                    read_register(counter_address(channel, counter), value);
                    if (first_value < 0) begin
                        first_value = value;
                    end
                    if (value == 0) begin
                        cleared |= counted[channel][index] != 0;
                    end else if (value != counted[channel][index]) begin
                        error($sformatf("%s reads %0d after rst_n, expected %0d or 0", counter_name(channel, counter),
                                        value, counted[channel][index]));
                    end else if (cleared || start >= cleared_by) begin
                        error($sformatf("%s reads %0d from before rst_n %0d core cycles after the release%s",
                                        counter_name(channel, counter), value, start - reset_rise,
                                        cleared ? ", after a cleared count" : ""));
                    end else begin
                        old_reads++;
                    end
                end
            end
        end
        if (first_value != counted[0][0]) begin
            error($sformatf("first read after rst_n: CH0_CORRECTED reads %0d, expected %0d from before the reset",
                            first_value, counted[0][0]));
        end
        if (!cleared) begin
            error("the cleared counters never reached the registers after rst_n");
        end
        $display("counter_reset: %0d reads after the release returned the counts from before rst_n", old_reads);

        // Counting starts again from 0, and the zeros set no interrupt.
        check_irq(failed_bits, 8'hFF);
        ready_mode = READY_ALWAYS;
        settle_after_reset(3);
        set_enable(4'h0);
        wait_drained(100000);
        check_counters();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            failed_bits[channel] |= failed_seen[channel] != 0;
        end
        check_irq(failed_bits, 8'hFF);
    endtask

    // CORRECTED STREAM
    // Every codeword of the random set decodes as corrected. The four channels run them back to back into an
    // upstream port that is always ready, and CHc_CORRECTED and CHc_FRAMES are read while the stream runs. A read
    // must lie between the count one copy earlier and the count at the read.
    //
    // Saturation needs 65,536 corrected frames on a channel, about 67 million core cycles at one codeword per
    // 1,024, which is far beyond the bench's time. The listed run stops after STREAM_FRAMES frames a channel and
    // does not show it. +corrected_frames=65600 runs on past 0xFFFF, where every read must stay at 0xFFFF. The
    // bench reaches nothing inside the design, so a netlist runs either length unchanged.
    localparam int STREAM_FRAMES = 40;

    task automatic test_corrected_stream();
        int          target = STREAM_FRAMES;
        int          low [CHANNELS][3];
        int          reads = 0;
        int          limit_reads = 0;
        logic [31:0] value;
        bit          more;

        void'($value$plusargs("corrected_frames=%d", target));
        watchdog = cycle + longint'(target) * 1400 + 200000;
        use_set("random", 0, 0);
        write_register(ADDR_IRQ_ENABLE, 32'h0000_00FF);
        start_traffic(4'hF);

        do begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                for (int index = 0; index < 3; index++) begin
                    low[channel][index] = frame_count(channel, FRAME_COUNTERS[index]);
                end
            end
            wait_pclk(STATUS_COPY_PCLK);
            more = 0;
            for (int channel = 0; channel < CHANNELS; channel++) begin
                foreach (FRAME_COUNTERS[index]) begin
                    int counter = FRAME_COUNTERS[index];
                    read_register(counter_address(channel, counter), value);
                    if (value < low[channel][index] || value > frame_count(channel, counter)) begin
                        error($sformatf("%s reads %0d in the stream, expected %0d to %0d", counter_name(channel, counter),
                                        value, low[channel][index], frame_count(channel, counter)));
                    end
                    if (counter == COUNTER_CORRECTED && low[channel][index] == COUNT_LIMIT) begin
                        limit_reads++;
                    end
                end
                more |= corrected_seen[channel] < target;
            end
            reads++;
        end while (more);

        set_enable(4'h0);
        wait_drained(60000);
        check_counters();
        check_irq(8'h00, 8'hFF);

        // A core reset clears the counters, and the zeros set nothing.
        core_reset(8, 0.3, 0.5);
        wait_reset_done();
        check_counters();
        check_irq(8'h00, 8'hFF);
        $display("corrected_stream: %0d corrected frames or more on every channel, %0d rounds of reads, %0d of CHc_CORRECTED at 0xFFFF",
                 target, reads, limit_reads);
        if (target <= COUNT_LIMIT) begin
            $display("corrected_stream: CHc_CORRECTED was not taken to 0xFFFF in this run (+corrected_frames=65600 does)");
        end
    endtask
