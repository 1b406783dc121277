module nrb_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import nrb_tb_pkg::*;

    // REGISTER MAP
    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CTRL       = 12'h004;
    localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
    localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
    localparam logic [31:0] ID_VALUE        = 32'h4E52_4201;
    localparam logic [31:0] CFG_RESET       = 32'h0000_030F;

    localparam int COUNTER_STRAY     = 0;
    localparam int COUNTER_SHORT     = 1;
    localparam int COUNTER_UNRES     = 2;
    localparam int COUNTER_LOST      = 3;
    localparam int COUNTER_FRAMES    = 4;
    localparam int COUNTER_FAILED    = 5;
    localparam int COUNTER_CORRECTED = 6;

    function automatic logic [11:0] cfg_address(int channel);
        return 12'h010 + 12'(4 * channel);
    endfunction

    function automatic logic [11:0] counter_address(int channel, int counter);
        return 12'h040 + 12'(32 * channel) + 12'(4 * counter);
    endfunction

    // CLOCKS AND RESETS
    logic core_clk = 1'b0;
    logic pclk = 1'b0;
    logic scan_clk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    initial begin : core_clock
        real period;
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 0.70922;
        end
        core_period_ns = period;
        forever begin
            #(period / 2.0);
            core_clk = ~core_clk;
        end
    end

    // pclk is offset by an odd fraction of a core cycle so that its edges drift against core_clk.
    initial begin : apb_clock
        #3.217;
        forever begin
            #(pclk_period_ns / 2.0);
            pclk = ~pclk;
        end
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // DUT PORTS
    logic         scan_en = 1'b0;
    logic [35:0]  scan_in = '0;
    wire  [35:0]  scan_out;
    wire  [31:0]  rx_data [CHANNELS];
    wire          rx_sof [CHANNELS];
    wire  [1:0]   rx_tag [CHANNELS];
    wire          rx_valid [CHANNELS];
    wire  [7:0]   cmd_data [CHANNELS];
    wire          cmd_sof [CHANNELS];
    wire          cmd_valid [CHANNELS];
    wire  [1:0]   chan_phase [CHANNELS];
    wire  [127:0] up_data;
    wire  [1:0]   up_chan;
    wire          up_sof;
    wire          up_eof;
    wire          up_valid;
    wire          up_ready;
    wire          up_phase;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          apb_irq;

    nrb_top dut (
        .core_clk      (core_clk),
        .pclk          (pclk),
        .scan_clk      (scan_clk),
        .rst_n         (rst_n),
        .presetn       (presetn),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .ch0_rx_data   (rx_data[0]),
        .ch0_rx_sof    (rx_sof[0]),
        .ch0_rx_tag    (rx_tag[0]),
        .ch0_rx_valid  (rx_valid[0]),
        .ch0_cmd_data  (cmd_data[0]),
        .ch0_cmd_sof   (cmd_sof[0]),
        .ch0_cmd_valid (cmd_valid[0]),
        .ch0_phase     (chan_phase[0]),
        .ch1_rx_data   (rx_data[1]),
        .ch1_rx_sof    (rx_sof[1]),
        .ch1_rx_tag    (rx_tag[1]),
        .ch1_rx_valid  (rx_valid[1]),
        .ch1_cmd_data  (cmd_data[1]),
        .ch1_cmd_sof   (cmd_sof[1]),
        .ch1_cmd_valid (cmd_valid[1]),
        .ch1_phase     (chan_phase[1]),
        .ch2_rx_data   (rx_data[2]),
        .ch2_rx_sof    (rx_sof[2]),
        .ch2_rx_tag    (rx_tag[2]),
        .ch2_rx_valid  (rx_valid[2]),
        .ch2_cmd_data  (cmd_data[2]),
        .ch2_cmd_sof   (cmd_sof[2]),
        .ch2_cmd_valid (cmd_valid[2]),
        .ch2_phase     (chan_phase[2]),
        .ch3_rx_data   (rx_data[3]),
        .ch3_rx_sof    (rx_sof[3]),
        .ch3_rx_tag    (rx_tag[3]),
        .ch3_rx_valid  (rx_valid[3]),
        .ch3_cmd_data  (cmd_data[3]),
        .ch3_cmd_sof   (cmd_sof[3]),
        .ch3_cmd_valid (cmd_valid[3]),
        .ch3_phase     (chan_phase[3]),
        .up_data       (up_data),
        .up_chan       (up_chan),
        .up_sof        (up_sof),
        .up_eof        (up_eof),
        .up_valid      (up_valid),
        .up_ready      (up_ready),
        .up_phase      (up_phase),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .apb_irq       (apb_irq)
    );

    // NEIGHBOURS
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_phy
        nrb_tb_phy #(
            .CHANNEL (channel)
        ) u_phy (
            .core_clk  (core_clk),
            .dut_phase (chan_phase[channel]),
            .cmd_data  (cmd_data[channel]),
            .cmd_sof   (cmd_sof[channel]),
            .cmd_valid (cmd_valid[channel]),
            .rx_data   (rx_data[channel]),
            .rx_sof    (rx_sof[channel]),
            .rx_tag    (rx_tag[channel]),
            .rx_valid  (rx_valid[channel])
        );
    end

    nrb_tb_sink u_sink (
        .core_clk (core_clk),
        .up_phase (up_phase),
        .up_data  (up_data),
        .up_chan  (up_chan),
        .up_sof   (up_sof),
        .up_eof   (up_eof),
        .up_valid (up_valid),
        .up_ready (up_ready)
    );

    // RUN SETTINGS
    longint watchdog = 400000;
    string  test_name = "workload";

    // RESET WINDOW BOOKKEEPING
    always @(posedge core_clk) begin
        if (cycle == reset_rise + REALIGN_DELAY) begin
            started <= 1'b1;
            for (int channel = 0; channel < CHANNELS; channel++) begin
                clear_records(channel);
                mask_before[channel] = mask_now[channel];
            end
        end
        if (cycle == watchdog) begin
            error("watchdog: the run did not end in time");
            $display("BENCH FAIL");
            $finish;
        end
    end

    // DIVIDER PHASE
    // Each neighbour compares its own divider with the outputs. This adds that the five counts agree.
    always @(posedge core_clk) begin
        if (phase_checked() || (started && cycle == reset_rise + REALIGN_DELAY)) begin
            for (int channel = 1; channel < CHANNELS; channel++) begin
                if (chan_phase[channel] !== chan_phase[0]) begin
                    error($sformatf("ch%0d_phase is %0d, ch0_phase is %0d", channel, chan_phase[channel], chan_phase[0]));
                end
            end
            if (up_phase !== ~chan_phase[0][0]) begin
                error($sformatf("up_phase %b with ch0_phase %0d", up_phase, chan_phase[0]));
            end
        end
    end

    // DIVIDER RESTART
    // The count is 0 in the cycle that begins at a fixed core edge after the release, so every phase output is
    // known REALIGN_DELAY edges later. An offset common to all five counts is seen only here.
    always @(posedge core_clk) begin
        logic [1:0] restart_phase;
        restart_phase = 2'(REALIGN_DELAY - RESTART_EDGE);
        if (cycle == reset_rise + REALIGN_DELAY) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                if (chan_phase[channel] !== restart_phase) begin
                    error($sformatf("ch%0d_phase is %0d %0d edges after the reset release, expected %0d",
                                    channel, chan_phase[channel], REALIGN_DELAY + 1, restart_phase));
                end
            end
            if (up_phase !== ~chan_phase[0][0]) begin
                error($sformatf("up_phase is %b %0d edges after the reset release, expected %b",
                                up_phase, REALIGN_DELAY + 1, ~chan_phase[0][0]));
            end
        end
    end

    // APB READY AFTER PRESETN
    int  apb_edges_in_reset = 0;
    int  apb_edges_after_release = 0;
    bit  apb_started = 0;

    // pclk is not the APB clock in scan_mode.
    always @(posedge pclk) begin
        if (!presetn && !scan_mode) begin
            if (apb_started && apb_edges_in_reset > 0 && apb_pready !== 1'b0) begin
                error("apb_pready high while presetn is low");
            end
            apb_edges_in_reset++;
            apb_edges_after_release = 0;
        end else if (!scan_mode) begin
            apb_edges_after_release++;
            apb_edges_in_reset = 0;
            if (apb_edges_after_release <= 3 && apb_pready !== 1'b0) begin
                error($sformatf("apb_pready high before the third pclk edge after presetn (edge %0d)",
                                apb_edges_after_release));
            end
            apb_started = 1;
        end
    end

    // APB MASTER
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
        int waits = 0;
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= wdata;
        @(posedge pclk);
        apb_penable <= 1'b1;
        @(posedge pclk);
        while (apb_pready !== 1'b1 && waits < 16) begin
            waits++;
            @(posedge pclk);
        end
        if (waits > 0) begin
            error($sformatf("APB access to 0x%03h (write %b) took %0d wait states", address, write, waits));
        end
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit slverr;
        apb_access(1'b1, address, data, unused, slverr);
        if (slverr !== 1'b0) begin
            error($sformatf("APB write of 0x%03h: apb_pslverr %b", address, slverr));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        bit slverr;
        apb_access(1'b0, address, 32'd0, data, slverr);
        if (slverr !== 1'b0) begin
            error($sformatf("APB read of 0x%03h: apb_pslverr %b", address, slverr));
        end
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] wanted, input string name);
        logic [31:0] value;
        read_register(address, value);
        if (value !== wanted) begin
            error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, wanted));
        end
    endtask

    task automatic check_slverr(input bit write, input logic [11:0] address);
        logic [31:0] value;
        bit slverr;
        apb_access(write, address, 32'hFFFF_FFFF, value, slverr);
        if (slverr !== 1'b1) begin
            error($sformatf("APB access to 0x%03h (write %b): no apb_pslverr", address, write));
        end
        if (!write && value !== 32'd0) begin
            error($sformatf("APB read of 0x%03h with apb_pslverr returned 0x%08h", address, value));
        end
    endtask

    // WAITING
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_pclk(input int count);
        repeat (count) @(posedge pclk);
    endtask

    task automatic wait_commands(input int channel, input int count, input int limit);
        longint deadline = cycle + limit;
        while (commands_sent[channel] < count) begin
            @(posedge core_clk);
            if (cycle > deadline) begin
                error($sformatf("channel %0d sent %0d commands, expected %0d", channel, commands_sent[channel], count));
                return;
            end
        end
    endtask

    task automatic wait_all_commands(input int count, input int limit);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (enable_now[channel]) begin
                wait_commands(channel, count, limit);
            end
        end
    endtask

    task automatic wait_frames(input int channel, input int count, input int limit);
        longint deadline = cycle + limit;
        while (frames_seen[channel] < count) begin
            @(posedge core_clk);
            if (cycle > deadline) begin
                error($sformatf("channel %0d sent %0d frames, expected %0d", channel, frames_seen[channel], count));
                return;
            end
        end
    endtask

    function automatic bit drained();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (phy_busy[channel] || expected[channel].size() > 0 || frame_open[channel]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    task automatic wait_drained(input int limit);
        longint deadline = cycle + limit;
        while (!drained()) begin
            @(posedge core_clk);
            if (cycle > deadline) begin
                for (int channel = 0; channel < CHANNELS; channel++) begin
                    for (int index = 0; index < expected[channel].size(); index++) begin
                        error($sformatf("channel %0d: no frame for sequence number %0d", channel,
                                        expected[channel][index].seq));
                    end
                end
                return;
            end
        end
        wait_cycles(600);
    endtask

    task automatic wait_reset_done();
        while (!(started && cycle >= reset_rise + RESET_SEQUENCE + RELEASE_SLACK)) begin
            @(posedge core_clk);
        end
    endtask

    // CONFIGURATION
    logic [3:0] shadow_enable = 4'd0;

    function automatic longint copy_deadline();
        return cycle + pclk_to_core(CONFIG_COPY_PCLK) + 8;
    endfunction

    task automatic set_enable(input logic [3:0] enable);
        write_register(ADDR_CTRL, {28'd0, enable});
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (shadow_enable[channel] && !enable[channel]) begin
                enable_grace[channel] = copy_deadline();
            end
            enable_now[channel] = enable[channel];
        end
        shadow_enable = enable;
    endtask

    task automatic set_config(input int channel, input logic [3:0] mask, input logic [2:0] threshold);
        write_register(cfg_address(channel), {21'd0, threshold, 4'd0, mask});
        mask_before[channel] = mask_now[channel];
        mask_now[channel] = mask;
        mask_grace[channel] = copy_deadline();
        if (mask == 4'd0) begin
            enable_grace[channel] = copy_deadline();
        end
    endtask

    task automatic start_traffic(input logic [3:0] enable);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            set_config(channel, 4'hF, 3'd3);
        end
        set_enable(enable);
    endtask

    // The APB side returns to reset values with presetn, and the core side follows within a copy.
    function automatic void apb_side_reset(longint release_cycle);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (enable_now[channel] || enable_grace[channel] > cycle) begin
                enable_grace[channel] = release_cycle + pclk_to_core(CONFIG_COPY_PCLK) + 8;
            end
            enable_now[channel] = 0;
            mask_before[channel] = mask_now[channel];
            mask_now[channel] = 4'hF;
            mask_grace[channel] = enable_grace[channel];
        end
        shadow_enable = 4'd0;
    endfunction

    // RESETS
    task automatic assert_core_reset(input real fraction);
        @(posedge core_clk);
        #(fraction * core_period_ns);
        rst_n = 1'b0;
        reset_fall = cycle;
        reset_rise = NEVER;
    endtask

    task automatic release_core_reset(input real fraction);
        @(posedge core_clk);
        #(fraction * core_period_ns);
        rst_n = 1'b1;
        reset_rise = cycle;
    endtask

    // The low time is length core cycles plus the difference of the two fractions, so rise follows fall.
    task automatic core_reset(input int length, input real fall_fraction, input real rise_fraction);
        assert_core_reset(fall_fraction);
        repeat (length - 1) @(posedge core_clk);
        release_core_reset(rise_fraction);
    endtask

    task automatic assert_apb_reset();
        @(posedge pclk);
        #1.3;
        presetn = 1'b0;
    endtask

    task automatic release_apb_reset();
        @(posedge pclk);
        #2.1;
        presetn = 1'b1;
        apb_side_reset(cycle);
    endtask

    task automatic apb_reset(input int length);
        assert_apb_reset();
        repeat (length - 1) @(posedge pclk);
        release_apb_reset();
        wait_pclk(3);
    endtask

    // COUNTERS AND INTERRUPTS
    task automatic check_counters();
        logic [31:0] value;
        int          wanted;
        wait_pclk(STATUS_COPY_PCLK + 4);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            read_register(counter_address(channel, COUNTER_STRAY), value);
            if (value < stray_low[channel] || value > stray_high[channel]) begin
                error($sformatf("CH%0d_STRAY reads %0d, expected %0d to %0d", channel, value,
                                stray_low[channel], stray_high[channel]));
            end else if (stray_low[channel] != stray_high[channel]) begin
                $display("CH%0d_STRAY reads %0d of %0d to %0d", channel, value, stray_low[channel], stray_high[channel]);
            end
            wanted = short_count[channel];
            check_register(counter_address(channel, COUNTER_SHORT), wanted, $sformatf("CH%0d_SHORT", channel));
            wanted = unreserved_count[channel];
            check_register(counter_address(channel, COUNTER_UNRES), wanted, $sformatf("CH%0d_UNRES", channel));
            wanted = lost_count[channel];
            check_register(counter_address(channel, COUNTER_LOST), wanted, $sformatf("CH%0d_LOST", channel));
            wanted = saturated(frames_seen[channel]);
            check_register(counter_address(channel, COUNTER_FRAMES), wanted, $sformatf("CH%0d_FRAMES", channel));
            wanted = saturated(failed_seen[channel]);
            check_register(counter_address(channel, COUNTER_FAILED), wanted, $sformatf("CH%0d_FAILED", channel));
            wanted = saturated(corrected_seen[channel]);
            check_register(counter_address(channel, COUNTER_CORRECTED), wanted, $sformatf("CH%0d_CORRECTED", channel));
        end
    endtask

    task automatic check_irq(input logic [7:0] status, input logic [7:0] enable);
        check_register(ADDR_IRQ_STATUS, {24'd0, status}, "IRQ_STATUS");
        wait_pclk(2);
        if (apb_irq !== |(status & enable)) begin
            error($sformatf("apb_irq %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", apb_irq, status, enable));
        end
    endtask

    // Stray beats sent during a core reset are ignored; counting starts at the first div2 edge after the sequence.
    task automatic check_reset_strays(input int channel);
        logic [31:0] value;
        int most = 0;
        int least = 0;
        for (int index = 0; index < reset_stray_edges[channel].size(); index++) begin
            if (reset_stray_edges[channel][index] >= reset_rise + RESET_SEQUENCE) begin
                most++;
            end
            if (reset_stray_edges[channel][index] > reset_rise + RESET_SEQUENCE + RELEASE_SLACK) begin
                least++;
            end
        end
        read_register(counter_address(channel, COUNTER_STRAY), value);
        $display("channel %0d: %0d of %0d stray beats counted around a core reset", channel, value,
                 reset_stray_edges[channel].size());
        if (value < least || value > most) begin
            error($sformatf("channel %0d: %0d stray beats counted around a core reset, expected %0d to %0d",
                            channel, value, least, most));
        end
        reset_stray_edges[channel].delete();
    endtask

    // RATE FIGURES
    function automatic real channel_interval(int channel, int first, int last);
        if (first_beats[channel].size() <= last) begin
            error($sformatf("channel %0d: only %0d codewords started, the window needs %0d",
                            channel, first_beats[channel].size(), last + 1));
            return 0.0;
        end
        return real'(first_beats[channel][last] - first_beats[channel][first]) / real'(last - first);
    endfunction

    function automatic real worst_interval(int first, int last);
        real worst = 0.0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            real interval = channel_interval(channel, first, last);
            $display("channel %0d: %0.1f core cycles per codeword over codewords %0d to %0d",
                     channel, interval, first, last);
            if (interval > worst) begin
                worst = interval;
            end
        end
        return worst;
    endfunction

    function automatic real mean_iterations(int first, int last);
        int total = 0;
        int count = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            for (int ordinal = first; ordinal < last; ordinal++) begin
                if (frame_iterations[channel][ordinal] < 0) begin
                    error($sformatf("channel %0d: no frame for codeword %0d", channel, ordinal));
                end else begin
                    total += frame_iterations[channel][ordinal];
                    count++;
                end
            end
        end
        return (count > 0) ? real'(total) / real'(count) : 0.0;
    endfunction

    // VECTOR SETS
    task automatic use_set(input string name, input int low_latency, input int high_latency);
        load_set(name);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            vector_order[channel] = channel_vectors[channel];
            latency_min[channel] = low_latency;
            latency_max[channel] = high_latency;
        end
    endtask

    // Codewords answered in turn from a list of iteration counts, taken from a channel's own vectors.
    function automatic void order_by_iterations(int channel, int pattern[$]);
        int pool[$] = channel_vectors[channel];
        vector_order[channel].delete();
        foreach (pattern[step]) begin
            int found = -1;
            foreach (pool[index]) begin
                if (found < 0 && vector_iterations[pool[index]] == pattern[step]) begin
                    found = index;
                end
            end
            if (found < 0) begin
                pool = channel_vectors[channel];
                foreach (pool[index]) begin
                    if (found < 0 && vector_iterations[pool[index]] == pattern[step]) begin
                        found = index;
                    end
                end
            end
            if (found < 0) begin
                error($sformatf("channel %0d: set %s has no codeword of %0d iterations", channel, set_name, pattern[step]));
                return;
            end
            vector_order[channel].push_back(pool[found]);
            pool.delete(found);
        end
    endfunction

    // RATE RUNS
    task automatic rate_run(input int first, input int last, input string figure, input bit limited);
        real interval;
        start_traffic(4'hF);
        wait_all_commands(last + 1, 40 * 1024 * (last + 1));
        set_enable(4'h0);
        wait_drained(60000);
        interval = worst_interval(first, last);
        $display("FIGURE %s %0.1f", figure, interval);
        if (limited && interval > 1024.0) begin
            error($sformatf("a channel took %0.1f core cycles per codeword, more than 1024", interval));
        end
        check_counters();
    endtask

    task automatic test_workload();
        real iterations;
        use_set("workload", PHY_LATENCY_MAX, PHY_LATENCY_MAX);
        rate_run(4, 16, "channel_interval_cycles", 1);
        iterations = mean_iterations(4, 16);
        $display("FIGURE workload_iterations %0.2f", iterations);
    endtask

    // Commands a whole vector set once more on every enabled channel, then drains.
    task automatic run_set_once(input string name);
        int target [CHANNELS];
        use_set(name, 0, PHY_LATENCY_MAX);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            target[channel] = commands_sent[channel] + channel_vectors[channel].size();
        end
        start_traffic(4'hF);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_commands(channel, target[channel], 100000);
        end
        set_enable(4'h0);
        wait_drained(100000);
        check_counters();
    endtask

    // Each group of a channel's codewords shares one threshold. The threshold is written while the channel is idle,
    // and a command still sent after the disable takes a codeword of the same group.
    task automatic run_threshold_groups();
        int next [CHANNELS];
        int target [CHANNELS];
        bit more;
        logic [2:0] threshold;

        use_set("thresholds", 0, PHY_LATENCY_MAX);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            next[channel] = 0;
        end
        do begin
            more = 0;
            for (int channel = 0; channel < CHANNELS; channel++) begin
                int pool[$] = channel_vectors[channel];
                vector_order[channel].delete();
                if (next[channel] >= pool.size()) begin
                    vector_order[channel] = pool;
                    continue;
                end
                threshold = vector_threshold[pool[next[channel]]];
                while (next[channel] < pool.size() && vector_threshold[pool[next[channel]]] == threshold) begin
                    vector_order[channel].push_back(pool[next[channel]]);
                    next[channel]++;
                end
                target[channel] = commands_sent[channel] + vector_order[channel].size();
                set_config(channel, 4'hF, threshold);
                more = 1;
            end
            if (more) begin
                set_enable(4'hF);
                for (int channel = 0; channel < CHANNELS; channel++) begin
                    wait_commands(channel, target[channel], 100000);
                end
                set_enable(4'h0);
                wait_drained(100000);
            end
        end while (more);
        check_counters();
    endtask

    // Failed and corrected decodes with many flips follow the rate run.
    task automatic test_failures();
        use_set("failures", PHY_LATENCY_MAX, PHY_LATENCY_MAX);
        rate_run(3, 11, "failure_interval_cycles", 0);
        run_set_once("dense");
    endtask

    task automatic test_diemix();
        use_set("diemix", PHY_LATENCY_MAX, PHY_LATENCY_MAX);
        rate_run(4, 16, "diemix_interval_cycles", 1);
    endtask

    // Decodes of 14 and 12 iterations in turn: every pair reaches the permitted 26.
    task automatic test_worstorder();
        int pattern[$] = '{14, 12, 14, 12, 14, 12, 14, 12, 14, 12, 14, 12};
        use_set("workload", PHY_LATENCY_MAX, PHY_LATENCY_MAX);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            order_by_iterations(channel, pattern);
        end
        rate_run(4, 16, "worstorder_interval_cycles", 1);
    endtask

    // BUFFERS AFTER A DRAIN
    // With nothing answered, an idle channel must reserve all three buffers at once and then wait for the
    // reservations to time out.
    task automatic check_buffers_free();
        int first [CHANNELS];
        for (int channel = 0; channel < CHANNELS; channel++) begin
            first[channel] = commands_sent[channel];
            for (int ordinal = first[channel]; ordinal < first[channel] + 4; ordinal++) begin
                plan_fault(channel, ordinal, FAULT_MISSING, 0);
            end
        end
        start_traffic(4'hF);
        wait_cycles(3000);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (commands_sent[channel] != first[channel] + 3) begin
                error($sformatf("channel %0d sent %0d commands to an idle PHY, expected 3", channel,
                                commands_sent[channel] - first[channel]));
            end
        end
        set_enable(4'h0);
        wait_drained(20000);
        wait_cycles(9000);
        check_counters();
    endtask

    // BACK-PRESSURE
    task automatic test_backpressure();
        int target [CHANNELS];
        int stall_order[$] = '{0, 0, 24, 0, 2, 0, 0, 0, 24, 0, 1, 0};
        use_set("random", 0, PHY_LATENCY_MAX);
        order_checked = 0;
        ready_mode = READY_STRETCH;
        ready_low_min = 300;
        ready_low_max = 1000;
        ready_high_min = 100;
        ready_high_max = 400;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            gap_percent[channel] = 5 * channel;
        end
        start_traffic(4'hF);
        wait_all_commands(6, 200000);

        ready_mode = READY_RANDOM;
        ready_percent = 40;
        wait_all_commands(10, 200000);
        set_enable(4'h0);
        wait_drained(200000);
        check_counters();

        // Long stalls fill every completion queue, and the buffers of clean and corrected codewords are received
        // into again while their frames still wait.
        use_set("basic", 0, PHY_LATENCY_MAX);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            order_by_iterations(channel, stall_order);
            target[channel] = commands_sent[channel] + 24;
        end
        ready_mode = READY_NEVER;
        start_traffic(4'hF);
        for (int stall = 0; stall < 2; stall++) begin
            wait_cycles(12000);
            ready_mode = READY_ALWAYS;
            wait_cycles(1500);
            ready_mode = READY_NEVER;
        end

        // A slow upstream keeps each unload busy when a clean decode ends, so its entry waits behind the frame
        // in flight while the freed buffer is reserved again.
        ready_mode = READY_RANDOM;
        ready_percent = 35;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_commands(channel, target[channel], 200000);
        end
        ready_mode = READY_ALWAYS;
        set_enable(4'h0);
        wait_drained(200000);
        check_counters();
        check_buffers_free();
    endtask

    // DISPATCH ORDER
    // up_ready stays low from the start, so frames 0 and 1 fill the staging buffer, and its stop level halts the
    // link of channel 0 inside frame 2 while the unload still reads engine 0's copy of codeword 2. Codeword 3 must
    // then load into engine 1, which has no copy left to send, and its one-iteration decode must free its buffer
    // for the seventh command long before the tenth iteration of codeword 4 does. Once up_ready rises, frame 3
    // must leave ahead of frame 4.
    localparam int DISPATCH_LATENCY = 20;
    localparam int DISPATCH_BOUND   = 1040 + 128 + 20;     // one-iteration buffer hold past the last word, one command

    task automatic test_dispatch();
        longint last_beat;
        longint deadline;
        longint command_delay;
        int     position [2] = '{-1, -1};
        string  order = "";

        use_set("dispatch", DISPATCH_LATENCY, DISPATCH_LATENCY);
        order_checked = 1;
        ready_mode = READY_NEVER;
        set_config(0, 4'hF, 3'd2);
        set_enable(4'h1);

        // seventh command with up_ready low
        wait_first_beat(0, 3);
        last_beat = first_beats[0][3] + 2 * (CODEWORD_BEATS - 1);
        deadline = last_beat + 4 * DISPATCH_BOUND;
        while (!(commands_sent[0] == 6 && cmd_valid[0] === 1'b1 && cmd_sof[0] === 1'b1) && cycle <= deadline) begin
            @(posedge core_clk);
        end
        command_delay = cycle - last_beat;
        $display("dispatch: seventh command %0d core cycles after the last beat of codeword 3", command_delay);
        if (command_delay > DISPATCH_BOUND) begin
            error($sformatf("dispatch: seventh command %0d core cycles after codeword 3, expected %0d at most",
                            command_delay, DISPATCH_BOUND));
        end

        // frames once up_ready rises
        ready_mode = READY_ALWAYS;
        wait_commands(0, 8, 20000);
        set_enable(4'h0);
        wait_drained(60000);
        check_counters();
        for (int index = 0; index < frame_order[0].size(); index++) begin
            order = {order, $sformatf(" %0d", frame_order[0][index])};
            if (frame_order[0][index] == 3) begin
                position[0] = index;
            end
            if (frame_order[0][index] == 4) begin
                position[1] = index;
            end
        end
        $display("dispatch: frames left in the order%s", order);
        if (position[0] < 0 || position[1] < 0 || position[0] > position[1]) begin
            error($sformatf("dispatch: frames left in the order%s, frame 3 must leave ahead of frame 4", order));
        end
    endtask

    // COPY ORDER
    // Each round holds up_ready low from its start, so the staging buffer stops every channel's link inside the
    // failed frame of codeword 2. Codeword 4 then waits for the failing engine and ends before the 20-iteration
    // codeword 3 on the other engine: both copies wait in the completion queue, codeword 4's at the head, and
    // neither has been read when codeword 5 is dispatched. Codeword 5 must go to codeword 4's engine, whose copy
    // the unload reads first, and codeword 6 to the other one once up_ready rises, so that codeword 5, which
    // decodes as fast as codeword 6, leaves ahead of it. The second round does the same on the other engines.
    localparam int COPY_ORDER_LATENCY = 20;
    localparam int COPY_ORDER_ROUND   = 7;

    task automatic copy_order_round(input int round);
        int first = COPY_ORDER_ROUND * round;
        int position [CHANNELS][2];
        string order;

        ready_mode = READY_NEVER;
        set_enable(4'hF);
        // The channels stall with codewords 5 and 6 in buffers, and no buffer frees until up_ready rises, so
        // the disable stops the round after its seventh command.
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_first_beat(channel, first + 6);
        end
        wait_cycles(2 * CODEWORD_BEATS + 1000);
        set_enable(4'h0);
        wait_cycles(200);
        ready_mode = READY_ALWAYS;
        wait_drained(60000);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (commands_sent[channel] != first + COPY_ORDER_ROUND) begin
                error($sformatf("copy order round %0d: channel %0d sent %0d commands, expected %0d", round, channel,
                                commands_sent[channel], first + COPY_ORDER_ROUND));
            end
            position[channel] = '{-1, -1};
            order = "";
            foreach (frame_order[channel][index]) begin
                order = {order, $sformatf(" %0d", frame_order[channel][index])};
                if (frame_order[channel][index] == first + 5) begin
                    position[channel][0] = index;
                end
                if (frame_order[channel][index] == first + 6) begin
                    position[channel][1] = index;
                end
            end
            $display("copy order round %0d: channel %0d frames left in the order%s", round, channel, order);
            if (position[channel][0] < 0 || position[channel][1] < 0 || position[channel][0] > position[channel][1]) begin
                error($sformatf("copy order round %0d: channel %0d frames left in the order%s, frame %0d must leave ahead of frame %0d",
                                round, channel, order, first + 5, first + 6));
            end
        end
    endtask

    task automatic test_copy_order();
        use_set("copyorder", COPY_ORDER_LATENCY, COPY_ORDER_LATENCY);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            set_config(channel, 4'hF, 3'd3);
        end
        copy_order_round(0);
        copy_order_round(1);
        check_counters();
    endtask

    // COPY ORDER SWEEP
    // Every round holds up_ready low from its start. Codeword 2 fails at threshold 2 and its raw copy stops the
    // link; codeword 3, error-free, starts COPY_SWEEP_AFTER_FAILED core cycles after codeword 2's last beat, so it
    // ends after it and its copy waits in the completion queue with no slice read. Codeword 4 is corrected in its
    // seventh iteration on the other engine, and codeword 5's first beat comes a swept number of core cycles after
    // codeword 4's, so that it becomes the waiting codeword at each cycle around the end of codeword 4's decode. Its
    // dispatch then finds both engines free with both copies pending, codeword 3's at the head of the queue: codeword
    // 5 must go to codeword 3's engine, whose copy the unload reads first, and leave ahead of codeword 6.
    localparam int COPY_SWEEP_LATENCY      = 20;
    localparam int COPY_SWEEP_ROUND        = 7;
    localparam int COPY_SWEEP_AFTER_FAILED = 2300;
    // Codeword 4 is corrected on its 858th column update, and with the registered copy order of the earlier RTL
    // frames 5 and 6 swapped at 1214 and 1216 core cycles; the sweep runs five steps either side of them.
    localparam int COPY_SWEEP_FIRST        = 1204;  // codeword 5's first beat after codeword 4's, core cycles
    localparam int COPY_SWEEP_STEPS        = 11;    // in steps of two core cycles

    task automatic copy_sweep_round(input int round, input int offset);
        int first = COPY_SWEEP_ROUND * round;
        int position [CHANNELS][2];
        string order;

        for (int channel = 0; channel < CHANNELS; channel++) begin
            first_beat_gap[channel][first + 3] = 2 * (CODEWORD_BEATS - 1) + COPY_SWEEP_AFTER_FAILED;
            first_beat_gap[channel][first + 5] = offset;
        end
        ready_mode = READY_NEVER;
        set_enable(4'hF);
        // Codeword 2's buffer is held by the stopped link and codewords 5 and 6 fill the other two, so no
        // command follows the round's seventh before the disable.
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_first_beat(channel, first + 6);
        end
        wait_cycles(2 * CODEWORD_BEATS + 1000);
        set_enable(4'h0);
        wait_cycles(200);
        ready_mode = READY_ALWAYS;
        wait_drained(60000);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (commands_sent[channel] != first + COPY_SWEEP_ROUND) begin
                error($sformatf("copy sweep round %0d: channel %0d sent %0d commands, expected %0d", round, channel,
                                commands_sent[channel], first + COPY_SWEEP_ROUND));
            end
            if (first_beats[channel].size() < first + COPY_SWEEP_ROUND) begin
                error($sformatf("copy sweep round %0d: channel %0d started %0d codewords, expected %0d", round,
                                channel, first_beats[channel].size(), first + COPY_SWEEP_ROUND));
                continue;
            end
            position[channel] = '{-1, -1};
            order = "";
            foreach (frame_order[channel][index]) begin
                if (frame_order[channel][index] >= first % 256) begin
                    order = {order, $sformatf(" %0d", frame_order[channel][index])};
                end
                if (frame_order[channel][index] == (first + 5) % 256) begin
                    position[channel][0] = index;
                end
                if (frame_order[channel][index] == (first + 6) % 256) begin
                    position[channel][1] = index;
                end
            end
            $display("copy sweep round %0d: channel %0d, codeword 5 %0d core cycles after codeword 4, frames%s",
                     round, channel, first_beats[channel][first + 5] - first_beats[channel][first + 4], order);
            if (first_beats[channel][first + 5] - first_beats[channel][first + 4] != offset) begin
                error($sformatf("copy sweep round %0d: channel %0d started codeword 5 %0d core cycles after codeword 4, planned %0d",
                                round, channel, first_beats[channel][first + 5] - first_beats[channel][first + 4], offset));
            end
            if (position[channel][0] < 0 || position[channel][1] < 0 || position[channel][0] > position[channel][1]) begin
                error($sformatf("copy sweep round %0d: channel %0d frames left in the order%s, frame %0d must leave ahead of frame %0d",
                                round, channel, order, first + 5, first + 6));
            end
        end
    endtask

    task automatic test_copy_sweep();
        use_set("copysweep", COPY_SWEEP_LATENCY, COPY_SWEEP_LATENCY);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            set_config(channel, 4'hF, 3'd2);
        end
        for (int step = 0; step < COPY_SWEEP_STEPS; step++) begin
            copy_sweep_round(step, COPY_SWEEP_FIRST + 2 * step);
        end
        check_counters();
    endtask

    // APB REGISTERS
    task automatic test_apb();
        logic [31:0] value;
        int          set_count;
        logic [11:0] bad_addresses[$] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00D, 12'h012, 12'h020,
                                         12'h024, 12'h03C, 12'h05A, 12'h0BB, 12'h0C0, 12'h100, 12'h7FC,
                                         12'hFFC};
        use_set("basic", 0, PHY_LATENCY_MAX);

        // the eighth word of every channel's counter block
        for (int channel = 0; channel < CHANNELS; channel++) begin
            bad_addresses.push_back(counter_address(channel, COUNTER_CORRECTED + 1));
        end

        // reset values
        check_register(ADDR_ID, ID_VALUE, "ID");
        check_register(ADDR_CTRL, 32'd0, "CTRL");
        check_register(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
        check_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            check_register(cfg_address(channel), CFG_RESET, $sformatf("CH%0d_CFG", channel));
            for (int counter = COUNTER_STRAY; counter <= COUNTER_CORRECTED; counter++) begin
                check_register(counter_address(channel, counter), 32'd0, $sformatf("CH%0d counter %0d", channel, counter));
            end
        end

        // read-write fields
        for (int channel = 0; channel < CHANNELS; channel++) begin
            write_register(cfg_address(channel), 32'hFFFF_FFFF);
            check_register(cfg_address(channel), 32'h0000_070F, $sformatf("CH%0d_CFG", channel));
            set_config(channel, 4'h0, 3'd3);
            check_register(cfg_address(channel), 32'h0000_0300, $sformatf("CH%0d_CFG", channel));
        end
        write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
        check_register(ADDR_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE");
        write_register(ADDR_IRQ_ENABLE, 32'h0000_00A5);
        check_register(ADDR_IRQ_ENABLE, 32'h0000_00A5, "IRQ_ENABLE");
        write_register(ADDR_IRQ_ENABLE, 32'd0);

        // Enabled channels with no die send nothing.
        write_register(ADDR_CTRL, 32'hFFFF_FFFF);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            enable_now[channel] = 1;
        end
        shadow_enable = 4'hF;
        check_register(ADDR_CTRL, 32'h0000_000F, "CTRL");
        wait_pclk(60);
        set_enable(4'h0);
        check_register(ADDR_CTRL, 32'd0, "CTRL");

        // read-only and write-one-to-clear registers
        write_register(ADDR_ID, 32'hFFFF_FFFF);
        check_register(ADDR_ID, ID_VALUE, "ID");
        write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
        check_register(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            for (int counter = COUNTER_STRAY; counter <= COUNTER_CORRECTED; counter++) begin
                write_register(counter_address(channel, counter), 32'hFFFF_FFFF);
            end
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            for (int counter = COUNTER_STRAY; counter <= COUNTER_CORRECTED; counter++) begin
                check_register(counter_address(channel, counter), 32'd0, $sformatf("CH%0d counter %0d", channel, counter));
            end
        end

        // addresses outside the map or not word aligned
        foreach (bad_addresses[index]) begin
            check_slverr(1'b0, bad_addresses[index]);
            check_slverr(1'b1, bad_addresses[index]);
        end
        check_register(ADDR_CTRL, 32'd0, "CTRL");
        check_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
        check_register(cfg_address(0), 32'h0000_0300, "CH0_CFG");
        check_register(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");

        // traffic with interrupts
        write_register(ADDR_IRQ_ENABLE, 32'h0000_00FF);
        start_traffic(4'hF);

        // Channel 1 takes threshold 7 for codewords 2 and 3: the write lands while codeword 1 decodes.
        raw_first[1] = 2;
        raw_last[1] = 3;
        wait_first_beat(1, 2);
        set_config(1, 4'hF, 3'd7);
        wait_first_beat(1, 4);
        set_config(1, 4'hF, 3'd3);

        // Channel 2 stops after its fourth command and starts again.
        wait_commands(2, 4, 100000);
        set_enable(4'b1011);
        wait_cycles(6000);
        set_enable(4'b1111);

        // Channel 3 turns to dies 1 and 3, then to die 2 alone.
        wait_commands(3, 3, 100000);
        set_config(3, 4'b1010, 3'd3);
        wait_commands(3, 6, 100000);
        set_config(3, 4'b0100, 3'd3);

        wait_all_commands(8, 200000);
        set_enable(4'h0);
        wait_drained(100000);
        check_counters();

        // Every channel has sent a failed frame.
        wait_pclk(STATUS_COPY_PCLK);
        check_irq(8'h0F, 8'hFF);
        write_register(ADDR_IRQ_STATUS, 32'h0000_0005);
        check_irq(8'h0A, 8'hFF);
        write_register(ADDR_IRQ_ENABLE, 32'h0000_00F5);
        check_irq(8'h0A, 8'hF5);
        write_register(ADDR_IRQ_STATUS, 32'h0000_000A);
        check_irq(8'h00, 8'hF5);

        // A clear that meets a new drop event must leave the bit set.
        stray_stream[0] = 1;
        set_count = 0;
        for (int attempt = 0; attempt < 24; attempt++) begin
            write_register(ADDR_IRQ_STATUS, 32'h0000_0010);
            read_register(ADDR_IRQ_STATUS, value);
            set_count += value[4];
            wait_pclk(attempt % 5);
        end
        $display("IRQ_STATUS bit 4 read back set after %0d of 24 clears during drop events", set_count);
        wait_pclk(2 * STATUS_COPY_PCLK);
        stray_stream[0] = 0;
        wait_pclk(2 * STATUS_COPY_PCLK);
        check_irq(8'h10, 8'hF5);
        write_register(ADDR_IRQ_STATUS, 32'h0000_0010);
        wait_pclk(2 * STATUS_COPY_PCLK);
        check_irq(8'h00, 8'hF5);
        check_counters();

        // every threshold but 3, each channel in its own order
        run_threshold_groups();
    endtask

    task automatic wait_first_beat(input int channel, input int ordinal);
        longint deadline = cycle + 100000;
        while (first_beats[channel].size() <= ordinal) begin
            @(posedge core_clk);
            if (cycle > deadline) begin
                error($sformatf("channel %0d: codeword %0d never started", channel, ordinal));
                return;
            end
        end
    endtask

    // DROPS
    task automatic plan_fault(input int channel, input int ordinal, input fault_t kind, input int amount);
        fault_kind[channel][ordinal] = kind;
        fault_amount[channel][ordinal] = amount;
    endtask

    task automatic test_drops();
        use_set("random", 0, PHY_LATENCY_MAX);

        // stray, long and short codewords
        stray_before[0][0] = 37;
        plan_fault(0, 1, FAULT_LONG, 5);
        plan_fault(0, 2, FAULT_SHORT, 300);
        stray_before[0][4] = 3;
        plan_fault(0, 5, FAULT_SHORT, 400);
        plan_fault(0, 7, FAULT_LONG, 1);

        // tags and missing first beats
        plan_fault(1, 1, FAULT_UNKNOWN_TAG, 0);
        plan_fault(1, 3, FAULT_NO_SOF, 0);
        plan_fault(1, 5, FAULT_YOUNGER_TAG, 0);

        // Three missing codewords hold every buffer until the first reservation times out.
        plan_fault(2, 1, FAULT_MISSING, 0);
        plan_fault(2, 2, FAULT_MISSING, 0);
        plan_fault(2, 3, FAULT_MISSING, 0);
        idle_noise[2] = 1;

        // three drops of different kinds in a row
        plan_fault(3, 1, FAULT_SHORT, 100);
        plan_fault(3, 2, FAULT_UNKNOWN_TAG, 0);
        plan_fault(3, 3, FAULT_MISSING, 0);
        plan_fault(3, 4, FAULT_LONG, 600);
        gap_percent[3] = 20;

        // The next first beat ends a short codeword near the word at which its buffer may be dispatched. A whole
        // codeword follows each one, so that a load started on the freed buffer would meet new data.
        for (int ordinal = 12; ordinal < 24; ordinal += 2) begin
            plan_fault(0, ordinal, FAULT_SHORT, 2 * LOAD_WORDS - 8 + ordinal / 2);
        end

        write_register(ADDR_IRQ_ENABLE, 32'h0000_00F0);
        start_traffic(4'hF);
        wait_all_commands(12, 200000);
        wait_commands(0, 26, 100000);
        set_enable(4'h0);
        wait_drained(100000);
        check_counters();
        check_irq(8'hF0, 8'hF0);
    endtask

    // CORE RESET
    task automatic wait_upstream_transfer(input int limit);
        longint deadline = cycle + limit;
        do begin
            @(posedge core_clk);
            if (cycle > deadline) begin
                error("no upstream transfer to reset in");
                return;
            end
        end while (!(up_valid === 1'b1 && up_ready === 1'b1 && up_sof === 1'b0 && up_eof === 1'b0));
    endtask

    task automatic wait_upstream_valid(input int limit);
        longint deadline = cycle + limit;
        do begin
            @(posedge core_clk);
            if (cycle > deadline) begin
                error("no upstream beat offered to reset in");
                return;
            end
        end while (up_valid !== 1'b1);
    endtask

    task automatic wait_command_start(input int channel, input int limit);
        longint deadline = cycle + limit;
        do begin
            @(posedge core_clk);
            if (cycle > deadline) begin
                error($sformatf("channel %0d sent no command to reset in", channel));
                return;
            end
        end while (!(cmd_valid[channel] === 1'b1 && cmd_sof[channel] === 1'b1));
    endtask

    task automatic settle_after_reset(input int frames);
        wait_reset_done();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (enable_now[channel]) begin
                wait_frames(channel, frames, 60000);
            end
        end
    endtask

    task automatic test_reset_core();
        use_set("random", 0, PHY_LATENCY_MAX);
        write_register(ADDR_IRQ_ENABLE, 32'h0000_00FF);
        start_traffic(4'hF);
        wait_all_commands(3, 20000);

        // Upstream beats in flight with up_ready high, and stray beats through the reset.
        for (int step = 0; step < 4; step++) begin
            wait_upstream_transfer(40000);
            wait_cycles(step);
            for (int channel = 0; channel < CHANNELS; channel++) begin
                stray_in_reset[channel] = (step == 3);
            end
            core_reset(4, 0.1 + 0.2 * step, 0.15 + 0.2 * step);
            settle_after_reset(1);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            stray_in_reset[channel] = 0;
            check_reset_strays(channel);
        end

        // Beats queued behind a low up_ready when the reset comes
        for (int step = 0; step < 2; step++) begin
            ready_mode = READY_NEVER;
            wait_upstream_valid(40000);
            wait_cycles(40 + 3 * step);
            core_reset(4, 0.2 + 0.5 * step, 0.4);
            ready_mode = READY_ALWAYS;
            settle_after_reset(1);
        end

        // each core cycle of a command
        for (int offset = 0; offset < 16; offset++) begin
            wait_command_start(1, 20000);
            wait_cycles(offset);
            core_reset(4, 0.3, 0.6);
            wait_reset_done();
        end
        settle_after_reset(2);

        // A configuration copy cut by the reset completes after it.
        for (int offset = 0; offset < 10; offset++) begin
            set_config(0, (offset % 2 == 0) ? 4'b0011 : 4'b1100, 3'd3);
            wait_pclk(offset);
            #(0.37 * offset);
            core_reset(4, 0.5, 0.9);
            wait_reset_done();
            wait_commands(0, 3, 20000);
        end
        set_config(0, 4'hF, 3'd3);

        // APB accesses during a long reset and in the first cycle after it
        wait_all_commands(2, 20000);
        assert_core_reset(0.45);
        wait_pclk(2);
        check_register(ADDR_ID, ID_VALUE, "ID");
        check_register(ADDR_CTRL, 32'h0000_000F, "CTRL");
        check_register(cfg_address(0), CFG_RESET, "CH0_CFG");
        wait_cycles(300);
        release_core_reset(0.7);
        wait_cycles(RESET_SEQUENCE);
        check_register(ADDR_ID, ID_VALUE, "ID");
        set_config(2, 4'b0101, 3'd3);
        wait_pclk(STATUS_COPY_PCLK);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            check_register(counter_address(channel, COUNTER_FRAMES), 32'd0, $sformatf("CH%0d_FRAMES", channel));
            check_register(counter_address(channel, COUNTER_CORRECTED), 32'd0, $sformatf("CH%0d_CORRECTED", channel));
        end
        settle_after_reset(3);

        set_enable(4'h0);
        wait_drained(100000);
        check_counters();
    endtask

    // APB RESET
    task automatic test_reset_apb();
        logic [31:0] value;
        bit          slverr;
        use_set("random", 0, PHY_LATENCY_MAX);
        start_traffic(4'hF);
        wait_all_commands(3, 20000);

        // Minimum length mid-traffic, then a read in the first access the specification allows.
        assert_apb_reset();
        wait_pclk(1);
        release_apb_reset();
        wait_pclk(1);
        apb_access(1'b0, ADDR_ID, 32'd0, value, slverr);
        if (value !== ID_VALUE || slverr !== 1'b0) begin
            error($sformatf("first read after presetn returned 0x%08h, apb_pslverr %b", value, slverr));
        end
        check_register(ADDR_CTRL, 32'd0, "CTRL");
        check_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
        check_register(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            check_register(cfg_address(channel), CFG_RESET, $sformatf("CH%0d_CFG", channel));
        end
        if (apb_irq !== 1'b0) begin
            error("apb_irq high after presetn");
        end

        // Codewords already commanded are decoded and framed, and the counters survive.
        wait_drained(60000);
        check_counters();

        // Traffic resumes with the sequence numbers where they stopped.
        start_traffic(4'hF);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            wait_commands(channel, commands_sent[channel] + 3, 20000);
        end

        // A transfer held through a long reset is not answered.
        assert_apb_reset();
        apb_psel <= 1'b1;
        apb_paddr <= ADDR_ID;
        apb_pwrite <= 1'b0;
        wait_pclk(1);
        apb_penable <= 1'b1;
        wait_pclk(16);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        wait_pclk(2);
        release_apb_reset();
        wait_pclk(3);
        check_register(ADDR_CTRL, 32'd0, "CTRL");
        wait_drained(60000);

        // A configuration copy cut by presetn leaves the reset configuration on the core side.
        for (int offset = 0; offset < 6; offset++) begin
            start_traffic(4'h1);
            set_config(0, 4'b0101, 3'd3);
            wait_pclk(offset);
            apb_reset(2);
            set_enable(4'h1);
            wait_commands(0, commands_sent[0] + 5, 20000);
        end

        set_enable(4'h0);
        wait_drained(60000);
        check_counters();
    endtask

    // BOTH RESETS
    task automatic restart_after_both();
        wait_reset_done();
        wait_pclk(3);
        check_register(ADDR_CTRL, 32'd0, "CTRL");
        check_register(cfg_address(3), CFG_RESET, "CH3_CFG");
        start_traffic(4'hF);
        settle_after_reset(2);
    endtask

    task automatic test_reset_both();
        use_set("random", 0, PHY_LATENCY_MAX);
        start_traffic(4'hF);
        wait_all_commands(3, 20000);

        // together, at the minimum length of the slower domain
        fork
            core_reset(30, 0.2, 0.4);
            apb_reset(2);
        join
        restart_after_both();

        // rst_n first, presetn inside it, rst_n released first
        assert_core_reset(0.3);
        assert_apb_reset();
        wait_cycles(10);
        release_core_reset(0.5);
        wait_pclk(2);
        release_apb_reset();
        restart_after_both();

        // presetn first, rst_n inside it, presetn released first
        assert_apb_reset();
        wait_cycles(5);
        assert_core_reset(0.6);
        wait_pclk(2);
        release_apb_reset();
        wait_cycles(20);
        release_core_reset(0.8);
        restart_after_both();

        // a short presetn nested in a long rst_n
        assert_core_reset(0.1);
        wait_cycles(20);
        apb_reset(2);
        wait_cycles(20);
        release_core_reset(0.2);
        restart_after_both();

        set_enable(4'h0);
        wait_drained(60000);
        check_counters();
    endtask

    // SCAN CLOCK
    // In scan_mode both root muxes take scan_clk, the dividers pass their clock straight through and the reset
    // synchronizers are held released, so every count steps once per scan_clk edge and at no other time.
    localparam real SCAN_PERIOD_NS    = 10.0;
    localparam int  SCAN_HOLD         = 600;                // core cycles, longer than a configuration copy on pclk
    localparam int  SCAN_TRAFFIC      = 160;                // scan_clk edges for three commands on each channel
    localparam int  SCAN_OLD_EDGES    = 8;                  // the sequence stops the dividers from its eighth step
    localparam int  SCAN_RESTART_EDGE = RESTART_EDGE - 2;   // edge that begins count 0 after an entry in reset

    logic [1:0] scan_phase;                                 // expected count on every phase output
    logic       scan_up_phase;
    bit         scan_phase_known;
    int         scan_edges = 0;
    logic [9:0] scan_lane [CHANNELS];
    int         scan_byte_count [CHANNELS];
    logic [7:0] scan_bytes [CHANNELS][4];
    int         scan_commands [CHANNELS];
    int         scan_first_sof [CHANNELS];                  // scan_clk edge of the first cmd_sof
    int         pclk_edges = 0;

    always @(posedge pclk) begin
        pclk_edges++;
    end

    function automatic logic [9:0] command_lane(int channel);
        return {cmd_valid[channel], cmd_sof[channel], cmd_data[channel]};
    endfunction

    function automatic void check_scan_phase(string when);
        if (!scan_phase_known) begin
            return;
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (chan_phase[channel] !== scan_phase) begin
                error($sformatf("ch%0d_phase is %0d %s, expected %0d", channel, chan_phase[channel], when, scan_phase));
            end
        end
        if (up_phase !== scan_up_phase) begin
            error($sformatf("up_phase is %b %s, expected %b", up_phase, when, scan_up_phase));
        end
    endfunction

    // The sequencer steps on the edge that leaves count 0 and the command registers follow one scan_clk edge
    // later, so a lane may change only on the edge where the count becomes 2. Bytes are taken at count 3.
    function automatic void take_scan_lane(int channel);
        logic [9:0] lane = command_lane(channel);
        int         ordinal = scan_commands[channel];
        logic [7:0] wanted [4];

        if (!scan_phase_known) begin
            scan_lane[channel] = lane;
            return;
        end
        if (lane !== scan_lane[channel] && scan_phase != 2'd2) begin
            error($sformatf("channel %0d: command lane changed at scan_clk edge %0d, where the count became %0d",
                            channel, scan_edges, scan_phase));
        end
        if (lane[9:8] === 2'b11 && scan_first_sof[channel] < 0) begin
            scan_first_sof[channel] = scan_edges;
        end
        scan_lane[channel] = lane;
        if (scan_phase != 2'd3) begin
            return;
        end

        if (lane[9] !== 1'b1) begin
            if (lane[9] !== 1'b0 || scan_byte_count[channel] != 0) begin
                error($sformatf("channel %0d: cmd_valid %b after %0d bytes under scan_clk", channel, lane[9],
                                scan_byte_count[channel]));
            end
            scan_byte_count[channel] = 0;
            return;
        end
        if (lane[8] !== (scan_byte_count[channel] == 0)) begin
            error($sformatf("channel %0d: cmd_sof %b on byte %0d under scan_clk", channel, lane[8],
                            scan_byte_count[channel]));
            scan_byte_count[channel] = lane[8] ? 0 : scan_byte_count[channel];
        end
        scan_bytes[channel][scan_byte_count[channel]] = lane[7:0];
        scan_byte_count[channel]++;
        if (scan_byte_count[channel] < 4) begin
            return;
        end

        // Every die is enabled, so the dies follow 0, 1, 2 from the reset value of the last die.
        wanted = '{8'h30, 8'(ordinal % 4), 8'(ordinal), 8'h00};
        for (int index = 0; index < 4; index++) begin
            if (scan_bytes[channel][index] !== wanted[index]) begin
                error($sformatf("channel %0d command %0d under scan_clk: byte %0d is 0x%02h, expected 0x%02h",
                                channel, ordinal, index, scan_bytes[channel][index], wanted[index]));
            end
        end
        scan_commands[channel]++;
        scan_byte_count[channel] = 0;
    endfunction

    // Edge k stands for core edge k + 2 of an ordinary release, because scan_mode releases the synchronizers
    // at once. The old phase holds until the dividers stop, and the phase pins, which are registered ahead of
    // the count, show the restarted count from RESTART_EDGE on. Inputs change only at the falling edge, half a
    // period clear of the next rising one.
    task automatic scan_pulse();
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 1'b1;
        scan_edges++;
        scan_phase++;
        scan_up_phase = ~scan_up_phase;
        if (scan_edges == RESTART_EDGE) begin
            scan_phase = 2'(RESTART_EDGE - SCAN_RESTART_EDGE);
            scan_up_phase = ~scan_phase[0];
        end
        scan_phase_known = scan_edges <= SCAN_OLD_EDGES || scan_edges >= RESTART_EDGE;
        #(SCAN_PERIOD_NS / 2.0);
        check_scan_phase($sformatf("after scan_clk edge %0d", scan_edges));
        for (int channel = 0; channel < CHANNELS; channel++) begin
            take_scan_lane(channel);
        end
        if (up_valid !== 1'b0) begin
            error($sformatf("up_valid is %b after scan_clk edge %0d with nothing received", up_valid, scan_edges));
        end
        scan_clk = 1'b0;
    endtask

    // core_clk and pclk keep running while scan_clk stands still, and nothing may move.
    task automatic scan_hold(input int cycles);
        logic [31:0] prdata = apb_prdata;
        logic        pready = apb_pready;
        int          pclk_first = pclk_edges;
        repeat (cycles) begin
            @(posedge core_clk);
            #(0.25 * core_period_ns);
            check_scan_phase($sformatf("with scan_clk held after edge %0d", scan_edges));
            for (int channel = 0; channel < CHANNELS; channel++) begin
                if (command_lane(channel) !== scan_lane[channel]) begin
                    error($sformatf("channel %0d: command lane moved with scan_clk held", channel));
                    scan_lane[channel] = command_lane(channel);
                end
            end
            if (apb_prdata !== prdata || apb_pready !== pready) begin
                error($sformatf("APB response moved to 0x%08h, ready %b with scan_clk held", apb_prdata, apb_pready));
                prdata = apb_prdata;
                pready = apb_pready;
            end
        end
        if (pclk_edges - pclk_first < int'(cycles * core_period_ns / pclk_period_ns) - 1) begin
            error($sformatf("only %0d pclk edges in a hold of %0d core cycles", pclk_edges - pclk_first, cycles));
        end
    endtask

    // pclk runs against the bus.
    task automatic scan_apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                   output logic [31:0] rdata);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        scan_pulse();
        apb_penable = 1'b1;
        scan_pulse();
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
            error($sformatf("APB access to 0x%03h under scan_clk: apb_pready %b, apb_pslverr %b", address,
                            apb_pready, apb_pslverr));
        end
        rdata = apb_prdata;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        scan_pulse();
    endtask

    task automatic test_scanclock();
        logic [31:0] value;
        int          round;
        int          first_sof;

        // ENTRY IN RESET
        // Both resets stay low from here on. The synchronizers are cleared before scan_mode rises and must
        // count as released from the first scan_clk edge. Four pclk edges in presetn also empty the
        // configuration handshake, so its first round starts on the first scan_clk edge too.
        @(posedge pclk);
        #1.3;
        rst_n = 1'b0;
        presetn = 1'b0;
        wait_pclk(4);

        // scan_mode rises while core_clk and scan_clk are both low, so the roots give no edge.
        @(negedge core_clk);
        scan_en = 1'b0;
        scan_mode = 1'b1;
        scan_phase = chan_phase[0];
        scan_up_phase = ~chan_phase[0][0];
        scan_phase_known = 1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            scan_lane[channel] = command_lane(channel);
            scan_byte_count[channel] = 0;
            scan_commands[channel] = 0;
            scan_first_sof[channel] = -1;
        end
        check_scan_phase("on entry to scan_mode");
        if (apb_prdata !== 32'd0 || apb_pready !== 1'b0) begin
            error($sformatf("APB response 0x%08h, ready %b in reset on entry to scan_mode", apb_prdata, apb_pready));
        end

        // APB ON SCAN_CLK
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = ADDR_ID;
        scan_hold(SCAN_HOLD);
        scan_pulse();
        if (apb_prdata !== ID_VALUE || apb_pready !== 1'b1) begin
            error($sformatf("ID reads 0x%08h, ready %b after the first scan_clk edge, expected 0x%08h", apb_prdata,
                            apb_pready, ID_VALUE));
        end
        apb_penable = 1'b1;
        scan_pulse();
        if (apb_prdata !== ID_VALUE || apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
            error($sformatf("ID reads 0x%08h, ready %b, apb_pslverr %b under scan_clk, expected 0x%08h", apb_prdata,
                            apb_pready, apb_pslverr, ID_VALUE));
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        scan_pulse();
        if (apb_prdata !== 32'd0) begin
            error($sformatf("APB read data 0x%08h after the access under scan_clk", apb_prdata));
        end

        // COUNTS
        // The release sequence runs out before the configuration is written.
        while (scan_edges < RESET_SEQUENCE + 16) begin
            scan_pulse();
        end
        scan_hold(SCAN_HOLD / 4);
        repeat (5) begin
            scan_pulse();
        end
        scan_hold(SCAN_HOLD / 4);

        // COMMANDS
        // The copy to div2 and the command lanes on div4 run on scan_clk alone. With no codeword coming back,
        // each channel fills its three buffers and waits.
        //
        // The handshake toggles its request every six edges from edge 1: two synchronizer stages and the
        // acknowledge register on div2, two stages back. The first toggle after the write carries CTRL, whose
        // copy loads three edges later on div2 and reaches the partition's port register on the next one. The
        // sequencer launches on the following edge that leaves count 0, and the lane shows it one edge later.
        // The write is placed so that the copy arrives with one edge to spare. A div2 at half the rate of
        // scan_clk delays the copy by two edges or more, and so the launch by a whole count.
        round = scan_edges + 3;
        while ((round - 1) % 6 != 0 || 2'(round + 7 - SCAN_RESTART_EDGE) != 2'd2) begin
            scan_pulse();
            round = scan_edges + 3;
        end
        scan_apb_access(1'b1, ADDR_CTRL, 32'h0000_000F, value);
        first_sof = round + 7;
        scan_apb_access(1'b0, ADDR_CTRL, 32'd0, value);
        if (value !== 32'h0000_000F) begin
            error($sformatf("CTRL reads 0x%08h under scan_clk, expected 0x0000000F", value));
        end
        scan_hold(SCAN_HOLD);
        repeat (SCAN_TRAFFIC) begin
            scan_pulse();
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (scan_commands[channel] != 3) begin
                error($sformatf("channel %0d sent %0d commands in %0d scan_clk edges, expected 3", channel,
                                scan_commands[channel], SCAN_TRAFFIC));
            end
            if (scan_first_sof[channel] != first_sof) begin
                error($sformatf("channel %0d: first cmd_sof at scan_clk edge %0d, expected %0d", channel,
                                scan_first_sof[channel], first_sof));
            end
        end
        scan_hold(SCAN_HOLD / 4);
        $display("scan_mode: %0d scan_clk edges, ch0_phase %0d, %0d commands on each channel", scan_edges,
                 chan_phase[0], scan_commands[0]);
        test_scan_exit();
    endtask

    `include "nrb_tb_reset.svh"
    `include "nrb_tb_corners.svh"
    `include "nrb_tb_counters.svh"

    // FIRST RESET
    task automatic power_up();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            latency_min[channel] = 0;
            latency_max[channel] = PHY_LATENCY_MAX;
            gap_percent[channel] = 0;
            idle_noise[channel] = 0;
            stray_in_reset[channel] = 0;
            stray_stream[channel] = 0;
            raw_first[channel] = MAX_COMMANDS;
            raw_last[channel] = -1;
            enable_now[channel] = 0;
            enable_grace[channel] = 0;
            mask_now[channel] = 4'hF;
            mask_before[channel] = 4'hF;
            mask_grace[channel] = 0;
            for (int ordinal = 0; ordinal < MAX_COMMANDS; ordinal++) begin
                fault_kind[channel][ordinal] = FAULT_NONE;
                fault_amount[channel][ordinal] = 0;
                stray_before[channel][ordinal] = 0;
            end
            first_beat_gap[channel].delete();
            clear_records(channel);
        end
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (60) @(posedge core_clk);
        #(0.3 * core_period_ns);
        rst_n = 1'b1;
        presetn = 1'b1;
        reset_rise = cycle;
        wait_reset_done();
        wait_pclk(3);
    endtask

    task automatic run_test(string name);
        case (name)
            "workload":         test_workload();
            "failures":         test_failures();
            "diemix":           test_diemix();
            "backpressure":     test_backpressure();
            "apb":              test_apb();
            "drops":            test_drops();
            "reset_core":       test_reset_core();
            "reset_apb":        test_reset_apb();
            "reset_both":       test_reset_both();
            "worstorder":       test_worstorder();
            "scanclock":        test_scanclock();
            "reset_rules":      test_reset_rules();
            "corners":          test_corners();
            "counter_reset":    test_counter_reset();
            "corrected_stream": test_corrected_stream();
            "dispatch":         test_dispatch();
            "copyorder":        test_copy_order();
            "copysweep":        test_copy_sweep();
            default:            error($sformatf("unknown test %s", name));
        endcase
    endtask

    // MAIN
    initial begin : main
        real period;
        string then_name;
        if ($value$plusargs("period_ns=%f", period)) begin
            core_period_ns = period;
        end
        crc_setup();
        void'($value$plusargs("cases=%s", cases_folder));
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        $display("test %s, core period %0.5f ns", test_name, core_period_ns);
        power_up();

        run_test(test_name);

        // A second test in the same run, after a fresh power-up, where a
        // level's runs are at the limit that sign-off allows.
        if ($value$plusargs("then=%s", then_name)) begin
            $display("test %s follows, core cycle %0d", then_name, cycle);
            apb_started = 0;
            power_up();
            run_test(then_name);
        end

        for (int channel = 0; channel < CHANNELS; channel++) begin
            $display("channel %0d: %0d commands, %0d frames (%0d failed, %0d corrected), drops %0d..%0d stray %0d short %0d unreserved %0d lost",
                     channel, commands_sent[channel], frames_seen[channel], failed_seen[channel], corrected_seen[channel],
                     stray_low[channel], stray_high[channel], short_count[channel], unreserved_count[channel],
                     lost_count[channel]);
        end
        $display("test %s ended at core cycle %0d with %0d errors", test_name, cycle, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
