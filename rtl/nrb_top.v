// Top level of the four-channel NAND read bridge.
module nrb_top (
    // CLOCKS, RESETS AND TEST
    input          core_clk,
    input          pclk,
    input          scan_clk,
    input          rst_n,
    input          presetn,
    input          scan_mode,
    input          scan_en,
    input  [35:0]  scan_in,
    output [35:0]  scan_out,

    // CHANNEL 0
    input  [31:0]  ch0_rx_data,
    input          ch0_rx_sof,
    input  [1:0]   ch0_rx_tag,
    input          ch0_rx_valid,
    output [7:0]   ch0_cmd_data,
    output         ch0_cmd_sof,
    output         ch0_cmd_valid,
    output [1:0]   ch0_phase,

    // CHANNEL 1
    input  [31:0]  ch1_rx_data,
    input          ch1_rx_sof,
    input  [1:0]   ch1_rx_tag,
    input          ch1_rx_valid,
    output [7:0]   ch1_cmd_data,
    output         ch1_cmd_sof,
    output         ch1_cmd_valid,
    output [1:0]   ch1_phase,

    // CHANNEL 2
    input  [31:0]  ch2_rx_data,
    input          ch2_rx_sof,
    input  [1:0]   ch2_rx_tag,
    input          ch2_rx_valid,
    output [7:0]   ch2_cmd_data,
    output         ch2_cmd_sof,
    output         ch2_cmd_valid,
    output [1:0]   ch2_phase,

    // CHANNEL 3
    input  [31:0]  ch3_rx_data,
    input          ch3_rx_sof,
    input  [1:0]   ch3_rx_tag,
    input          ch3_rx_valid,
    output [7:0]   ch3_cmd_data,
    output         ch3_cmd_sof,
    output         ch3_cmd_valid,
    output [1:0]   ch3_phase,

    // UPSTREAM
    output [127:0] up_data,
    output [1:0]   up_chan,
    output         up_sof,
    output         up_eof,
    output         up_valid,
    input          up_ready,
    output         up_phase,

    // APB
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    output         apb_irq
);

    // CLOCKS AND RESETS
    wire       clk_core;
    wire       clk_apb;
    wire       div2_clk;
    wire [1:0] phase;
    wire       rst_div;
    wire       rst_apb;
    wire       chan_rst_n;
    wire       chan_div_run;

    nrb_clkgen u_clkgen (
        .core_clk     (core_clk),
        .pclk         (pclk),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .rst_n        (rst_n),
        .presetn      (presetn),
        .clk_core     (clk_core),
        .clk_apb      (clk_apb),
        .div2_clk     (div2_clk),
        .div4_clk     (),
        .phase        (phase),
        .rst_core     (),
        .rst_div      (rst_div),
        .chan_rst_n   (chan_rst_n),
        .chan_div_run (chan_div_run),
        .rst_apb      (rst_apb),
        .up_phase     (up_phase)
    );

    // CONFIGURATION AND STATUS
    wire [3:0]   cfg_enable;
    wire [15:0]  cfg_die_mask;
    wire [11:0]  cfg_threshold;
    wire [63:0]  sts_stray;
    wire [63:0]  sts_short;
    wire [63:0]  sts_unres;
    wire [63:0]  sts_lost;
    wire [63:0]  sts_frames;
    wire [63:0]  sts_failed;
    wire [63:0]  sts_corrected;

    // LINKS
    // The arbiter counts 113 beats per codeword, so the link's sof and eof flags stay open.
    wire [511:0] lnk_data;
    wire [3:0]   lnk_valid;
    wire [3:0]   lnk_ready;
    wire [7:0]   chan_phase;

    // CHANNEL 0 PARTITION
    nrb_chan u_chan0 (
        .core_clk      (clk_core),
        .rst_n         (chan_rst_n),
        .div_run       (chan_div_run),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:0]),
        .scan_out      (scan_out[7:0]),
        .rx_data       (ch0_rx_data),
        .rx_sof        (ch0_rx_sof),
        .rx_tag        (ch0_rx_tag),
        .rx_valid      (ch0_rx_valid),
        .cmd_data      (ch0_cmd_data),
        .cmd_sof       (ch0_cmd_sof),
        .cmd_valid     (ch0_cmd_valid),
        .phase         (chan_phase[1:0]),
        .lnk_data      (lnk_data[127:0]),
        .lnk_sof       (),
        .lnk_eof       (),
        .lnk_valid     (lnk_valid[0]),
        .lnk_ready     (lnk_ready[0]),
        .cfg_enable    (cfg_enable[0]),
        .cfg_die_mask  (cfg_die_mask[3:0]),
        .cfg_threshold (cfg_threshold[2:0]),
        .sts_stray     (sts_stray[15:0]),
        .sts_short     (sts_short[15:0]),
        .sts_unres     (sts_unres[15:0]),
        .sts_lost      (sts_lost[15:0])
    );

    // CHANNEL 1 PARTITION
    nrb_chan u_chan1 (
        .core_clk      (clk_core),
        .rst_n         (chan_rst_n),
        .div_run       (chan_div_run),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:8]),
        .scan_out      (scan_out[15:8]),
        .rx_data       (ch1_rx_data),
        .rx_sof        (ch1_rx_sof),
        .rx_tag        (ch1_rx_tag),
        .rx_valid      (ch1_rx_valid),
        .cmd_data      (ch1_cmd_data),
        .cmd_sof       (ch1_cmd_sof),
        .cmd_valid     (ch1_cmd_valid),
        .phase         (chan_phase[3:2]),
        .lnk_data      (lnk_data[255:128]),
        .lnk_sof       (),
        .lnk_eof       (),
        .lnk_valid     (lnk_valid[1]),
        .lnk_ready     (lnk_ready[1]),
        .cfg_enable    (cfg_enable[1]),
        .cfg_die_mask  (cfg_die_mask[7:4]),
        .cfg_threshold (cfg_threshold[5:3]),
        .sts_stray     (sts_stray[31:16]),
        .sts_short     (sts_short[31:16]),
        .sts_unres     (sts_unres[31:16]),
        .sts_lost      (sts_lost[31:16])
    );

    // CHANNEL 2 PARTITION
    nrb_chan u_chan2 (
        .core_clk      (clk_core),
        .rst_n         (chan_rst_n),
        .div_run       (chan_div_run),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[23:16]),
        .scan_out      (scan_out[23:16]),
        .rx_data       (ch2_rx_data),
        .rx_sof        (ch2_rx_sof),
        .rx_tag        (ch2_rx_tag),
        .rx_valid      (ch2_rx_valid),
        .cmd_data      (ch2_cmd_data),
        .cmd_sof       (ch2_cmd_sof),
        .cmd_valid     (ch2_cmd_valid),
        .phase         (chan_phase[5:4]),
        .lnk_data      (lnk_data[383:256]),
        .lnk_sof       (),
        .lnk_eof       (),
        .lnk_valid     (lnk_valid[2]),
        .lnk_ready     (lnk_ready[2]),
        .cfg_enable    (cfg_enable[2]),
        .cfg_die_mask  (cfg_die_mask[11:8]),
        .cfg_threshold (cfg_threshold[8:6]),
        .sts_stray     (sts_stray[47:32]),
        .sts_short     (sts_short[47:32]),
        .sts_unres     (sts_unres[47:32]),
        .sts_lost      (sts_lost[47:32])
    );

    // CHANNEL 3 PARTITION
    nrb_chan u_chan3 (
        .core_clk      (clk_core),
        .rst_n         (chan_rst_n),
        .div_run       (chan_div_run),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[31:24]),
        .scan_out      (scan_out[31:24]),
        .rx_data       (ch3_rx_data),
        .rx_sof        (ch3_rx_sof),
        .rx_tag        (ch3_rx_tag),
        .rx_valid      (ch3_rx_valid),
        .cmd_data      (ch3_cmd_data),
        .cmd_sof       (ch3_cmd_sof),
        .cmd_valid     (ch3_cmd_valid),
        .phase         (chan_phase[7:6]),
        .lnk_data      (lnk_data[511:384]),
        .lnk_sof       (),
        .lnk_eof       (),
        .lnk_valid     (lnk_valid[3]),
        .lnk_ready     (lnk_ready[3]),
        .cfg_enable    (cfg_enable[3]),
        .cfg_die_mask  (cfg_die_mask[15:12]),
        .cfg_threshold (cfg_threshold[11:9]),
        .sts_stray     (sts_stray[63:48]),
        .sts_short     (sts_short[63:48]),
        .sts_unres     (sts_unres[63:48]),
        .sts_lost      (sts_lost[63:48])
    );

    // PHASE OUTPUTS
    // Each partition drives its next count, so this register shows the count itself.
    reg [7:0] chan_phase_out;

    always @(posedge clk_core) begin
        chan_phase_out <= chan_phase;
    end

    assign ch0_phase = chan_phase_out[1:0];
    assign ch1_phase = chan_phase_out[3:2];
    assign ch2_phase = chan_phase_out[5:4];
    assign ch3_phase = chan_phase_out[7:6];

    // TOP SCAN CHAINS
    // The four top chains are stitched in the layout.
    assign scan_out[35:32] = 4'd0;

    // STAGING BUFFERS
    wire [3:0]   beat_ready;
    wire [3:0]   take;
    wire [511:0] stage_data;

    nrb_stage u_stage0 (
        .clk_core   (clk_core),
        .div2_clk   (div2_clk),
        .rst_div    (rst_div),
        .scan_en    (scan_en),
        .phase_odd  (phase[0]),
        .lnk_data   (lnk_data[127:0]),
        .lnk_valid  (lnk_valid[0]),
        .lnk_ready  (lnk_ready[0]),
        .beat_ready (beat_ready[0]),
        .take       (take[0]),
        .beat_data  (stage_data[127:0])
    );

    nrb_stage u_stage1 (
        .clk_core   (clk_core),
        .div2_clk   (div2_clk),
        .rst_div    (rst_div),
        .scan_en    (scan_en),
        .phase_odd  (phase[0]),
        .lnk_data   (lnk_data[255:128]),
        .lnk_valid  (lnk_valid[1]),
        .lnk_ready  (lnk_ready[1]),
        .beat_ready (beat_ready[1]),
        .take       (take[1]),
        .beat_data  (stage_data[255:128])
    );

    nrb_stage u_stage2 (
        .clk_core   (clk_core),
        .div2_clk   (div2_clk),
        .rst_div    (rst_div),
        .scan_en    (scan_en),
        .phase_odd  (phase[0]),
        .lnk_data   (lnk_data[383:256]),
        .lnk_valid  (lnk_valid[2]),
        .lnk_ready  (lnk_ready[2]),
        .beat_ready (beat_ready[2]),
        .take       (take[2]),
        .beat_data  (stage_data[383:256])
    );

    nrb_stage u_stage3 (
        .clk_core   (clk_core),
        .div2_clk   (div2_clk),
        .rst_div    (rst_div),
        .scan_en    (scan_en),
        .phase_odd  (phase[0]),
        .lnk_data   (lnk_data[511:384]),
        .lnk_valid  (lnk_valid[3]),
        .lnk_ready  (lnk_ready[3]),
        .beat_ready (beat_ready[3]),
        .take       (take[3]),
        .beat_data  (stage_data[511:384])
    );

    // ARBITER
    wire       moved;
    wire       grant_valid;
    wire [1:0] grant_chan;
    wire       grant_header;
    wire       grant_trailer;

    nrb_arb u_arb (
        .div2_clk      (div2_clk),
        .rst_div       (rst_div),
        .beat_ready    (beat_ready),
        .take          (take),
        .moved         (moved),
        .grant_valid   (grant_valid),
        .grant_chan    (grant_chan),
        .grant_header  (grant_header),
        .grant_trailer (grant_trailer)
    );

    // FRAMER
    wire         frame_valid;
    wire [127:0] frame_data;
    wire [1:0]   frame_chan;
    wire         frame_sof;
    wire         frame_eof;
    wire         frame_failed;
    wire         frame_corrected;
    wire         sent;
    wire [1:0]   sent_chan;
    wire         sent_failed;
    wire         sent_corrected;

    nrb_frame u_frame (
        .div2_clk      (div2_clk),
        .rst_div       (rst_div),
        .scan_en       (scan_en),
        .grant_valid   (grant_valid),
        .grant_chan    (grant_chan),
        .grant_header  (grant_header),
        .grant_trailer (grant_trailer),
        .stage_data    (stage_data),
        .out_valid     (frame_valid),
        .out_data      (frame_data),
        .out_chan      (frame_chan),
        .out_sof       (frame_sof),
        .out_eof       (frame_eof),
        .out_failed    (frame_failed),
        .out_corrected (frame_corrected),
        .sent          (sent),
        .sent_chan     (sent_chan),
        .sent_failed   (sent_failed),
        .sent_corrected (sent_corrected),
        .sts_frames    (sts_frames),
        .sts_failed    (sts_failed),
        .sts_corrected (sts_corrected)
    );

    // UPSTREAM PORT
    nrb_upport u_upport (
        .div2_clk    (div2_clk),
        .rst_div     (rst_div),
        .scan_en     (scan_en),
        .in_valid    (frame_valid),
        .in_data     (frame_data),
        .in_chan     (frame_chan),
        .in_sof      (frame_sof),
        .in_eof      (frame_eof),
        .in_failed   (frame_failed),
        .in_corrected (frame_corrected),
        .up_data     (up_data),
        .up_chan     (up_chan),
        .up_sof      (up_sof),
        .up_eof      (up_eof),
        .up_valid    (up_valid),
        .up_ready    (up_ready),
        .moved       (moved),
        .sent        (sent),
        .sent_chan   (sent_chan),
        .sent_failed (sent_failed),
        .sent_corrected (sent_corrected)
    );

    // REGISTERS
    nrb_apb u_apb (
        .clk_apb       (clk_apb),
        .rst_apb       (rst_apb),
        .scan_en       (scan_en),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .apb_irq       (apb_irq),
        .div2_clk      (div2_clk),
        .rst_div       (rst_div),
        .cfg_enable    (cfg_enable),
        .cfg_die_mask  (cfg_die_mask),
        .cfg_threshold (cfg_threshold),
        .sts_stray     (sts_stray),
        .sts_short     (sts_short),
        .sts_unres     (sts_unres),
        .sts_lost      (sts_lost),
        .sts_frames    (sts_frames),
        .sts_failed    (sts_failed),
        .sts_corrected (sts_corrected)
    );

endmodule
