// Clock divider giving div2 and div4 that rise together on the core edge where the count wraps.
module nrb_divider (
    input        clk,
    input        div_run,
    input        scan_mode,
    output [1:0] phase,
    output       div2_clk,
    output       div4_clk
);

    // COUNT
    reg [1:0] count;

    always @(posedge clk) begin
        if (!div_run) begin
            count <= 2'd0;
        end else begin
            count <= count + 2'd1;
        end
    end

    assign phase = count;

    // DIVIDED CLOCKS
    // The generated clocks are declared on these inverter outputs, not on the count register.
    wire div2_raw;
    wire div4_raw;

    INVx2_ASAP7_75t_R u_div2_inv (
        .A (count[0]),
        .Y (div2_raw)
    );

    INVx2_ASAP7_75t_R u_div4_inv (
        .A (count[1]),
        .Y (div4_raw)
    );

    // SCAN BYPASS
    nrb_clk_mux u_div2_mux (
        .clk_func (div2_raw),
        .clk_scan (clk),
        .sel_scan (scan_mode),
        .clk_out  (div2_clk)
    );

    nrb_clk_mux u_div4_mux (
        .clk_func (div4_raw),
        .clk_scan (clk),
        .sel_scan (scan_mode),
        .clk_out  (div4_clk)
    );

endmodule
