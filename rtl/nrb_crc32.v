// CRC-32 of IEEE 802.3 advanced by one 128-bit beat, byte 0 first.
module nrb_crc32 (
    input  [31:0]  state,
    input  [127:0] data,
    output [31:0]  next
);

    localparam [31:0] POLY = 32'hEDB88320;

    // Inputs {state, data} that feed one output bit, found by running the serial
    // update on masks instead of values. Each output bit is then one XOR tree.
    function [159:0] taps;
        input integer out_bit;
        reg [32*160-1:0] term;
        reg [159:0]      feedback;
        integer          i;
        integer          b;
        begin
            for (b = 0; b < 32; b = b + 1) begin
                term[160*b +: 160] = {128'd0, 32'd1 << b} << 128;
            end
            for (i = 0; i < 128; i = i + 1) begin
                feedback = term[159:0] ^ ({32'd0, 128'd1 << i});
                for (b = 0; b < 31; b = b + 1) begin
                    term[160*b +: 160] = term[160*(b+1) +: 160] ^ (POLY[b] ? feedback : 160'd0);
                end
                term[160*31 +: 160] = POLY[31] ? feedback : 160'd0;
            end
            taps = term[160*out_bit +: 160];
        end
    endfunction

    genvar j;
    generate
        for (j = 0; j < 32; j = j + 1) begin : g_bit
            localparam [159:0] TAPS = taps(j);
            assign next[j] = ^({state, data} & TAPS);
        end
    endgenerate

endmodule
