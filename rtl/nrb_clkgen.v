// Root clock muxes, top divider, and the reset and divider-restart sequence for the block.
module nrb_clkgen (
    input        core_clk,
    input        pclk,
    input        scan_clk,
    input        scan_mode,
    input        rst_n,
    input        presetn,
    output       clk_core,
    output       clk_apb,
    output       div2_clk,
    output       div4_clk,
    output [1:0] phase,
    output reg   rst_core,
    output reg   rst_div,
    output reg   chan_rst_n,
    output reg   chan_div_run,
    output       rst_apb,
    output reg   up_phase
);

    // CLOCK MUXES
    nrb_clk_mux u_core_mux (
        .clk_func (core_clk),
        .clk_scan (scan_clk),
        .sel_scan (scan_mode),
        .clk_out  (clk_core)
    );

    nrb_clk_mux u_apb_mux (
        .clk_func (pclk),
        .clk_scan (scan_clk),
        .sel_scan (scan_mode),
        .clk_out  (clk_apb)
    );

    // RESET SYNCHRONIZERS
    // In scan_mode the asynchronous clears are blocked and both synchronized
    // resets are held inactive to keep the reset pins out of shift and capture.
    wire       core_clear_n = rst_n | scan_mode;
    wire       apb_clear_n = presetn | scan_mode;
    reg  [1:0] core_sync;
    reg  [1:0] apb_sync;

    always @(posedge clk_core or negedge core_clear_n) begin
        if (!core_clear_n) begin
            core_sync <= 2'b00;
        end else begin
            core_sync <= {core_sync[0], 1'b1};
        end
    end

    always @(posedge clk_apb or negedge apb_clear_n) begin
        if (!apb_clear_n) begin
            apb_sync <= 2'b00;
        end else begin
            apb_sync <= {apb_sync[0], 1'b1};
        end
    end

    wire core_released = core_sync[1] | scan_mode;

    assign rst_apb = apb_sync[1] | scan_mode;

    // SEQUENCE
    // The step count is held at zero while the synchronized reset is low,
    // which restarts the sequence on every rst_n from any count. Steps 8 to
    // 11 stop the dividers. The release at step 61 reaches the core logic two
    // registers later, 64 core cycles after rst_n is first sampled high and
    // on the edge where phase becomes 1.
    localparam [5:0] STOP_FIRST = 6'd8;
    localparam [5:0] STOP_LAST = 6'd11;
    localparam [5:0] RELEASE_STEP = 6'd61;

    reg  [5:0] step;

    always @(posedge clk_core) begin
        if (!core_released) begin
            step <= 6'd0;
        end else if (step != RELEASE_STEP) begin
            step <= step + 6'd1;
        end
    end

    wire divider_stop = core_released && step >= STOP_FIRST && step <= STOP_LAST;
    wire release_now = core_released && step == RELEASE_STEP;

    // LEVEL RESETS AND DIVIDER RUN
    // Each partition registers chan_rst_n and chan_div_run once more. The
    // top takes its own copies from the same registers to match that depth.
    reg div_run;

    always @(posedge clk_core) begin
        chan_div_run <= !divider_stop;
        chan_rst_n <= release_now;
        div_run <= chan_div_run;
        rst_core <= chan_rst_n;
    end

    // rst_div feeds divided registers and moves only on edges where phase becomes 1 or 3.
    always @(posedge clk_core) begin
        if (!phase[0]) begin
            rst_div <= chan_rst_n;
        end
    end

    // DIVIDER
    nrb_divider u_divider (
        .clk       (clk_core),
        .div_run   (div_run),
        .scan_mode (scan_mode),
        .phase     (phase),
        .div2_clk  (div2_clk),
        .div4_clk  (div4_clk)
    );

    // UPSTREAM PHASE
    // Loaded from the next count to show the current one at the pin.
    always @(posedge clk_core) begin
        up_phase <= !div_run || phase[0];
    end

endmodule
