// Static clock select between a functional clock and the scan clock.
module nrb_clk_mux (
    input  clk_func,
    input  clk_scan,
    input  sel_scan,
    output clk_out
);

    wire sel_func;

    // Kit cells keep the select and both clock pins by name for the constraints.
    INVx2_ASAP7_75t_R u_sel_inv (
        .A (sel_scan),
        .Y (sel_func)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_func),
        .A2 (sel_func),
        .B1 (clk_scan),
        .B2 (sel_scan),
        .Y  (clk_out)
    );

endmodule
