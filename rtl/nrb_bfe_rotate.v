// Barrel rotator of a 128-bit slice by a circulant shift.
module nrb_bfe_rotate #(
    parameter BACK = 0              // 0: out[b] = in[b - amount], 1: out[b] = in[b + amount]
) (
    input  [127:0] in,
    input  [6:0]   amount,
    output [127:0] out
);

    wire [128*8-1:0] level;

    assign level[127:0] = in;

    genvar k, b;
    generate
        for (k = 0; k < 7; k = k + 1) begin : stage
            for (b = 0; b < 128; b = b + 1) begin : position
                localparam integer FROM = BACK ? (b + (1 << k)) % 128 : (b + 128 - (1 << k)) % 128;
                assign level[128*(k+1) + b] = amount[k] ? level[128*k + FROM] : level[128*k + b];
            end
        end
    endgenerate

    assign out = level[128*7 +: 128];

endmodule
