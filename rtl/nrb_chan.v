// Channel partition: receive, buffers, bit-flip engines and link unload of one channel.
module nrb_chan #(
    parameter NUM_ENGINES = 2
) (
    input          core_clk,
    input          rst_n,
    input          div_run,
    input          scan_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,
    input  [31:0]  rx_data,
    input          rx_sof,
    input  [1:0]   rx_tag,
    input          rx_valid,
    output [7:0]   cmd_data,
    output         cmd_sof,
    output         cmd_valid,
    output [1:0]   phase,
    output [127:0] lnk_data,
    output         lnk_sof,
    output         lnk_eof,
    output         lnk_valid,
    input          lnk_ready,
    input          cfg_enable,
    input  [3:0]   cfg_die_mask,
    input  [2:0]   cfg_threshold,
    output [15:0]  sts_stray,
    output [15:0]  sts_short,
    output [15:0]  sts_unres,
    output [15:0]  sts_lost
);

    // Chains are stitched in layout.
    assign scan_out = 8'd0;

    // CORE PIN REGISTERS
    reg       rst_q;                  // active low
    reg       rst_div_q;              // active low, for the divided port registers
    reg       div_run_q;
    reg [1:0] phase_q;
    wire [1:0] core_phase;

    always @(posedge core_clk) begin
        rst_q     <= rst_n;
        div_run_q <= div_run;
    end

    always @(posedge core_clk) begin
        if (!core_phase[0]) begin
            rst_div_q <= rst_q;
        end
    end

    // The phase pin runs one cycle ahead of the count because the top registers it
    // once more. While the divider is held the count stays at 0.
    always @(posedge core_clk) begin
        if (div_run_q) begin
            phase_q <= core_phase + 2'd2;
        end else begin
            phase_q <= 2'd0;
        end
    end

    assign phase = phase_q;

    // DIVIDER
    wire div2_clk;
    wire div4_clk;

    nrb_divider u_divider (
        .clk       (core_clk),
        .div_run   (div_run_q),
        .scan_mode (scan_mode),
        .phase     (core_phase),
        .div2_clk  (div2_clk),
        .div4_clk  (div4_clk)
    );

    // PORT REGISTERS
    wire [31:0]  rx_data_q;
    wire         rx_sof_q;
    wire [1:0]   rx_tag_q;
    wire         rx_valid_q;
    wire         lnk_ready_q;
    wire         cfg_enable_q;
    wire [3:0]   cfg_die_mask_q;
    wire [2:0]   cfg_threshold_q;
    wire [7:0]   command_data;
    wire         command_sof;
    wire         command_valid;
    wire [127:0] beat_data;
    wire         beat_sof;
    wire         beat_eof;
    wire         beat_valid;
    wire [15:0]  stray_count;
    wire [15:0]  short_count;
    wire [15:0]  unres_count;
    wire [15:0]  lost_count;

    nrb_chan_portreg u_portreg (
        .div2_clk        (div2_clk),
        .div4_clk        (div4_clk),
        .rst_div_q       (rst_div_q),
        .rx_data         (rx_data),
        .rx_sof          (rx_sof),
        .rx_tag          (rx_tag),
        .rx_valid        (rx_valid),
        .cmd_data        (cmd_data),
        .cmd_sof         (cmd_sof),
        .cmd_valid       (cmd_valid),
        .lnk_data        (lnk_data),
        .lnk_sof         (lnk_sof),
        .lnk_eof         (lnk_eof),
        .lnk_valid       (lnk_valid),
        .lnk_ready       (lnk_ready),
        .cfg_enable      (cfg_enable),
        .cfg_die_mask    (cfg_die_mask),
        .cfg_threshold   (cfg_threshold),
        .sts_stray       (sts_stray),
        .sts_short       (sts_short),
        .sts_unres       (sts_unres),
        .sts_lost        (sts_lost),
        .rx_data_q       (rx_data_q),
        .rx_sof_q        (rx_sof_q),
        .rx_tag_q        (rx_tag_q),
        .rx_valid_q      (rx_valid_q),
        .command_data    (command_data),
        .command_sof     (command_sof),
        .command_valid   (command_valid),
        .beat_data       (beat_data),
        .beat_sof        (beat_sof),
        .beat_eof        (beat_eof),
        .beat_valid      (beat_valid),
        .lnk_ready_q     (lnk_ready_q),
        .cfg_enable_q    (cfg_enable_q),
        .cfg_die_mask_q  (cfg_die_mask_q),
        .cfg_threshold_q (cfg_threshold_q),
        .stray_count     (stray_count),
        .short_count     (short_count),
        .unres_count     (unres_count),
        .lost_count      (lost_count)
    );

    // RECEIVE
    wire        lookup_valid;
    wire [1:0]  lookup_tag;
    wire        lookup_hit;
    wire [1:0]  lookup_buffer;
    wire [1:0]  lookup_lost;
    wire        first_pending;
    wire        claim;
    wire        short_drop;
    wire [1:0]  short_buffer;
    wire        timeout_lost;
    wire        word_write;
    wire [1:0]  word_buffer;
    wire [7:0]  word_addr;
    wire [63:0] word_data;

    nrb_rx u_rx (
        .clk           (core_clk),
        .rst_n         (rst_q),
        .scan_en       (scan_en),
        .phase         (core_phase),
        .rx_data_q     (rx_data_q),
        .rx_sof_q      (rx_sof_q),
        .rx_tag_q      (rx_tag_q),
        .rx_valid_q    (rx_valid_q),
        .lookup_valid  (lookup_valid),
        .lookup_tag    (lookup_tag),
        .lookup_hit    (lookup_hit),
        .lookup_lost   (lookup_lost),
        .first_pending (first_pending),
        .claim         (claim),
        .short_drop    (short_drop),
        .short_buffer  (short_buffer),
        .claim_buffer  (lookup_buffer),
        .timeout_lost  (timeout_lost),
        .word_write    (word_write),
        .word_buffer   (word_buffer),
        .word_addr     (word_addr),
        .word_data     (word_data),
        .stray_count   (stray_count),
        .short_count   (short_count),
        .unres_count   (unres_count),
        .lost_count    (lost_count)
    );

    // SEQUENCER
    wire       reserve;
    wire [1:0] reserve_die;
    wire [7:0] reserve_seq;
    wire       buffer_free;

    nrb_seq u_seq (
        .clk            (core_clk),
        .rst_n          (rst_q),
        .phase          (core_phase),
        .cfg_enable_q   (cfg_enable_q),
        .cfg_die_mask_q (cfg_die_mask_q),
        .buffer_free    (buffer_free),
        .reserve        (reserve),
        .reserve_die    (reserve_die),
        .reserve_seq    (reserve_seq),
        .command_data   (command_data),
        .command_sof    (command_sof),
        .command_valid  (command_valid)
    );

    // BUFFER CONTROL
    wire [1:0]   start;
    wire [2:0]   threshold;
    wire [1:0]   abort;
    wire [1:0]   idle;
    wire [1:0]   rd_req;
    wire [15:0]  rd_addr;
    wire [1:0]   rd_gnt;
    wire [127:0] rd_data;
    wire [1:0]   rd_valid;
    wire [17:0]  wr_count;
    wire [1:0]   done;
    wire [3:0]   status;
    wire [9:0]   iterations;
    wire [23:0]  weight_before;
    wire [23:0]  weight_after;
    wire [1:0]   ul_req;
    wire [6:0]   ul_slice;
    wire [255:0] ul_data;
    wire [1:0]   ul_pending;
    wire [15:0]  ul_read;

    wire         head_valid;
    wire [1:0]   head_buffer;
    wire         head_engine;
    wire [1:0]   head_die;
    wire [7:0]   head_seq;
    wire [1:0]   head_status;
    wire [4:0]   head_iterations;
    wire [11:0]  head_weight_before;
    wire [11:0]  head_weight_after;
    wire         head_pop;
    wire         raw_req;
    wire [1:0]   raw_buffer;
    wire [7:0]   raw_addr;
    wire [63:0]  raw_data;
    wire         raw_release;
    wire [1:0]   release_buffer;

    wire [2:0]   ram_ce;
    wire [2:0]   ram_we;
    wire [23:0]  ram_addr;
    wire [63:0]  ram_wdata;
    wire [191:0] ram_rdata;

    nrb_bufctl u_bufctl (
        .clk                (core_clk),
        .rst_n              (rst_q),
        .scan_en            (scan_en),
        .phase              (core_phase),
        .cfg_threshold_q    (cfg_threshold_q),
        .reserve            (reserve),
        .reserve_die        (reserve_die),
        .reserve_seq        (reserve_seq),
        .buffer_free        (buffer_free),
        .lookup_valid       (lookup_valid),
        .lookup_tag         (lookup_tag),
        .lookup_hit         (lookup_hit),
        .lookup_buffer      (lookup_buffer),
        .lookup_lost        (lookup_lost),
        .first_pending      (first_pending),
        .claim              (claim),
        .short_drop         (short_drop),
        .short_buffer       (short_buffer),
        .timeout_lost       (timeout_lost),
        .word_write         (word_write),
        .word_buffer        (word_buffer),
        .word_addr          (word_addr),
        .word_data          (word_data),
        .start              (start),
        .threshold          (threshold),
        .abort              (abort),
        .idle               (idle),
        .rd_req             (rd_req),
        .rd_addr            (rd_addr),
        .rd_gnt             (rd_gnt),
        .rd_data            (rd_data),
        .rd_valid           (rd_valid),
        .wr_count           (wr_count),
        .done               (done),
        .status             (status),
        .iterations         (iterations),
        .weight_before      (weight_before),
        .weight_after       (weight_after),
        .head_valid         (head_valid),
        .head_buffer        (head_buffer),
        .head_engine        (head_engine),
        .head_die           (head_die),
        .head_seq           (head_seq),
        .head_status        (head_status),
        .head_iterations    (head_iterations),
        .head_weight_before (head_weight_before),
        .head_weight_after  (head_weight_after),
        .ul_pending         (ul_pending),
        .ul_read            (ul_read),
        .head_pop           (head_pop),
        .raw_req            (raw_req),
        .raw_buffer         (raw_buffer),
        .raw_addr           (raw_addr),
        .raw_data           (raw_data),
        .raw_release        (raw_release),
        .release_buffer     (release_buffer),
        .ram_ce             (ram_ce),
        .ram_we             (ram_we),
        .ram_addr           (ram_addr),
        .ram_wdata          (ram_wdata),
        .ram_rdata          (ram_rdata)
    );

    // RECEIVE BUFFERS
    nrb_ram_sp #(.WIDTH(64)) u_buf0 (
        .clk   (core_clk),
        .ce    (ram_ce[0]),
        .we    (ram_we[0]),
        .addr  (ram_addr[7:0]),
        .wdata (ram_wdata),
        .rdata (ram_rdata[63:0])
    );

    nrb_ram_sp #(.WIDTH(64)) u_buf1 (
        .clk   (core_clk),
        .ce    (ram_ce[1]),
        .we    (ram_we[1]),
        .addr  (ram_addr[15:8]),
        .wdata (ram_wdata),
        .rdata (ram_rdata[127:64])
    );

    nrb_ram_sp #(.WIDTH(64)) u_buf2 (
        .clk   (core_clk),
        .ce    (ram_ce[2]),
        .we    (ram_we[2]),
        .addr  (ram_addr[23:16]),
        .wdata (ram_wdata),
        .rdata (ram_rdata[191:128])
    );

    // ENGINES
    nrb_bfe u_bfe0 (
        .clk           (core_clk),
        .rst_n         (rst_q),
        .scan_en       (scan_en),
        .start         (start[0]),
        .threshold     (threshold),
        .abort         (abort[0]),
        .idle          (idle[0]),
        .rd_req        (rd_req[0]),
        .rd_addr       (rd_addr[7:0]),
        .rd_gnt        (rd_gnt[0]),
        .rd_data       (rd_data[63:0]),
        .rd_valid      (rd_valid[0]),
        .wr_count      (wr_count[8:0]),
        .done          (done[0]),
        .status        (status[1:0]),
        .iterations    (iterations[4:0]),
        .weight_before (weight_before[11:0]),
        .weight_after  (weight_after[11:0]),
        .ul_req        (ul_req[0]),
        .ul_slice      (ul_slice),
        .ul_data       (ul_data[127:0]),
        .ul_pending    (ul_pending[0]),
        .ul_read       (ul_read[7:0])
    );

    generate
        if (NUM_ENGINES > 1) begin : g_bfe1
            nrb_bfe u_bfe1 (
                .clk           (core_clk),
                .rst_n         (rst_q),
                .scan_en       (scan_en),
                .start         (start[1]),
                .threshold     (threshold),
                .abort         (abort[1]),
                .idle          (idle[1]),
                .rd_req        (rd_req[1]),
                .rd_addr       (rd_addr[15:8]),
                .rd_gnt        (rd_gnt[1]),
                .rd_data       (rd_data[127:64]),
                .rd_valid      (rd_valid[1]),
                .wr_count      (wr_count[17:9]),
                .done          (done[1]),
                .status        (status[3:2]),
                .iterations    (iterations[9:5]),
                .weight_before (weight_before[23:12]),
                .weight_after  (weight_after[23:12]),
                .ul_req        (ul_req[1]),
                .ul_slice      (ul_slice),
                .ul_data       (ul_data[255:128]),
                .ul_pending    (ul_pending[1]),
                .ul_read       (ul_read[15:8])
            );
        end else begin : g_one_engine
            // An engine that never reports idle is never started.
            assign idle[1]              = 1'b0;
            assign rd_req[1]            = 1'b0;
            assign rd_addr[15:8]        = 8'd0;
            assign done[1]              = 1'b0;
            assign status[3:2]          = 2'd0;
            assign iterations[9:5]      = 5'd0;
            assign weight_before[23:12] = 12'd0;
            assign weight_after[23:12]  = 12'd0;
            assign ul_data[255:128]     = 128'd0;
        end
    endgenerate

    // UNLOAD
    nrb_unload u_unload (
        .clk                (core_clk),
        .rst_n              (rst_q),
        .scan_en            (scan_en),
        .phase              (core_phase),
        .lnk_ready_q        (lnk_ready_q),
        .head_valid         (head_valid),
        .head_buffer        (head_buffer),
        .head_engine        (head_engine),
        .head_die           (head_die),
        .head_seq           (head_seq),
        .head_status        (head_status),
        .head_iterations    (head_iterations),
        .head_weight_before (head_weight_before),
        .head_weight_after  (head_weight_after),
        .head_pop           (head_pop),
        .done               (done),
        .status             (status),
        .ul_req             (ul_req),
        .ul_slice           (ul_slice),
        .ul_data            (ul_data),
        .ul_pending         (ul_pending),
        .ul_read            (ul_read),
        .raw_req            (raw_req),
        .raw_buffer         (raw_buffer),
        .raw_addr           (raw_addr),
        .raw_data           (raw_data),
        .raw_release        (raw_release),
        .release_buffer     (release_buffer),
        .beat_data          (beat_data),
        .beat_sof           (beat_sof),
        .beat_eof           (beat_eof),
        .beat_valid         (beat_valid)
    );

endmodule
