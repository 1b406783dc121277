// Upstream port with a beat queue behind its output registers.
module nrb_upport (
    input              div2_clk,
    input              rst_div,
    input              scan_en,

    // FRAMER
    input              in_valid,
    input      [127:0] in_data,
    input      [1:0]   in_chan,
    input              in_sof,
    input              in_eof,
    input              in_failed,
    input              in_corrected,

    // PINS
    output reg [127:0] up_data,
    output reg [1:0]   up_chan,
    output reg         up_sof,
    output reg         up_eof,
    output reg         up_valid,
    input              up_ready,

    // CREDIT AND FRAME COUNT
    output             moved,             // a beat left at the last div2 edge
    output             sent,              // that beat was a trailer
    output     [1:0]   sent_chan,
    output             sent_failed,
    output             sent_corrected
);

    localparam       DEPTH = 5;           // covers the grant-to-departure loop of six beats
    localparam [2:0] LAST  = 3'd4;

    // PIN SHADOWS
    // The beat shown at the last edge and the up_ready seen there tell the queue what left.
    // Besides this register, up_ready drives only the enable of the output clock gate.
    reg       ready_seen;
    reg       shown_valid;
    reg       shown_eof;
    reg [1:0] shown_chan;
    reg       shown_failed;
    reg       shown_corrected;
    reg       up_failed;                  // kept with the shown beat, not a pin
    reg       up_corrected;               // kept with the shown beat, not a pin

    always @(posedge div2_clk) begin
        if (!rst_div) begin
            ready_seen   <= 1'b0;
            shown_valid  <= 1'b0;
            shown_eof    <= 1'b0;
            shown_chan   <= 2'd0;
            shown_failed <= 1'b0;
            shown_corrected <= 1'b0;
        end else begin
            ready_seen   <= up_ready;
            shown_valid  <= up_valid;
            shown_eof    <= up_eof;
            shown_chan   <= up_chan;
            shown_failed <= up_failed;
            shown_corrected <= up_corrected;
        end
    end

    assign moved       = shown_valid & ready_seen;
    assign sent        = moved & shown_eof;
    assign sent_chan   = shown_chan;
    assign sent_failed = shown_failed;
    assign sent_corrected = shown_corrected;

    // QUEUE POINTERS
    // The read side learns one edge late whether the output registers took the head,
    // and selects the entry after it in that case.
    reg  [2:0] write_index;
    reg  [2:0] read_index;
    reg  [2:0] count;
    reg        offered;
    wire       took;
    wire [2:0] head;
    wire [2:0] held;
    wire       available;

    assign took      = offered & (ready_seen | ~shown_valid);
    assign head      = took ? ((read_index == LAST) ? 3'd0 : read_index + 3'd1) : read_index;
    assign held      = count - {2'd0, took};
    assign available = held != 3'd0;

    always @(posedge div2_clk) begin
        if (!rst_div) begin
            write_index <= 3'd0;
            read_index  <= 3'd0;
            count       <= 3'd0;
            offered     <= 1'b0;
        end else begin
            if (in_valid) begin
                write_index <= (write_index == LAST) ? 3'd0 : write_index + 3'd1;
            end
            read_index <= head;
            count      <= held + {2'd0, in_valid};
            offered    <= available;
        end
    end

    // QUEUE ENTRIES
    localparam WIDTH = 134;               // corrected, failed, eof, sof, chan, data

    wire [8*WIDTH-1:0] entries;            // padded to a power of two for the head select
    wire [WIDTH-1:0]       head_entry;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            reg [WIDTH-1:0] entry;
            wire            gclk;

            nrb_clk_gate u_gate (
                .clk     (div2_clk),
                .en      (in_valid && write_index == e),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                entry <= {in_corrected, in_failed, in_eof, in_sof, in_chan, in_data};
            end

            assign entries[WIDTH*e +: WIDTH] = entry;
        end
    endgenerate

    assign entries[8*WIDTH-1:DEPTH*WIDTH] = {(8-DEPTH)*WIDTH{1'b0}};
    assign head_entry = entries[WIDTH*head +: WIDTH];

    // OUTPUT REGISTERS
    // A shown beat must hold on the very edge where up_ready is low, so up_ready
    // enables this clock gate directly. It is the only gate on the pin's path.
    // The frame flags are qualified like up_valid, because the queue entries
    // have no reset and the flags are control outputs.
    wire out_gclk;

    nrb_clk_gate u_out_gate (
        .clk     (div2_clk),
        .en      (up_ready | ~up_valid | ~rst_div),
        .test_en (scan_en),
        .gclk    (out_gclk)
    );

    always @(posedge out_gclk) begin
        up_valid  <= rst_div & available;
        up_data   <= head_entry[127:0];
        up_chan   <= head_entry[129:128];
        up_sof    <= rst_div & available & head_entry[130];
        up_eof    <= rst_div & available & head_entry[131];
        up_failed <= head_entry[132];
        up_corrected <= head_entry[133];
    end

endmodule
