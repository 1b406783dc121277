// Toggle handshake that copies a word from one clock domain to another, round after round.
module nrb_apb_xfer #(
    parameter WIDTH = 32
) (
    input                  source_clk,
    input                  source_rst_n,
    input  [WIDTH-1:0]     source_data,
    input                  target_clk,
    input                  scan_en,
    output reg [WIDTH-1:0] held,
    output                 take
);

    // SOURCE SIDE
    // A new round starts as soon as the previous one is acknowledged, and
    // held is loaded only then to keep it stable while the target samples
    // it. A source reset in mid-round relies on the source staying in reset
    // until the acknowledge has settled, which both resets' lengths give.
    reg  request;
    wire acknowledge_sync;
    wire idle = request == acknowledge_sync;
    wire launch = source_rst_n && idle;
    wire held_clk;

    always @(posedge source_clk) begin
        if (!source_rst_n) begin
            request <= 1'b0;
        end else if (idle) begin
            request <= !request;
        end
    end

    nrb_clk_gate u_held_gate (
        .clk     (source_clk),
        .en      (launch),
        .test_en (scan_en),
        .gclk    (held_clk)
    );

    always @(posedge held_clk) begin
        held <= source_data;
    end

    // TARGET SIDE
    // The acknowledge follows the synchronized request with no reset of its
    // own, so the handshake resumes by itself after a reset on either side.
    wire request_sync;
    reg  acknowledge;

    nrb_sync u_request_sync (
        .clk (target_clk),
        .d   (request),
        .q   (request_sync)
    );

    always @(posedge target_clk) begin
        acknowledge <= request_sync;
    end

    assign take = request_sync != acknowledge;

    nrb_sync u_acknowledge_sync (
        .clk (source_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

endmodule
