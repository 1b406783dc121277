// Staging buffer of one channel between its link and the beat arbiter.
module nrb_stage (
    input              clk_core,
    input              div2_clk,
    input              rst_div,
    input              scan_en,
    input              phase_odd,         // phase[0] of the top divider

    // LINK
    input      [127:0] lnk_data,
    input              lnk_valid,
    output reg         lnk_ready,

    // ARBITER AND FRAMER
    output             beat_ready,
    input              take,              // beat granted at this div2 edge
    output reg [127:0] beat_data
);

    localparam [8:0] STOP_LEVEL = 9'd248; // 256 entries less the 8 kept free

    // LINK INPUT REGISTERS
    reg         link_valid;
    reg [127:0] link_data;
    wire        link_gclk;

    nrb_clk_gate u_link_gate (
        .clk     (div2_clk),
        .en      (lnk_valid),
        .test_en (scan_en),
        .gclk    (link_gclk)
    );

    always @(posedge div2_clk) begin
        if (!rst_div) begin
            link_valid <= 1'b0;
        end else begin
            link_valid <= lnk_valid;
        end
    end

    always @(posedge link_gclk) begin
        link_data <= lnk_data;
    end

    // POINTERS AND LEVELS
    reg [7:0] write_addr;
    reg [7:0] read_addr;
    reg [8:0] pending;                    // beats taken from the link and not yet granted
    reg       read_request;               // read sampled at the next div2 edge
    reg       read_done;                  // read data is on the macro output in this cycle
    wire [8:0] level;

    // The level counts the beat arriving at this edge, so a stop reaches the partition one cycle sooner.
    assign level = pending + {8'd0, lnk_valid};

    always @(posedge div2_clk) begin
        if (!rst_div) begin
            write_addr   <= 8'd0;
            read_addr    <= 8'd0;
            pending      <= 9'd0;
            read_request <= 1'b0;
            read_done    <= 1'b0;
            lnk_ready    <= 1'b0;
        end else begin
            write_addr   <= write_addr + {7'd0, link_valid};
            read_addr    <= read_addr + {7'd0, read_request};
            pending      <= level - {8'd0, take};
            read_request <= take;
            read_done    <= read_request;
            lnk_ready    <= level <= STOP_LEVEL;
        end
    end

    assign beat_ready = pending != 9'd0;

    // LOCAL PHASE
    // A copy of phase[0] beside the macro keeps the load off the divider's count register.
    // It differs from the count only while div_run is low, when the reset holds every beat.
    reg read_slot;

    always @(posedge clk_core) begin
        read_slot <= ~phase_odd;
    end

    // STAGING RAM
    // Writes are sampled on the odd core edge and reads on the even one (the div2 edge).
    wire         ram_ce;
    wire         ram_we;
    wire [7:0]   ram_addr;
    wire [127:0] ram_rdata;

    assign ram_ce   = read_slot ? read_request : link_valid;
    assign ram_we   = ~read_slot;
    assign ram_addr = read_slot ? read_addr : write_addr;

    nrb_ram_sp #(
        .WIDTH (128)
    ) u_ram (
        .clk   (clk_core),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (link_data),
        .rdata (ram_rdata)
    );

    // READ CAPTURE
    // The macro output is valid for one core cycle only, because the write on the next edge
    // replaces it. It is held here from the odd edge, where div2 does not rise.
    wire capture_gclk;

    nrb_clk_gate u_capture_gate (
        .clk     (clk_core),
        .en      (read_done & ~read_slot),
        .test_en (scan_en),
        .gclk    (capture_gclk)
    );

    always @(posedge capture_gclk) begin
        beat_data <= ram_rdata;
    end

endmodule
