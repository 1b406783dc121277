// Single-port SRAM wrapper for the receive and staging buffers.
module nrb_ram_sp #(
    parameter WIDTH = 64
) (
    input              clk,
    input              ce,
    input              we,
    input  [7:0]       addr,
    input  [WIDTH-1:0] wdata,
    output [WIDTH-1:0] rdata
);

    // MACRO SELECT
    generate
        if (WIDTH == 128) begin : g_wide
            fakeram_256x128 u_mem (
                .clk     (clk),
                .ce_in   (ce),
                .we_in   (we),
                .addr_in (addr),
                .wd_in   (wdata),
                .rd_out  (rdata)
            );
        end else begin : g_narrow
            fakeram_256x64 u_mem (
                .clk     (clk),
                .ce_in   (ce),
                .we_in   (we),
                .addr_in (addr),
                .wd_in   (wdata),
                .rd_out  (rdata)
            );
        end
    endgenerate

endmodule
