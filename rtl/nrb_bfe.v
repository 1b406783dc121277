// Bit-flip LDPC decoding engine with its working copy and syndrome rows.
module nrb_bfe (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              start,
    input      [2:0]   threshold,
    input              abort,
    output             idle,
    output reg         rd_req,
    output reg [7:0]   rd_addr,
    input              rd_gnt,
    input      [63:0]  rd_data,
    input              rd_valid,
    input      [8:0]   wr_count,
    output reg         done,
    output reg [1:0]   status,
    output reg [4:0]   iterations,
    output reg [11:0]  weight_before,
    output reg [11:0]  weight_after,
    input              ul_req,
    input      [6:0]   ul_slice,
    output     [127:0] ul_data,
    input              ul_pending,
    input      [7:0]   ul_read
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] LOAD   = 2'd1;
    localparam [1:0] DECODE = 2'd2;
    localparam [1:0] FINISH = 2'd3;

    localparam [1:0] CLEAN     = 2'd0;
    localparam [1:0] CORRECTED = 2'd1;
    localparam [1:0] FAILED    = 2'd2;

    reg  [1:0]    state;
    reg  [3:0]    level_sel;          // one-hot: any, two, three, all four
    reg           clear;              // first load cycle, rows go to zero

    reg  [6:0]    column;             // slice being loaded, or column being issued
    reg           half;               // low word of the slice is in
    reg  [4:0]    iteration;
    reg           issuing;

    wire [2047:0] syndrome;
    wire          stop;
    wire          count_ready;
    wire [11:0]   count;
    reg           have_before;

    // CONTROL
    wire word_valid;
    wire slice_done = word_valid && half;
    wire load_end   = slice_done && column == 7'd127;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:    if (start) state <= LOAD;
                LOAD:    if (load_end) state <= DECODE;
                DECODE:  if (stop) state <= FINISH;
                default: if (count_ready && have_before) state <= IDLE;
            endcase
        end
    end

    assign idle = state == IDLE;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear <= 1'b0;
        end else begin
            clear <= idle && start && !abort;
        end
    end

    always @(posedge clk) begin
        if (idle && start) begin
            case (threshold)
                3'd0, 3'd1: level_sel <= 4'b0001;
                3'd2:       level_sel <= 4'b0010;
                3'd3:       level_sel <= 4'b0100;
                3'd4:       level_sel <= 4'b1000;
                default:    level_sel <= 4'b0000;
            endcase
        end
    end

    // BUFFER READS
    function allowed;
        input [7:0] word;
        begin
            allowed = {1'b0, word} < wr_count
                   && (!ul_pending || {1'b0, word[7:1]} < ul_read || word[7:1] >= 7'd112);
        end
    endfunction

    reg        requested_all;
    reg        granted_1;
    reg        granted_2;
    wire       granted   = rd_req && rd_gnt;
    wire [7:0] addr_next = rd_addr + 8'd1;

    always @(posedge clk) begin
        if (!rst_n || abort || state != LOAD) begin
            rd_req <= 1'b0;
        end else if (granted) begin
            rd_req <= rd_addr != 8'd255 && allowed(addr_next);
        end else begin
            rd_req <= !requested_all && allowed(rd_addr);
        end
    end

    always @(posedge clk) begin
        if (idle) begin
            rd_addr       <= 8'd0;
            requested_all <= 1'b0;
        end else if (granted) begin
            rd_addr       <= addr_next;
            requested_all <= rd_addr == 8'd255;
        end
    end

    // A grant made before an abort returns data after it, so only data of
    // grants that the current load has seen is taken.
    always @(posedge clk) begin
        if (!rst_n || abort) begin
            granted_1 <= 1'b0;
            granted_2 <= 1'b0;
        end else begin
            granted_1 <= granted;
            granted_2 <= granted_1;
        end
    end

    assign word_valid = granted_2 && rd_valid;

    // SLICE ASSEMBLY
    reg  [63:0]  low_word;
    wire         low_clk;

    nrb_clk_gate u_gate_low (.clk(clk), .en(word_valid && !half), .test_en(scan_en), .gclk(low_clk));

    always @(posedge low_clk) begin
        low_word <= rd_data;
    end

    // COLUMN COUNTERS
    wire issue_last = issuing && column == 7'd127 && iteration == 5'd24;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            issuing <= 1'b0;
        end else if (load_end) begin
            issuing <= 1'b1;
        end else if (stop || issue_last) begin
            issuing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (idle) begin
            column <= 7'd0;
            half   <= 1'b0;
        end else if (issuing || slice_done) begin
            column <= column + 7'd1;
            half   <= 1'b0;
        end else if (word_valid) begin
            half   <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (load_end) begin
            iteration <= 5'd1;
        end else if (issuing && column == 7'd127) begin
            iteration <= iteration + 5'd1;
        end
    end

    // CODE ROM
    wire [7:0]  rom_row_sel;
    wire [27:0] rom_shift;
    reg  [15:0] pick_1;               // one bit a row
    reg  [27:0] shift_1;
    integer     p;

    nrb_code_rom u_rom (
        .col     (column),
        .row_sel (rom_row_sel),
        .shift   (rom_shift)
    );

    always @(posedge clk) begin
        shift_1   <= rom_shift;
        for (p = 0; p < 16; p = p + 1)
            pick_1[p] <= rom_row_sel[2*(p/4) +: 2] == p[1:0];
    end

    // WORKING COPY
    wire         ren   = issuing || ul_req;
    wire [6:0]   raddr = issuing ? column : ul_slice;
    wire [127:0] rf_rdata;
    reg          ren_1;
    reg  [127:0] read_slice;
    wire         read_clk;
    wire         wen;
    wire [6:0]   waddr;
    wire [127:0] wdata;

    nrb_rf_1r1w u_rf_low (
        .clk   (clk),
        .ren   (ren),
        .raddr (raddr),
        .rdata (rf_rdata[63:0]),
        .wen   (wen),
        .waddr (waddr),
        .wdata (wdata[63:0])
    );

    nrb_rf_1r1w u_rf_high (
        .clk   (clk),
        .ren   (ren),
        .raddr (raddr),
        .rdata (rf_rdata[127:64]),
        .wen   (wen),
        .waddr (waddr),
        .wdata (wdata[127:64])
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            ren_1 <= 1'b0;
        end else begin
            ren_1 <= ren;
        end
    end

    nrb_clk_gate u_gate_read (.clk(clk), .en(ren_1), .test_en(scan_en), .gclk(read_clk));

    always @(posedge read_clk) begin
        read_slice <= rf_rdata;
    end

    assign ul_data = read_slice;

    // STAGE 1 SELECT AND ROTATE
    reg          valid_1;
    reg  [3:0]   mask_1;              // level_sel for a column in stage 1, else zero
    reg  [6:0]   column_1;
    reg  [4:0]   iteration_1;
    reg          last_1;
    wire [511:0] aligned;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            valid_1 <= 1'b0;
            mask_1  <= 4'd0;
        end else begin
            valid_1 <= issuing;
            mask_1  <= issuing ? level_sel : 4'd0;
        end
    end

    always @(posedge clk) begin
        column_1    <= column;
        iteration_1 <= iteration;
        last_1      <= issue_last;
    end

    genvar g, r;
    generate
        for (g = 0; g < 4; g = g + 1) begin : lane
            wire [127:0] picked = ({128{pick_1[4*g]}}   & syndrome[128*(4*g)   +: 128])
                                | ({128{pick_1[4*g+1]}} & syndrome[128*(4*g+1) +: 128])
                                | ({128{pick_1[4*g+2]}} & syndrome[128*(4*g+2) +: 128])
                                | ({128{pick_1[4*g+3]}} & syndrome[128*(4*g+3) +: 128]);

            nrb_bfe_rotate #(.BACK(0)) u_align (
                .in     (picked),
                .amount (shift_1[7*g +: 7]),
                .out    (aligned[128*g +: 128])
            );
        end
    endgenerate

    // STAGE 1 COUNT LEVELS
    // Only the level that the threshold names is kept, and stage 2 ORs the four.
    // A loaded slice takes the first level's place to reach the rows through the
    // rotate-back path.
    wire [127:0] a = aligned[127:0];
    wire [127:0] b = aligned[255:128];
    wire [127:0] c = aligned[383:256];
    wire [127:0] d = aligned[511:384];
    wire [127:0] slice_in = {rd_data, low_word};
    reg  [127:0] count_any;
    reg  [127:0] count_two;
    reg  [127:0] count_three;
    reg  [127:0] count_four;
    wire         level_clk;

    nrb_clk_gate u_gate_level (.clk(clk), .en(valid_1 || slice_done || start), .test_en(scan_en), .gclk(level_clk));

    always @(posedge level_clk) begin
        count_any   <= ({128{mask_1[0]}} & (a | b | c | d)) | ({128{slice_done}} & slice_in);
        count_two   <= {128{mask_1[1]}} & ((a & b) | (c & d) | ((a | b) & (c | d)));
        count_three <= {128{mask_1[2]}} & ((a & b & (c | d)) | (c & d & (a | b)));
        count_four  <= {128{mask_1[3]}} & a & b & c & d;
    end

    // STAGE 2 REGISTERS
    reg          valid_2;
    reg          load_2;
    reg          load_last_2;
    reg  [6:0]   column_2;
    reg  [4:0]   iteration_2;
    reg          last_2;
    reg  [15:0]  pick_2;
    reg  [27:0]  shift_2;
    wire         code_clk;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            valid_2 <= 1'b0;
            load_2  <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            load_2  <= slice_done;
        end
    end

    nrb_clk_gate u_gate_code (.clk(clk), .en(valid_1 || slice_done), .test_en(scan_en), .gclk(code_clk));

    always @(posedge code_clk) begin
        column_2    <= valid_1 ? column_1 : column;
        iteration_2 <= iteration_1;
        last_2      <= last_1;
        load_last_2 <= load_end;
        pick_2      <= pick_1;
        shift_2     <= shift_1;
    end

    // STAGE 2 FLIP AND WRITE BACK
    wire [127:0] flip = count_any | count_two | count_three | count_four;

    assign wen   = valid_2 || load_2;
    assign waddr = column_2;
    assign wdata = ({128{valid_2}} & read_slice) ^ flip;

    // STAGE 2 ROTATE BACK AND MERGE
    wire [511:0] back;
    wire [15:0]  row_clk;
    wire [15:0]  merge = {16{wen}} & pick_2;

    generate
        for (g = 0; g < 4; g = g + 1) begin : lane_back
            nrb_bfe_rotate #(.BACK(1)) u_back (
                .in     (flip),
                .amount (shift_2[7*g +: 7]),
                .out    (back[128*g +: 128])
            );
        end

        for (r = 0; r < 16; r = r + 1) begin : row
            reg [127:0] value;

            nrb_clk_gate u_gate (.clk(clk), .en(clear || merge[r]), .test_en(scan_en), .gclk(row_clk[r]));

            // The clear also masks the rotate-back input, whose levels are not
            // known in the first load cycle after a random start.
            always @(posedge row_clk[r]) begin
                value <= {128{!clear}} & (value ^ back[128*(r/4) +: 128]);
            end

            assign syndrome[128*r +: 128] = value;
        end
    endgenerate

    // ZERO FLAG
    reg        tag_ready;             // rows hold at least the whole load
    reg [4:0]  tag_iteration;
    reg        tag_last;
    reg [15:0] row_busy;
    reg        tag_ready_a;
    reg [4:0]  tag_iteration_a;
    reg        tag_last_a;
    reg        zero;
    reg        tag_ready_b;
    reg [4:0]  tag_iteration_b;
    reg        tag_last_b;
    integer    k;

    always @(posedge clk) begin
        if (!rst_n || abort || clear) begin
            tag_ready   <= 1'b0;
            tag_ready_a <= 1'b0;
            tag_ready_b <= 1'b0;
        end else begin
            tag_ready   <= tag_ready || (load_2 && load_last_2);
            tag_ready_a <= tag_ready;
            tag_ready_b <= tag_ready_a;
        end
    end

    always @(posedge clk) begin
        if (load_2) begin
            tag_iteration <= 5'd0;
            tag_last      <= 1'b0;
        end else if (valid_2) begin
            tag_iteration <= iteration_2;
            tag_last      <= last_2;
        end
        for (k = 0; k < 16; k = k + 1)
            row_busy[k] <= |syndrome[128*k +: 128];
        tag_iteration_a <= tag_iteration;
        tag_last_a      <= tag_last;
        zero            <= !(|row_busy);
        tag_iteration_b <= tag_iteration_a;
        tag_last_b      <= tag_last_a;
    end

    assign stop = state == DECODE && tag_ready_b && (zero || tag_last_b);

    // RESULTS
    reg loaded;
    reg stopped;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            loaded  <= 1'b0;
            stopped <= 1'b0;
        end else begin
            loaded  <= load_2 && load_last_2;
            stopped <= stop;
        end
    end

    always @(posedge clk) begin
        if (stop) begin
            status     <= !zero ? FAILED : tag_iteration_b == 5'd0 ? CLEAN : CORRECTED;
            iterations <= tag_iteration_b;
        end
    end

    nrb_bfe_popcount u_weight (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .flush   (abort),
        .sample  (loaded || stopped),
        .bits    (syndrome),
        .ready   (count_ready),
        .count   (count)
    );

    always @(posedge clk) begin
        if (idle) begin
            have_before <= 1'b0;
        end else if (count_ready) begin
            have_before <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (count_ready && !have_before) begin
            weight_before <= count;
        end
        if (count_ready && have_before) begin
            weight_after <= count;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            done <= 1'b0;
        end else begin
            done <= state == FINISH && count_ready && have_before;
        end
    end

endmodule
