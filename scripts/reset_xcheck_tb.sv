`timescale 1ns/1ps
module reset_xcheck_tb;

    localparam real CORE_HALF = 0.35461;            // 1.41 GHz
    localparam real APB_HALF = 5.0;                 // 100 MHz
    localparam int CORE_RESET_CYCLES = 4;           // shortest rst_n
    localparam int APB_RESET_CYCLES = 2;            // shortest presetn
    localparam int CORE_SEQUENCE = 64;              // release after rst_n rises
    localparam logic [31:0] ID_VALUE = 32'h4E52_4201;

    // CLOCKS
    logic core_clk = 1'b0;
    logic pclk = 1'b0;
    logic scan_clk = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(APB_HALF) pclk = ~pclk;

    // DESIGN
    logic         rst_n;
    logic         presetn;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [35:0]  scan_in = '0;
    wire  [35:0]  scan_out;
    logic [31:0]  rx_data [4];
    logic [3:0]   rx_sof = '0;
    logic [1:0]   rx_tag [4];
    logic [3:0]   rx_valid = '0;
    wire  [7:0]   cmd_data [4];
    wire  [3:0]   cmd_sof;
    wire  [3:0]   cmd_valid;
    wire  [1:0]   chan_phase [4];
    wire  [127:0] up_data;
    wire  [1:0]   up_chan;
    wire          up_sof;
    wire          up_eof;
    wire          up_valid;
    logic         up_ready = 1'b1;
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

    initial begin
        for (int c = 0; c < 4; c++) begin
            rx_data[c] = '0;
            rx_tag[c] = '0;
        end
    end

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

    // CHECK WINDOWS
    // Core outputs are judged from the end of the core reset sequence until
    // the next rst_n, APB outputs from the first allowed access until the
    // next presetn. Phase equality holds at all times after the first reset.
    bit core_live = 1'b0;
    bit apb_live = 1'b0;
    bit first_reset_done = 1'b0;
    int errors = 0;
    int core_samples = 0;
    int apb_samples = 0;
    int phase_samples = 0;
    int command_edges = 0;

    // The first failure of each kind is printed with its time, the rest are counted.
    int failures [string];

    task automatic fail(input string kind, input string text);
        errors++;
        if (!failures.exists(kind)) begin
            failures[kind] = 0;
            $display("%t FAIL %s: %s", $realtime, kind, text);
        end
        failures[kind]++;
    endtask

    // CORE SIDE
    logic [1:0] last_phase;
    logic [3:0] last_valid;
    logic       last_known = 1'b0;

    always @(negedge core_clk) begin
        if (first_reset_done) begin
            for (int c = 1; c < 4; c++) begin
                if (chan_phase[c] !== chan_phase[0]) begin
                    fail("phases differ", $sformatf("ch%0d_phase %b differs from ch0_phase %b", c, chan_phase[c], chan_phase[0]));
                end
            end
        end
        if (core_live) begin
            core_samples++;
            for (int c = 0; c < 4; c++) begin
                if ($isunknown({cmd_valid[c], cmd_sof[c], chan_phase[c]})) begin
                    fail($sformatf("ch%0d control unknown", c), $sformatf("ch%0d control outputs unknown: valid %b sof %b phase %b",
                                   c, cmd_valid[c], cmd_sof[c], chan_phase[c]));
                end
            end
            if ($isunknown({up_valid, up_sof, up_eof, up_phase})) begin
                fail("upstream control unknown", $sformatf("upstream control outputs unknown: valid %b sof %b eof %b phase %b",
                               up_valid, up_sof, up_eof, up_phase));
            end

            // The four counts step 0, 1, 2, 3, and up_phase marks the top's div2 edges at counts 0 and 2.
            if (last_known && chan_phase[0] !== last_phase + 2'd1) begin
                fail("phase order", $sformatf("ch0_phase stepped from %0d to %0d", last_phase, chan_phase[0]));
            end
            if (up_phase !== !chan_phase[0][0]) begin
                fail("up_phase", $sformatf("up_phase %b in count %0d", up_phase, chan_phase[0]));
            end
            phase_samples++;

            // Command bytes move only on div4 edges, which begin the cycles of count 0.
            for (int c = 0; c < 4; c++) begin
                if (last_known && cmd_valid[c] !== last_valid[c]) begin
                    command_edges++;
                    if (chan_phase[c] !== 2'd0) begin
                        fail("command off div4", $sformatf("ch%0d_cmd_valid moved in count %0d", c, chan_phase[c]));
                    end
                end
            end
            last_phase = chan_phase[0];
            last_valid = cmd_valid;
            last_known = 1'b1;
        end else begin
            last_known = 1'b0;
        end
    end

    // APB SIDE
    always @(negedge pclk) begin
        if (apb_live) begin
            apb_samples++;
            if ($isunknown({apb_pready, apb_pslverr, apb_irq})) begin
                fail("APB control unknown", $sformatf("APB control outputs unknown: pready %b pslverr %b irq %b",
                               apb_pready, apb_pslverr, apb_irq));
            end
        end
    end

    // APB ACCESSES
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        @(negedge pclk);
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
            fail("APB access", $sformatf("APB access to 0x%03h: pready %b pslverr %b", address, apb_pready, apb_pslverr));
        end
        read_data = apb_prdata;
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // RESETS
    // Each reset is asserted between clock edges and held for its shortest length.
    task automatic core_reset();
        @(negedge core_clk);
        core_live = 1'b0;
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        rst_n = 1'b1;
    endtask

    task automatic core_release();
        repeat (CORE_SEQUENCE + 4) @(negedge core_clk);
        core_live = 1'b1;
        first_reset_done = 1'b1;
    endtask

    task automatic apb_reset();
        @(negedge pclk);
        apb_live = 1'b0;
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
    endtask

    // The first access has its access cycle right after the third rising
    // edge of pclk after presetn rises, the first that the port accepts.
    task automatic apb_release();
        logic [31:0] value;
        apb_live = 1'b1;
        @(posedge pclk);
        apb_access(1'b0, 12'h000, 32'h0, value);
        if (value !== ID_VALUE) begin
            fail("ID read", $sformatf("ID read 0x%08h in the first access after presetn", value));
        end
    endtask

    task automatic run_core(input int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] value;

        // Power-up from X with both resets at their shortest.
        rst_n = 1'b0;
        presetn = 1'b0;
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(negedge core_clk);
                rst_n = 1'b1;
                core_release();
            end
            begin
                repeat (APB_RESET_CYCLES) @(negedge pclk);
                presetn = 1'b1;
                apb_release();
            end
        join
        run_core(400);
        $display("%t power-up reset checked", $realtime);

        // Traffic: every channel sends commands.
        apb_access(1'b1, 12'h004, 32'h0000_000F, value);
        run_core(3000);
        if (command_edges == 0) begin
            fail("no commands", "no command left any channel after the enable");
        end
        $display("%t channels enabled, %0d command edges", $realtime, command_edges);

        // Core reset alone, in the middle of traffic.
        core_reset();
        core_release();
        run_core(3000);
        $display("%t core reset alone checked", $realtime);

        // APB reset alone.
        apb_reset();
        apb_release();
        apb_access(1'b1, 12'h004, 32'h0000_000F, value);
        run_core(3000);
        $display("%t APB reset alone checked", $realtime);

        // Both resets together.
        fork
            core_reset();
            apb_reset();
        join
        fork
            core_release();
            apb_release();
        join
        run_core(1000);
        $display("%t both resets checked", $realtime);

        // RESULTS
        $display("reset_xcheck: %0d core samples, %0d APB samples, %0d phase samples, %0d command edges",
                 core_samples, apb_samples, phase_samples, command_edges);
        foreach (failures[kind]) begin
            $display("reset_xcheck: %0d failures of kind '%s'", failures[kind], kind);
        end
        if (errors != 0) begin
            $error("reset_xcheck: %0d failures", errors);
        end else begin
            $display("reset_xcheck: pass");
        end
        $finish;
    end

endmodule
