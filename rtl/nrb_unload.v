// Link unload of finished codewords: descriptor beat then 112 payload beats.
module nrb_unload (
    input              clk,
    input              rst_n,
    input              scan_en,
    input      [1:0]   phase,
    input              lnk_ready_q,

    // COMPLETION QUEUE HEAD
    input              head_valid,
    input      [1:0]   head_buffer,
    input              head_engine,
    input      [1:0]   head_die,
    input      [7:0]   head_seq,
    input      [1:0]   head_status,
    input      [4:0]   head_iterations,
    input      [11:0]  head_weight_before,
    input      [11:0]  head_weight_after,
    output             head_pop,

    // ENGINE WORKING COPIES, ONE SLICE PER ENGINE
    input      [1:0]   done,
    input      [3:0]   status,
    output reg [1:0]   ul_req,
    output reg [6:0]   ul_slice,
    input      [255:0] ul_data,
    output reg [1:0]   ul_pending,
    output     [15:0]  ul_read,

    // RAW READS OF A FAILED CODEWORD
    output reg         raw_req,
    output reg [1:0]   raw_buffer,
    output reg [7:0]   raw_addr,
    input      [63:0]  raw_data,
    output reg         raw_release,
    output reg [1:0]   release_buffer,

    // NEXT BEAT FOR THE DIV2 PORT REGISTERS
    output reg [127:0] beat_data,
    output reg         beat_sof,
    output reg         beat_eof,
    output reg         beat_valid
);

    localparam [1:0] FAILED = 2'd2;

    localparam [1:0] KIND_DESCRIPTOR = 2'd0;
    localparam [1:0] KIND_SLICE      = 2'd1;
    localparam [1:0] KIND_RAW_LOW    = 2'd2;
    localparam [1:0] KIND_RAW_HIGH   = 2'd3;

    localparam [6:0] LAST_SLICE = 7'd111;

    wire phase_even = !phase[0];

    // FETCH QUEUE CREDIT
    // Entries are counted from issue to launch, so a read never lands in a full queue.
    reg  [2:0] reserved;
    wire       pop;
    wire       has_credit = reserved != 3'd4;

    // CODEWORD BEING FETCHED
    reg        active;
    reg        from_raw;
    reg        engine;
    reg [1:0]  buffer;
    reg [6:0]  slice;
    reg        high_word;
    reg [63:0] descriptor;
    wire       descriptor_clk;

    wire take_head   = !active && head_valid && has_credit;
    wire issue_copy  = active && !from_raw && has_credit;
    wire issue_low   = active && from_raw && !high_word && has_credit;
    wire issue_high  = active && from_raw && high_word;
    wire issue_last  = (issue_copy || issue_high) && slice == LAST_SLICE;
    wire issue       = take_head || issue_copy || issue_low || issue_high;
    wire take_credit = take_head || issue_copy || issue_low;

    assign head_pop = take_head;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (take_head) begin
            active <= 1'b1;
        end else if (issue_last) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take_head) begin
            from_raw  <= head_status == FAILED;
            engine    <= head_engine;
            buffer    <= head_buffer;
            slice     <= 7'd0;
            high_word <= 1'b0;
        end else if (issue_copy || issue_high) begin
            slice     <= slice + 7'd1;
            high_word <= 1'b0;
        end else if (issue_low) begin
            high_word <= 1'b1;
        end
    end

    nrb_clk_gate u_gate_descriptor (
        .clk     (clk),
        .en      (take_head),
        .test_en (scan_en),
        .gclk    (descriptor_clk)
    );

    always @(posedge descriptor_clk) begin
        descriptor <= {4'd0, head_weight_after, 4'd0, head_weight_before, 3'd0, head_iterations,
                       6'd0, head_status, 6'd0, head_die, head_seq};
    end

    // READ REQUESTS
    always @(posedge clk) begin
        if (!rst_n) begin
            ul_req  <= 2'b00;
            raw_req <= 1'b0;
        end else begin
            ul_req  <= {issue_copy && engine, issue_copy && !engine};
            raw_req <= issue_low || issue_high;
        end
        ul_slice   <= slice;
        raw_addr   <= {slice, high_word};
        raw_buffer <= buffer;
    end

    // Each request is followed by a marker that reaches the fetch queue with its
    // data, two cycles after the request.
    reg       mark_valid_0;
    reg [1:0] mark_kind_0;
    reg       mark_engine_0;
    reg       mark_last_0;
    reg       mark_valid_1;
    reg [1:0] mark_kind_1;
    reg       mark_engine_1;
    reg       mark_last_1;
    reg       mark_valid_2;
    reg [1:0] mark_kind_2;
    reg       mark_engine_2;
    reg       mark_last_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            mark_valid_0 <= 1'b0;
            mark_valid_1 <= 1'b0;
            mark_valid_2 <= 1'b0;
        end else begin
            mark_valid_0 <= issue;
            mark_valid_1 <= mark_valid_0;
            mark_valid_2 <= mark_valid_1;
        end
        mark_kind_0   <= take_head ? KIND_DESCRIPTOR : !from_raw ? KIND_SLICE :
                         high_word ? KIND_RAW_HIGH : KIND_RAW_LOW;
        mark_engine_0 <= engine;
        mark_last_0   <= issue_last;
        mark_kind_1   <= mark_kind_0;
        mark_engine_1 <= mark_engine_0;
        mark_last_1   <= mark_last_0;
        mark_kind_2   <= mark_kind_1;
        mark_engine_2 <= mark_engine_1;
        mark_last_2   <= mark_last_1;
    end

    // RAW WORD PAIRS
    reg [63:0] raw_low;
    wire       raw_low_clk;
    wire       land_raw_low = mark_valid_2 && mark_kind_2 == KIND_RAW_LOW;

    nrb_clk_gate u_gate_raw_low (
        .clk     (clk),
        .en      (land_raw_low),
        .test_en (scan_en),
        .gclk    (raw_low_clk)
    );

    always @(posedge raw_low_clk) begin
        raw_low <= raw_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            raw_release <= 1'b0;
        end else begin
            raw_release <= mark_valid_2 && mark_kind_2 == KIND_RAW_HIGH && mark_last_2;
        end
        if (issue_high && issue_last) begin
            release_buffer <= buffer;
        end
    end

    // FETCH QUEUE
    wire         push = mark_valid_2 && !land_raw_low;
    reg  [127:0] push_data;

    always @(*) begin
        case (mark_kind_2)
            KIND_DESCRIPTOR: push_data = {64'd0, descriptor};
            KIND_SLICE:      push_data = mark_engine_2 ? ul_data[255:128] : ul_data[127:0];
            default:         push_data = {raw_data, raw_low};
        endcase
    end

    reg  [129:0] fetch_0;
    reg  [129:0] fetch_1;
    reg  [129:0] fetch_2;
    reg  [129:0] fetch_3;
    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   fill;
    wire [3:0]   fetch_clk;
    wire [129:0] push_entry = {mark_kind_2 == KIND_DESCRIPTOR, mark_last_2, push_data};

    nrb_clk_gate u_gate_fetch0 (.clk(clk), .en(push && write_pointer == 2'd0), .test_en(scan_en), .gclk(fetch_clk[0]));
    nrb_clk_gate u_gate_fetch1 (.clk(clk), .en(push && write_pointer == 2'd1), .test_en(scan_en), .gclk(fetch_clk[1]));
    nrb_clk_gate u_gate_fetch2 (.clk(clk), .en(push && write_pointer == 2'd2), .test_en(scan_en), .gclk(fetch_clk[2]));
    nrb_clk_gate u_gate_fetch3 (.clk(clk), .en(push && write_pointer == 2'd3), .test_en(scan_en), .gclk(fetch_clk[3]));

    always @(posedge fetch_clk[0]) begin
        fetch_0 <= push_entry;
    end

    always @(posedge fetch_clk[1]) begin
        fetch_1 <= push_entry;
    end

    always @(posedge fetch_clk[2]) begin
        fetch_2 <= push_entry;
    end

    always @(posedge fetch_clk[3]) begin
        fetch_3 <= push_entry;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fill          <= 3'd0;
            reserved      <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fill     <= fill + {2'd0, push} - {2'd0, pop};
            reserved <= reserved + {2'd0, take_credit} - {2'd0, pop};
        end
    end

    // NEXT BEAT
    // Only cycles with even phase move it, so the div2 port registers never see it
    // change on their own edge.
    reg [129:0] head_entry;

    always @(*) begin
        case (read_pointer)
            2'd0:    head_entry = fetch_0;
            2'd1:    head_entry = fetch_1;
            2'd2:    head_entry = fetch_2;
            default: head_entry = fetch_3;
        endcase
    end

    assign pop = phase_even && rst_n && lnk_ready_q && fill != 3'd0;

    wire beat_clk;

    nrb_clk_gate u_gate_beat (
        .clk     (clk),
        .en      (pop),
        .test_en (scan_en),
        .gclk    (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= head_entry[127:0];
        beat_sof  <= head_entry[129];
        beat_eof  <= head_entry[128];
    end

    always @(posedge clk) begin
        if (phase_even) begin
            if (!rst_n) begin
                beat_valid <= 1'b0;
            end else begin
                beat_valid <= pop;
            end
        end
    end

    // WORKING COPY INTERLOCK
    reg  [7:0] read_count_0;
    reg  [7:0] read_count_1;
    wire [1:0] slice_landed;
    wire [1:0] copy_queued;

    assign slice_landed[0] = mark_valid_2 && mark_kind_2 == KIND_SLICE && !mark_engine_2;
    assign slice_landed[1] = mark_valid_2 && mark_kind_2 == KIND_SLICE && mark_engine_2;
    assign copy_queued[0]  = done[0] && status[1:0] != FAILED;
    assign copy_queued[1]  = done[1] && status[3:2] != FAILED;

    // The count never shows 112: the pending flag falls instead and the engine may
    // then overwrite every slice.
    always @(posedge clk) begin
        if (!rst_n) begin
            ul_pending   <= 2'b00;
            read_count_0 <= 8'd0;
            read_count_1 <= 8'd0;
        end else begin
            if (copy_queued[0]) begin
                ul_pending[0] <= 1'b1;
                read_count_0  <= 8'd0;
            end else if (slice_landed[0] && read_count_0 == {1'b0, LAST_SLICE}) begin
                ul_pending[0] <= 1'b0;
                read_count_0  <= 8'd0;
            end else if (slice_landed[0]) begin
                read_count_0  <= read_count_0 + 8'd1;
            end
            if (copy_queued[1]) begin
                ul_pending[1] <= 1'b1;
                read_count_1  <= 8'd0;
            end else if (slice_landed[1] && read_count_1 == {1'b0, LAST_SLICE}) begin
                ul_pending[1] <= 1'b0;
                read_count_1  <= 8'd0;
            end else if (slice_landed[1]) begin
                read_count_1  <= read_count_1 + 8'd1;
            end
        end
    end

    assign ul_read = {read_count_1, read_count_0};

endmodule
