// Port registers of the channel partition on the divided clocks.
module nrb_chan_portreg (
    input              div2_clk,
    input              div4_clk,
    input              rst_div_q,         // active low, changes only where div2 and div4 do not rise

    // PINS
    input      [31:0]  rx_data,
    input              rx_sof,
    input      [1:0]   rx_tag,
    input              rx_valid,
    output reg [7:0]   cmd_data,
    output reg         cmd_sof,
    output reg         cmd_valid,
    output reg [127:0] lnk_data,
    output reg         lnk_sof,
    output reg         lnk_eof,
    output reg         lnk_valid,
    input              lnk_ready,
    input              cfg_enable,
    input      [3:0]   cfg_die_mask,
    input      [2:0]   cfg_threshold,
    output reg [15:0]  sts_stray,
    output reg [15:0]  sts_short,
    output reg [15:0]  sts_unres,
    output reg [15:0]  sts_lost,

    // CORE SIDE
    output reg [31:0]  rx_data_q,
    output reg         rx_sof_q,
    output reg [1:0]   rx_tag_q,
    output reg         rx_valid_q,
    input      [7:0]   command_data,
    input              command_sof,
    input              command_valid,
    input      [127:0] beat_data,
    input              beat_sof,
    input              beat_eof,
    input              beat_valid,
    output reg         lnk_ready_q,
    output reg         cfg_enable_q,
    output reg [3:0]   cfg_die_mask_q,
    output reg [2:0]   cfg_threshold_q,
    input      [15:0]  stray_count,
    input      [15:0]  short_count,
    input      [15:0]  unres_count,
    input      [15:0]  lost_count
);

    // DIV2 FLAGS
    always @(posedge div2_clk) begin
        if (!rst_div_q) begin
            rx_valid_q   <= 1'b0;
            lnk_valid    <= 1'b0;
            lnk_ready_q  <= 1'b0;
            cfg_enable_q <= 1'b0;
        end else begin
            rx_valid_q   <= rx_valid;
            lnk_valid    <= beat_valid;
            lnk_ready_q  <= lnk_ready;
            cfg_enable_q <= cfg_enable;
        end
    end

    // DIV2 DATA
    always @(posedge div2_clk) begin
        rx_data_q       <= rx_data;
        rx_sof_q        <= rx_sof;
        rx_tag_q        <= rx_tag;
        lnk_data        <= beat_data;
        lnk_sof         <= beat_sof;
        lnk_eof         <= beat_eof;
        cfg_die_mask_q  <= cfg_die_mask;
        cfg_threshold_q <= cfg_threshold;
        sts_stray       <= stray_count;
        sts_short       <= short_count;
        sts_unres       <= unres_count;
        sts_lost        <= lost_count;
    end

    // DIV4 COMMAND LANE
    always @(posedge div4_clk) begin
        if (!rst_div_q) begin
            cmd_valid <= 1'b0;
        end else begin
            cmd_valid <= command_valid;
        end
    end

    always @(posedge div4_clk) begin
        cmd_data <= command_data;
        cmd_sof  <= command_sof;
    end

endmodule
