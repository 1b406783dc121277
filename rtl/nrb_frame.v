// Framer that turns link beats into frames with a header and a CRC trailer.
module nrb_frame (
    input              div2_clk,
    input              rst_div,
    input              scan_en,

    // ARBITER
    input              grant_valid,
    input      [1:0]   grant_chan,
    input              grant_header,
    input              grant_trailer,

    // STAGES
    input      [511:0] stage_data,        // channel c at [128c+127:128c]

    // PORT
    output             out_valid,
    output     [127:0] out_data,
    output     [1:0]   out_chan,
    output             out_sof,
    output             out_eof,
    output             out_failed,
    output             out_corrected,
    input              sent,              // a trailer left the port at the last div2 edge
    input      [1:0]   sent_chan,
    input              sent_failed,
    input              sent_corrected,

    // STATUS
    output     [63:0]  sts_frames,
    output     [63:0]  sts_failed,
    output     [63:0]  sts_corrected
);

    localparam [7:0] CORRECTED = 8'd1;
    localparam [7:0] FAILED = 8'd2;

    // FETCH
    // The stage reads at the div2 edge after the grant and holds the beat from the core edge after that.
    reg       fetch_valid;
    reg [1:0] fetch_chan;
    reg       fetch_header;
    reg       fetch_trailer;

    always @(posedge div2_clk) begin
        if (!rst_div) begin
            fetch_valid   <= 1'b0;
            fetch_chan    <= 2'd0;
            fetch_header  <= 1'b0;
            fetch_trailer <= 1'b0;
        end else begin
            fetch_valid   <= grant_valid;
            fetch_chan    <= grant_chan;
            fetch_header  <= grant_header;
            fetch_trailer <= grant_trailer;
        end
    end

    // BEAT REGISTER
    // The channel goes into the header here, so the CRC tree starts from registers.
    reg         beat_valid;
    reg [1:0]   beat_chan;
    reg [3:0]   beat_select;              // one-hot beat_chan for the CRC state select
    reg         beat_header;
    reg         beat_trailer;
    reg [127:0] beat_data;
    wire [127:0] fetch_data;
    wire        beat_gclk;

    always @(posedge div2_clk) begin
        if (!rst_div) begin
            beat_valid   <= 1'b0;
            beat_chan    <= 2'd0;
            beat_select  <= 4'd0;
            beat_header  <= 1'b0;
            beat_trailer <= 1'b0;
        end else begin
            beat_valid   <= fetch_valid;
            beat_chan    <= fetch_chan;
            beat_select  <= 4'd1 << fetch_chan;
            beat_header  <= fetch_header;
            beat_trailer <= fetch_trailer;
        end
    end

    assign fetch_data = stage_data[128*fetch_chan +: 128];

    nrb_clk_gate u_beat_gate (
        .clk     (div2_clk),
        .en      (fetch_valid & ~fetch_trailer),
        .test_en (scan_en),
        .gclk    (beat_gclk)
    );

    always @(posedge beat_gclk) begin
        if (fetch_header) begin
            beat_data <= {fetch_data[127:72], 6'd0, fetch_chan, fetch_data[63:0]};
        end else begin
            beat_data <= fetch_data;
        end
    end

    // CRC STATES
    reg  [31:0] crc0;
    reg  [31:0] crc1;
    reg  [31:0] crc2;
    reg  [31:0] crc3;
    wire [31:0] crc;
    wire [31:0] crc_start;
    wire [31:0] crc_next;
    wire [3:0]  crc_gclk;
    wire [3:0]  crc_load;

    assign crc = ({32{beat_select[0]}} & crc0)
               | ({32{beat_select[1]}} & crc1)
               | ({32{beat_select[2]}} & crc2)
               | ({32{beat_select[3]}} & crc3);

    assign crc_start = beat_header ? 32'hFFFFFFFF : crc;

    nrb_crc32 u_crc (
        .state (crc_start),
        .data  (beat_data),
        .next  (crc_next)
    );

    assign crc_load = {4{beat_valid & ~beat_trailer}} & beat_select;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_crc_gate
            nrb_clk_gate u_gate (
                .clk     (div2_clk),
                .en      (crc_load[c]),
                .test_en (scan_en),
                .gclk    (crc_gclk[c])
            );
        end
    endgenerate

    // The states need no reset, because every header starts its channel again.
    always @(posedge crc_gclk[0]) begin
        crc0 <= crc_next;
    end

    always @(posedge crc_gclk[1]) begin
        crc1 <= crc_next;
    end

    always @(posedge crc_gclk[2]) begin
        crc2 <= crc_next;
    end

    always @(posedge crc_gclk[3]) begin
        crc3 <= crc_next;
    end

    // FAILED FLAGS
    reg [3:0] failed;

    always @(posedge div2_clk) begin
        if (!rst_div) begin
            failed <= 4'd0;
        end else if (beat_valid && beat_header) begin
            failed[beat_chan] <= beat_data[23:16] == FAILED;
        end
    end

    // CORRECTED FLAGS
    reg [3:0] corrected;

    always @(posedge div2_clk) begin
        if (!rst_div) begin
            corrected <= 4'd0;
        end else if (beat_valid && beat_header) begin
            corrected[beat_chan] <= beat_data[23:16] == CORRECTED;
        end
    end

    // BEAT TO THE PORT
    assign out_valid  = beat_valid;
    assign out_chan   = beat_chan;
    assign out_sof    = beat_header;
    assign out_eof    = beat_trailer;
    assign out_failed = failed[beat_chan];
    assign out_corrected = corrected[beat_chan];
    assign out_data   = beat_trailer ? {96'd0, ~crc} : beat_data;

    // FRAME COUNTERS
    wire [3:0] count_gclk;
    wire [3:0] count_load;

    assign count_load = {4{sent}} & (4'd1 << sent_chan);

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_count
            reg [15:0] frames;
            reg [15:0] failures;
            reg [15:0] corrections;

            nrb_clk_gate u_gate (
                .clk     (div2_clk),
                .en      (count_load[c] | ~rst_div),
                .test_en (scan_en),
                .gclk    (count_gclk[c])
            );

            always @(posedge count_gclk[c]) begin
                if (!rst_div) begin
                    frames   <= 16'd0;
                    failures <= 16'd0;
                    corrections <= 16'd0;
                end else begin
                    if (frames != 16'hFFFF) begin
                        frames <= frames + 16'd1;
                    end
                    if (sent_failed && failures != 16'hFFFF) begin
                        failures <= failures + 16'd1;
                    end
                    if (sent_corrected && corrections != 16'hFFFF) begin
                        corrections <= corrections + 16'd1;
                    end
                end
            end

            assign sts_frames[16*c +: 16] = frames;
            assign sts_failed[16*c +: 16] = failures;
            assign sts_corrected[16*c +: 16] = corrections;
        end
    endgenerate

endmodule
