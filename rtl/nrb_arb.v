// Round-robin arbiter that picks one frame beat per div2 cycle.
module nrb_arb (
    input            div2_clk,
    input            rst_div,

    // STAGES
    input      [3:0] beat_ready,
    output     [3:0] take,

    // PORT
    input            moved,               // a beat left the port at the last div2 edge

    // GRANT TO THE FRAMER
    output reg       grant_valid,
    output reg [1:0] grant_chan,
    output reg       grant_header,
    output reg       grant_trailer
);

    localparam [6:0] TRAILER = 7'd113;    // header 0, payload 1 to 112
    localparam [2:0] CREDITS = 3'd6;      // the port's queue of five and its output register

    // FRAME POSITIONS
    reg [6:0] position0;
    reg [6:0] position1;
    reg [6:0] position2;
    reg [6:0] position3;
    reg [1:0] last;
    reg [2:0] outstanding;

    wire [3:0] trailer_due;

    assign trailer_due[0] = position0 == TRAILER;
    assign trailer_due[1] = position1 == TRAILER;
    assign trailer_due[2] = position2 == TRAILER;
    assign trailer_due[3] = position3 == TRAILER;

    // CHANNEL SELECT
    wire [3:0] request;
    reg  [1:0] select;
    reg        found;
    reg  [1:0] candidate;
    integer    step;

    assign request = beat_ready | trailer_due;

    always @(*) begin
        select = last;
        found  = 1'b0;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = last + step[1:0];
            if (!found && request[candidate]) begin
                select = candidate;
                found  = 1'b1;
            end
        end
    end

    // CREDIT
    wire [2:0] in_flight;
    wire       grant;

    assign in_flight = outstanding - {2'd0, moved};
    assign grant     = found && in_flight < CREDITS;

    assign take = {4{grant}} & ~trailer_due & (4'd1 << select);

    // GRANT
    reg [6:0] position;

    always @(*) begin
        case (select)
            2'd0:    position = position0;
            2'd1:    position = position1;
            2'd2:    position = position2;
            default: position = position3;
        endcase
    end

    always @(posedge div2_clk) begin
        if (!rst_div) begin
            grant_valid   <= 1'b0;
            grant_chan    <= 2'd0;
            grant_header  <= 1'b0;
            grant_trailer <= 1'b0;
            last          <= 2'd3;
            outstanding   <= 3'd0;
        end else begin
            grant_valid   <= grant;
            grant_chan    <= select;
            grant_header  <= position == 7'd0;
            grant_trailer <= position == TRAILER;
            outstanding   <= in_flight + {2'd0, grant};
            if (grant) begin
                last <= select;
            end
        end
    end

    // POSITION COUNTERS
    wire [6:0] position_next;

    assign position_next = (position == TRAILER) ? 7'd0 : position + 7'd1;

    always @(posedge div2_clk) begin
        if (!rst_div) begin
            position0 <= 7'd0;
            position1 <= 7'd0;
            position2 <= 7'd0;
            position3 <= 7'd0;
        end else if (grant) begin
            case (select)
                2'd0:    position0 <= position_next;
                2'd1:    position1 <= position_next;
                2'd2:    position2 <= position_next;
                default: position3 <= position_next;
            endcase
        end
    end

endmodule
