// APB register file with the configuration and status crossings to div2 and the interrupt.
module nrb_apb (
    input             clk_apb,
    input             rst_apb,
    input             scan_en,
    input             apb_psel,
    input             apb_penable,
    input             apb_pwrite,
    input      [11:0] apb_paddr,
    input      [31:0] apb_pwdata,
    output reg [31:0] apb_prdata,
    output reg        apb_pready,
    output reg        apb_pslverr,
    output reg        apb_irq,
    input             div2_clk,
    input             rst_div,
    output reg [3:0]  cfg_enable,
    output reg [15:0] cfg_die_mask,
    output reg [11:0] cfg_threshold,
    input      [63:0] sts_stray,
    input      [63:0] sts_short,
    input      [63:0] sts_unres,
    input      [63:0] sts_lost,
    input      [63:0] sts_frames,
    input      [63:0] sts_failed,
    input      [63:0] sts_corrected
);

    localparam [31:0] ID_VALUE = 32'h4E52_4201;
    localparam [15:0] DIE_MASK_RESET = 16'hFFFF;
    localparam [11:0] THRESHOLD_RESET = {4{3'd3}};

    integer channel;

    // ADDRESS DECODE
    wire [9:0] word = apb_paddr[11:2];
    wire       aligned = apb_paddr[1:0] == 2'b00;
    wire       is_id = word == 10'd0;
    wire       is_ctrl = word == 10'd1;
    wire       is_irq_status = word == 10'd2;
    wire       is_irq_enable = word == 10'd3;
    wire       is_cfg = word[9:2] == 8'd1;
    wire       is_counter = word >= 10'd16 && word < 10'd48 && word[2:0] < 3'd7;
    wire       mapped = aligned && (is_id || is_ctrl || is_irq_status || is_irq_enable || is_cfg || is_counter);
    wire [1:0] cfg_channel = word[1:0];
    wire [1:0] counter_channel = word[4:3] - 2'd2;
    wire [2:0] counter_index = word[2:0];

    wire write = apb_psel && apb_penable && apb_pwrite && apb_pready && mapped;

    // CONTROL REGISTERS
    reg  [3:0]  ctrl_enable;
    reg  [7:0]  irq_enable;
    reg  [15:0] die_mask;
    reg  [11:0] threshold;
    wire        control_clk;

    nrb_clk_gate u_control_gate (
        .clk     (clk_apb),
        .en      (write || !rst_apb),
        .test_en (scan_en),
        .gclk    (control_clk)
    );

    always @(posedge control_clk) begin : control_write
        integer channel;
        if (!rst_apb) begin
            ctrl_enable <= 4'd0;
            irq_enable <= 8'd0;
            die_mask <= DIE_MASK_RESET;
            threshold <= THRESHOLD_RESET;
        end else begin
            if (is_ctrl) begin
                ctrl_enable <= apb_pwdata[3:0];
            end
            if (is_irq_enable) begin
                irq_enable <= apb_pwdata[7:0];
            end
            for (channel = 0; channel < 4; channel = channel + 1) begin
                if (is_cfg && cfg_channel == channel) begin
                    die_mask[4*channel +: 4] <= apb_pwdata[3:0];
                    threshold[3*channel +: 3] <= apb_pwdata[10:8];
                end
            end
        end
    end

    // CONFIGURATION CROSSING
    wire [31:0] config_held;
    wire        config_take;

    nrb_apb_xfer #(
        .WIDTH (32)
    ) u_config_xfer (
        .source_clk   (clk_apb),
        .source_rst_n (rst_apb),
        .source_data  ({threshold, die_mask, ctrl_enable}),
        .target_clk   (div2_clk),
        .scan_en      (scan_en),
        .held         (config_held),
        .take         (config_take)
    );

    wire config_clk;

    nrb_clk_gate u_config_gate (
        .clk     (div2_clk),
        .en      (config_take || !rst_div),
        .test_en (scan_en),
        .gclk    (config_clk)
    );

    always @(posedge config_clk) begin
        if (!rst_div) begin
            cfg_enable <= 4'd0;
            cfg_die_mask <= DIE_MASK_RESET;
            cfg_threshold <= THRESHOLD_RESET;
        end else begin
            {cfg_threshold, cfg_die_mask, cfg_enable} <= config_held;
        end
    end

    // STATUS CROSSING
    wire [447:0] status_held;
    wire         status_take;

    nrb_apb_xfer #(
        .WIDTH (448)
    ) u_status_xfer (
        .source_clk   (div2_clk),
        .source_rst_n (rst_div),
        .source_data  ({sts_corrected, sts_failed, sts_frames, sts_lost, sts_unres, sts_short, sts_stray}),
        .target_clk   (clk_apb),
        .scan_en      (scan_en),
        .held         (status_held),
        .take         (status_take)
    );

    wire [63:0] held_stray = status_held[63:0];
    wire [63:0] held_short = status_held[127:64];
    wire [63:0] held_unres = status_held[191:128];
    wire [63:0] held_lost = status_held[255:192];
    wire [63:0] held_frames = status_held[319:256];
    wire [63:0] held_failed = status_held[383:320];
    wire [63:0] held_corrected = status_held[447:384];

    // STATUS COPIES
    reg  [63:0] copy_stray;
    reg  [63:0] copy_short;
    reg  [63:0] copy_unres;
    reg  [63:0] copy_lost;
    reg  [63:0] copy_frames;
    reg  [63:0] copy_failed;
    reg  [63:0] copy_corrected;
    reg         copies_loaded;    // cleared by presetn
    wire        status_clk;

    nrb_clk_gate u_status_gate (
        .clk     (clk_apb),
        .en      (status_take || !rst_apb),
        .test_en (scan_en),
        .gclk    (status_clk)
    );

    always @(posedge status_clk) begin
        if (!rst_apb) begin
            copy_stray <= 64'd0;
            copy_short <= 64'd0;
            copy_unres <= 64'd0;
            copy_lost <= 64'd0;
            copy_frames <= 64'd0;
            copy_failed <= 64'd0;
            copy_corrected <= 64'd0;
            copies_loaded <= 1'b0;
        end else begin
            copy_stray <= held_stray;
            copy_short <= held_short;
            copy_unres <= held_unres;
            copy_lost <= held_lost;
            copy_frames <= held_frames;
            copy_failed <= held_failed;
            copy_corrected <= held_corrected;
            copies_loaded <= 1'b1;
        end
    end

    // INTERRUPT EVENTS
    // A counter copy that takes a new nonzero value is an event. The first
    // copy after presetn and the zeros after a core reset are not, because
    // no frame failed and nothing was dropped.
    reg [7:0] irq_event;

    always @(*) begin
        irq_event = 8'd0;
        if (status_take && copies_loaded) begin
            for (channel = 0; channel < 4; channel = channel + 1) begin
                irq_event[channel] = counter_event(held_failed[16*channel +: 16], copy_failed[16*channel +: 16]);
                irq_event[4 + channel] = counter_event(held_stray[16*channel +: 16], copy_stray[16*channel +: 16])
                                      || counter_event(held_short[16*channel +: 16], copy_short[16*channel +: 16])
                                      || counter_event(held_unres[16*channel +: 16], copy_unres[16*channel +: 16])
                                      || counter_event(held_lost[16*channel +: 16], copy_lost[16*channel +: 16]);
            end
        end
    end

    function counter_event;
        input [15:0] next_value;
        input [15:0] last_value;
        begin
            counter_event = next_value != last_value && next_value != 16'd0;
        end
    endfunction

    // INTERRUPT STATUS
    // An event in the cycle of a clearing write keeps its bit set.
    reg  [7:0] irq_status;
    wire [7:0] irq_clear = write && is_irq_status ? apb_pwdata[7:0] : 8'd0;
    wire [7:0] irq_status_next = (irq_status & ~irq_clear) | irq_event;
    wire [7:0] irq_enable_next = write && is_irq_enable ? apb_pwdata[7:0] : irq_enable;

    always @(posedge clk_apb) begin
        if (!rst_apb) begin
            irq_status <= 8'd0;
            apb_irq <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            apb_irq <= |(irq_status_next & irq_enable_next);
        end
    end

    // READ DATA
    reg [15:0] counter_value;
    reg [31:0] read_value;

    always @(*) begin
        case (counter_index)
            3'd0: counter_value = copy_stray[16*counter_channel +: 16];
            3'd1: counter_value = copy_short[16*counter_channel +: 16];
            3'd2: counter_value = copy_unres[16*counter_channel +: 16];
            3'd3: counter_value = copy_lost[16*counter_channel +: 16];
            3'd4: counter_value = copy_frames[16*counter_channel +: 16];
            3'd5: counter_value = copy_failed[16*counter_channel +: 16];
            default: counter_value = copy_corrected[16*counter_channel +: 16];
        endcase
    end

    always @(*) begin
        read_value = 32'd0;
        if (is_id) begin
            read_value = ID_VALUE;
        end
        if (is_ctrl) begin
            read_value[3:0] = ctrl_enable;
        end
        if (is_irq_status) begin
            read_value[7:0] = irq_status;
        end
        if (is_irq_enable) begin
            read_value[7:0] = irq_enable;
        end
        if (is_cfg) begin
            read_value[3:0] = die_mask[4*cfg_channel +: 4];
            read_value[10:8] = threshold[3*cfg_channel +: 3];
        end
        if (is_counter) begin
            read_value[15:0] = counter_value;
        end
    end

    // APB RESPONSE
    // The response registers load from the address pins in every selected
    // cycle, which puts the data out in the access cycle with no wait state.
    always @(posedge clk_apb) begin
        if (!rst_apb) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= 1'b1;
            apb_pslverr <= apb_psel && !mapped;
            apb_prdata <= apb_psel && !apb_pwrite && mapped ? read_value : 32'd0;
        end
    end

endmodule
