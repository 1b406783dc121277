// Pipelined population count of the 2,048 syndrome bits.
module nrb_bfe_popcount (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             flush,
    input             sample,
    input  [2047:0]   bits,
    output reg        ready,
    output [11:0]     count
);

    // STAGE VALIDS
    reg token_a;
    reg token_b;
    reg token_c;
    reg token_d;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            token_a <= 1'b0;
            token_b <= 1'b0;
            token_c <= 1'b0;
            token_d <= 1'b0;
            ready   <= 1'b0;
        end else begin
            token_a <= sample;
            token_b <= token_a;
            token_c <= token_b;
            token_d <= token_c;
            ready   <= token_d;
        end
    end

    // CLOCK GATES
    wire clk_a;
    wire clk_b;
    wire clk_c;
    wire clk_d;
    wire clk_e;

    nrb_clk_gate u_gate_a (.clk(clk), .en(sample),  .test_en(scan_en), .gclk(clk_a));
    nrb_clk_gate u_gate_b (.clk(clk), .en(token_a), .test_en(scan_en), .gclk(clk_b));
    nrb_clk_gate u_gate_c (.clk(clk), .en(token_b), .test_en(scan_en), .gclk(clk_c));
    nrb_clk_gate u_gate_d (.clk(clk), .en(token_c), .test_en(scan_en), .gclk(clk_d));
    nrb_clk_gate u_gate_e (.clk(clk), .en(token_d), .test_en(scan_en), .gclk(clk_e));

    function [4:0] ones16;
        input [15:0] value;
        integer i;
        begin
            ones16 = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                ones16 = ones16 + {4'd0, value[i]};
        end
    endfunction

    // 16-BIT GROUPS
    reg [128*5-1:0] sum_a;
    integer         g;

    always @(posedge clk_a) begin
        for (g = 0; g < 128; g = g + 1)
            sum_a[5*g +: 5] <= ones16(bits[16*g +: 16]);
    end

    // 64-BIT GROUPS
    reg [32*7-1:0] sum_b;

    always @(posedge clk_b) begin
        for (g = 0; g < 32; g = g + 1)
            sum_b[7*g +: 7] <= {2'd0, sum_a[20*g +: 5]} + {2'd0, sum_a[20*g+5 +: 5]}
                             + {2'd0, sum_a[20*g+10 +: 5]} + {2'd0, sum_a[20*g+15 +: 5]};
    end

    // 256-BIT GROUPS
    reg [8*9-1:0] sum_c;

    always @(posedge clk_c) begin
        for (g = 0; g < 8; g = g + 1)
            sum_c[9*g +: 9] <= {2'd0, sum_b[28*g +: 7]} + {2'd0, sum_b[28*g+7 +: 7]}
                             + {2'd0, sum_b[28*g+14 +: 7]} + {2'd0, sum_b[28*g+21 +: 7]};
    end

    // HALVES
    reg [2*11-1:0] sum_d;

    always @(posedge clk_d) begin
        for (g = 0; g < 2; g = g + 1)
            sum_d[11*g +: 11] <= {2'd0, sum_c[36*g +: 9]} + {2'd0, sum_c[36*g+9 +: 9]}
                               + {2'd0, sum_c[36*g+18 +: 9]} + {2'd0, sum_c[36*g+27 +: 9]};
    end

    // TOTAL
    reg [11:0] total;

    always @(posedge clk_e) begin
        total <= {1'b0, sum_d[10:0]} + {1'b0, sum_d[21:11]};
    end

    assign count = total;

endmodule
