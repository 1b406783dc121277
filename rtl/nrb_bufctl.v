// Receive buffer states, reservations, engine dispatch, buffer ports and completion queue.
module nrb_bufctl (
    input              clk,
    input              rst_n,
    input              scan_en,
    input      [1:0]   phase,
    input      [2:0]   cfg_threshold_q,

    // SEQUENCER
    input              reserve,
    input      [1:0]   reserve_die,
    input      [7:0]   reserve_seq,
    output reg         buffer_free,

    // RECEIVE
    input              lookup_valid,
    input      [1:0]   lookup_tag,
    output reg         lookup_hit,
    output reg [1:0]   lookup_buffer,
    output reg [1:0]   lookup_lost,
    input              first_pending,
    input              claim,
    input              short_drop,
    input      [1:0]   short_buffer,
    output reg         timeout_lost,
    input              word_write,
    input      [1:0]   word_buffer,
    input      [7:0]   word_addr,
    input      [63:0]  word_data,

    // ENGINES, ONE SLICE PER ENGINE
    output reg [1:0]   start,
    output reg [2:0]   threshold,
    output reg [1:0]   abort,
    input      [1:0]   idle,
    input      [1:0]   rd_req,
    input      [15:0]  rd_addr,
    output     [1:0]   rd_gnt,
    output     [127:0] rd_data,
    output reg [1:0]   rd_valid,
    output reg [17:0]  wr_count,
    input      [1:0]   done,
    input      [3:0]   status,
    input      [9:0]   iterations,
    input      [23:0]  weight_before,
    input      [23:0]  weight_after,
    input      [1:0]   ul_pending,
    input      [15:0]  ul_read,

    // UNLOAD
    output             head_valid,
    output     [1:0]   head_buffer,
    output             head_engine,
    output     [1:0]   head_die,
    output     [7:0]   head_seq,
    output     [1:0]   head_status,
    output     [4:0]   head_iterations,
    output     [11:0]  head_weight_before,
    output     [11:0]  head_weight_after,
    input              head_pop,
    input              raw_req,
    input      [1:0]   raw_buffer,
    input      [7:0]   raw_addr,
    output reg [63:0]  raw_data,
    input              raw_release,
    input      [1:0]   release_buffer,

    // RECEIVE BUFFER MACROS
    output     [2:0]   ram_ce,
    output     [2:0]   ram_we,
    output     [23:0]  ram_addr,
    output     [63:0]  ram_wdata,
    input      [191:0] ram_rdata
);

    localparam [2:0] FREE      = 3'd0;
    localparam [2:0] RESERVED  = 3'd1;
    localparam [2:0] RECEIVING = 3'd2;
    localparam [2:0] FULL      = 3'd3;
    localparam [2:0] UNLOADING = 3'd4;

    localparam [1:0] FAILED = 2'd2;

    localparam [8:0] LOAD_WORDS = 9'd171;

    // BUFFER TABLE
    reg [8:0]  state;                 // three bits per buffer
    reg [2:0]  dispatched;
    reg [23:0] seq_number;
    reg [5:0]  die;
    reg [26:0] write_count;
    reg [11:0] timer_low;             // four bits per buffer
    reg [26:0] timer_high;            // nine bits per buffer, 16 cycles each
    reg [2:0]  timer_carry;
    reg [2:0]  last_word;             // the next write fills the buffer
    reg        older_01;              // buffer 0 was reserved before buffer 1
    reg        older_02;
    reg        older_12;

    reg [2:0] is_free;
    reg [2:0] is_reserved;
    reg [2:0] is_receiving;
    reg [2:0] is_full;

    always @(*) begin : decode_state
        integer b;
        for (b = 0; b < 3; b = b + 1) begin
            is_free[b]      = state[3*b +: 3] == FREE;
            is_reserved[b]  = state[3*b +: 3] == RESERVED;
            is_receiving[b] = state[3*b +: 3] == RECEIVING;
            is_full[b]      = state[3*b +: 3] == FULL;
        end
    end

    // Bit 3*i+j is set when buffer i was reserved before buffer j.
    wire [8:0]  older = {1'b0, !older_12, !older_02, older_12, 1'b0, !older_01, older_02, older_01, 1'b0};
    wire [15:0] older_table = {7'd0, older};

    wire [1:0] lowest_free = is_free[0] ? 2'd0 : is_free[1] ? 2'd1 : 2'd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_free <= 1'b0;
        end else begin
            buffer_free <= |is_free;
        end
    end

    // TAG LOOKUP
    reg [2:0] tag_match;
    reg [2:0] retire_next;
    reg [2:0] retire;

    wire [1:0] match_index = tag_match[0] ? 2'd0 : tag_match[1] ? 2'd1 : 2'd2;

    always @(*) begin : lookup
        integer b;
        for (b = 0; b < 3; b = b + 1) begin
            tag_match[b]   = is_reserved[b] && seq_number[8*b +: 2] == lookup_tag;
            retire_next[b] = is_reserved[b] && b != match_index && older_table[3*b + match_index];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_hit <= 1'b0;
        end else begin
            lookup_hit <= lookup_valid && |tag_match;
        end
        lookup_buffer <= match_index;
        retire        <= retire_next;
        lookup_lost   <= {1'b0, retire_next[0]} + {1'b0, retire_next[1]} + {1'b0, retire_next[2]};
    end

    // TIMEOUTS
    // The timer holds at 8191 cycles once expired. Expiry is decided in an odd
    // cycle without a lookup and acted on in the next even one, so it never races
    // a claim and the lost counter sees it.
    reg [2:0] expired;
    reg [1:0] timeout_buffer;

    always @(posedge clk) begin : expiry
        integer b;
        for (b = 0; b < 3; b = b + 1) begin
            expired[b] <= is_reserved[b]
                       && (expired[b] || (timer_high[9*b +: 9] == 9'd511 && timer_low[4*b +: 4] == 4'd14));
        end
    end

    wire [2:0] expired_now = expired & is_reserved;

    always @(posedge clk) begin
        if (!rst_n) begin
            timeout_lost <= 1'b0;
        end else begin
            timeout_lost <= phase[0] && !first_pending && |expired_now;
        end
        timeout_buffer <= expired_now[0] ? 2'd0 : expired_now[1] ? 2'd1 : 2'd2;
    end

    // ENGINE STATE
    reg [1:0] busy;
    reg [3:0] load_buffer;            // two bits per engine
    reg [1:0] queue_count;

    wire [1:0] engine_free = idle & ~busy & ~abort;
    wire [2:0] busy_total  = {1'b0, queue_count} + {2'b0, busy[0]} + {2'b0, busy[1]};

    // DISPATCH
    reg [2:0] waiting;
    reg [2:0] oldest;
    reg       candidate_valid;
    reg [1:0] candidate;

    always @(*) begin : dispatch_order
        integer b;
        for (b = 0; b < 3; b = b + 1) begin
            waiting[b] = !dispatched[b]
                      && (is_full[b] || (is_receiving[b] && write_count[9*b +: 9] >= LOAD_WORDS));
        end
        for (b = 0; b < 3; b = b + 1) begin
            oldest[b] = waiting[b]
                     && (!waiting[(b + 1) % 3] || older[3*b + (b + 1) % 3])
                     && (!waiting[(b + 2) % 3] || older[3*b + (b + 2) % 3]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= |oldest;
        end
        candidate <= oldest[0] ? 2'd0 : oldest[1] ? 2'd1 : 2'd2;
    end

    wire [11:0] state_table      = {FREE, state};
    wire [3:0]  dispatched_table = {1'b1, dispatched};
    wire [2:0]  candidate_state  = state_table[3*candidate +: 3];

    wire candidate_ready = candidate_valid
                        && !dispatched_table[candidate]
                        && (candidate_state == RECEIVING || candidate_state == FULL)
                        && !(short_drop && short_buffer == candidate);
    // Busy engines and queued results are held to three, so a result always finds
    // a free completion entry even when the link has stopped the unload.
    wire dispatch        = candidate_ready && |engine_free && busy_total <= 3'd2;
    // An engine loads a buffer word only once the unload has read that slice of
    // its previous working copy (nrb_bfe). The codeword goes to the engine that
    // can load it first: a free engine with no copy pending, engine 0 when both
    // have none; with both copies pending, the engine whose copy the unload
    // reads first (COPY ORDER).
    wire       first_read;
    wire [1:0] engine_clear    = engine_free & ~ul_pending;
    wire target          = engine_clear[0] ? 1'b0
                         : engine_clear[1] ? 1'b1
                         : &engine_free    ? first_read
                         :                   !engine_free[0];

    // ABORT
    reg [1:0] abort_next;

    always @(*) begin : abort_order
        integer e;
        for (e = 0; e < 2; e = e + 1) begin
            abort_next[e] = short_drop && busy[e] && load_buffer[2*e +: 2] == short_buffer;
        end
    end

    always @(posedge clk) begin : engine_flags
        integer e;
        if (!rst_n) begin
            start <= 2'b00;
            abort <= 2'b00;
            busy  <= 2'b00;
        end else begin
            start <= {dispatch && target, dispatch && !target};
            abort <= abort_next;
            for (e = 0; e < 2; e = e + 1) begin
                if (dispatch && target == e) begin
                    busy[e] <= 1'b1;
                end else if (done[e] || abort_next[e]) begin
                    busy[e] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (dispatch) begin
            threshold <= cfg_threshold_q;
        end
        if (dispatch && !target) begin
            load_buffer[1:0] <= candidate;
        end
        if (dispatch && target) begin
            load_buffer[3:2] <= candidate;
        end
    end

    // COMPLETION ENTRIES
    // Tables read by a buffer number are padded to four entries so that number 3 reads zero.
    wire [1:0]  buffer_0    = load_buffer[1:0];
    wire [1:0]  buffer_1    = load_buffer[3:2];
    wire [7:0]  die_table   = {2'd0, die};
    wire [31:0] seq_table   = {8'd0, seq_number};
    wire [35:0] count_table = {9'd0, write_count};
    wire [43:0] result_0    = {buffer_0, 1'b0, die_table[2*buffer_0 +: 2], seq_table[8*buffer_0 +: 8],
                               status[1:0], iterations[4:0], weight_before[11:0], weight_after[11:0]};
    wire [43:0] result_1    = {buffer_1, 1'b1, die_table[2*buffer_1 +: 2], seq_table[8*buffer_1 +: 8],
                               status[3:2], iterations[9:5], weight_before[23:12], weight_after[23:12]};

    wire        swap         = done[0] && done[1] && older_table[3*buffer_1 + buffer_0];
    wire [43:0] first_entry  = (done[0] && !swap) ? result_0 : result_1;
    wire [43:0] second_entry = swap ? result_0 : result_1;
    wire [1:0]  append       = {1'b0, done[0]} + {1'b0, done[1]};
    wire [1:0]  base         = queue_count - {1'b0, head_pop};

    reg  [43:0] entry_0;
    reg  [43:0] entry_1;
    reg  [43:0] entry_2;
    reg  [2:0]  entry_load;
    reg  [43:0] entry_next_0;
    reg  [43:0] entry_next_1;
    reg  [43:0] entry_next_2;
    wire [2:0]  entry_clk;

    always @(*) begin
        entry_load = {3{head_pop}};
        entry_next_0 = entry_1;
        entry_next_1 = entry_2;
        entry_next_2 = entry_2;
        if (append != 2'd0) begin
            case (base)
                2'd0: begin
                    entry_load[0] = 1'b1;
                    entry_next_0  = first_entry;
                end
                2'd1: begin
                    entry_load[1] = 1'b1;
                    entry_next_1  = first_entry;
                end
                default: begin
                    entry_load[2] = 1'b1;
                    entry_next_2  = first_entry;
                end
            endcase
        end
        if (append == 2'd2) begin
            if (base == 2'd0) begin
                entry_load[1] = 1'b1;
                entry_next_1  = second_entry;
            end else begin
                entry_load[2] = 1'b1;
                entry_next_2  = second_entry;
            end
        end
    end

    nrb_clk_gate u_gate_entry0 (.clk(clk), .en(entry_load[0]), .test_en(scan_en), .gclk(entry_clk[0]));
    nrb_clk_gate u_gate_entry1 (.clk(clk), .en(entry_load[1]), .test_en(scan_en), .gclk(entry_clk[1]));
    nrb_clk_gate u_gate_entry2 (.clk(clk), .en(entry_load[2]), .test_en(scan_en), .gclk(entry_clk[2]));

    always @(posedge entry_clk[0]) begin
        entry_0 <= entry_next_0;
    end

    always @(posedge entry_clk[1]) begin
        entry_1 <= entry_next_1;
    end

    always @(posedge entry_clk[2]) begin
        entry_2 <= entry_next_2;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= base + append;
        end
    end

    assign head_valid         = queue_count != 2'd0;
    // COPY ORDER
    // The unload reads the working copies in completion order, and a copy's
    // count of slices read is 0 until the unload has taken it from the queue.
    // Of two pending copies, the one with more slices read is read first; on
    // equal counts, the one taken from the queue already; of two queued ones,
    // the one at the head. Taken from this cycle's counts and queue, so that a
    // copy that entered the queue at the last edge is ordered at once.
    wire [1:0] in_queue;
    assign in_queue[0] = (queue_count != 2'd0 && !entry_0[41]) || (queue_count > 2'd1 && !entry_1[41])
                      || (queue_count > 2'd2 && !entry_2[41]);
    assign in_queue[1] = (queue_count != 2'd0 && entry_0[41]) || (queue_count > 2'd1 && entry_1[41])
                      || (queue_count > 2'd2 && entry_2[41]);

    assign first_read = (ul_read[15:8] != ul_read[7:0]) ? ul_read[15:8] > ul_read[7:0]
                      : (in_queue[0] != in_queue[1])     ? in_queue[0]
                      : (queue_count != 2'd0)            ? entry_0[41]
                      :                                    1'b0;

    assign head_buffer        = entry_0[43:42];
    assign head_engine        = entry_0[41];
    assign head_die           = entry_0[40:39];
    assign head_seq           = entry_0[38:31];
    assign head_status        = entry_0[30:29];
    assign head_iterations    = entry_0[28:24];
    assign head_weight_before = entry_0[23:12];
    assign head_weight_after  = entry_0[11:0];

    // BUFFER STATE UPDATE
    reg  [2:0] write_now;
    reg  [2:0] to_free;
    reg  [2:0] to_full;
    reg  [2:0] to_unloading;

    always @(*) begin : state_events
        integer b;
        for (b = 0; b < 3; b = b + 1) begin
            write_now[b] = word_write && word_buffer == b;
            to_full[b]   = write_now[b] && last_word[b];
            to_free[b]   = (claim && retire[b])
                        || (timeout_lost && timeout_buffer == b)
                        || (short_drop && short_buffer == b)
                        || (done[0] && status[1:0] != FAILED && buffer_0 == b)
                        || (done[1] && status[3:2] != FAILED && buffer_1 == b)
                        || (raw_release && release_buffer == b);
            to_unloading[b] = head_pop && head_status == FAILED && head_buffer == b;
        end
    end

    always @(posedge clk) begin : state_update
        integer b;
        if (!rst_n) begin
            state      <= {3{FREE}};
            dispatched <= 3'b000;
            older_01   <= 1'b0;
            older_02   <= 1'b0;
            older_12   <= 1'b0;
        end else begin
            for (b = 0; b < 3; b = b + 1) begin
                if (reserve && is_free[b] && lowest_free == b) begin
                    state[3*b +: 3] <= RESERVED;
                    dispatched[b]   <= 1'b0;
                end else if (claim && lookup_buffer == b) begin
                    state[3*b +: 3] <= RECEIVING;
                end else if (to_free[b]) begin
                    state[3*b +: 3] <= FREE;
                    dispatched[b]   <= 1'b0;
                end else if (to_full[b]) begin
                    state[3*b +: 3] <= FULL;
                end else if (to_unloading[b]) begin
                    state[3*b +: 3] <= UNLOADING;
                end
                if (dispatch && candidate == b) begin
                    dispatched[b] <= 1'b1;
                end
            end
            if (reserve && |is_free) begin
                case (lowest_free)
                    2'd0: begin
                        older_01 <= 1'b0;
                        older_02 <= 1'b0;
                    end
                    2'd1: begin
                        older_01 <= 1'b1;
                        older_12 <= 1'b0;
                    end
                    default: begin
                        older_02 <= 1'b1;
                        older_12 <= 1'b1;
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin : table_update
        integer b;
        for (b = 0; b < 3; b = b + 1) begin
            if (reserve && is_free[b] && lowest_free == b) begin
                seq_number[8*b +: 8] <= reserve_seq;
                die[2*b +: 2]        <= reserve_die;
                timer_low[4*b +: 4]  <= 4'd0;
                timer_high[9*b +: 9] <= 9'd0;
                timer_carry[b]       <= 1'b0;
            end else if (is_reserved[b] && !expired[b]) begin
                timer_low[4*b +: 4] <= timer_low[4*b +: 4] + 4'd1;
                timer_carry[b]      <= timer_low[4*b +: 4] == 4'd14;
                if (timer_carry[b]) begin
                    timer_high[9*b +: 9] <= timer_high[9*b +: 9] + 9'd1;
                end
            end
            if (claim && lookup_buffer == b) begin
                write_count[9*b +: 9] <= 9'd0;
            end else if (write_now[b]) begin
                write_count[9*b +: 9] <= write_count[9*b +: 9] + 9'd1;
            end
            last_word[b] <= write_count[9*b +: 9] == 9'd255;
        end
    end

    // BUFFER PORTS
    // Engines never read in the write slot, so a load takes three words in four
    // cycles and the receiver always finds the port free.
    reg read_slot;

    always @(posedge clk) begin
        read_slot <= phase != 2'd0;
    end

    assign rd_gnt = rd_req & busy & {2{read_slot}};

    reg [2:0]  engine0_read;
    reg [2:0]  engine1_read;
    reg [2:0]  raw_read;
    reg [23:0] port_addr;

    always @(*) begin : port_select
        integer b;
        for (b = 0; b < 3; b = b + 1) begin
            engine0_read[b] = rd_gnt[0] && buffer_0 == b;
            engine1_read[b] = rd_gnt[1] && buffer_1 == b;
            raw_read[b]     = raw_req && raw_buffer == b;
            if (write_now[b]) begin
                port_addr[8*b +: 8] = word_addr;
            end else if (engine0_read[b]) begin
                port_addr[8*b +: 8] = rd_addr[7:0];
            end else if (engine1_read[b]) begin
                port_addr[8*b +: 8] = rd_addr[15:8];
            end else begin
                port_addr[8*b +: 8] = raw_addr;
            end
        end
    end

    assign ram_ce    = write_now | engine0_read | engine1_read | raw_read;
    assign ram_we    = write_now;
    assign ram_addr  = port_addr;
    assign ram_wdata = word_data;

    // READ DATA
    reg  [1:0]  granted;
    reg  [3:0]  granted_buffer;
    reg         raw_granted;
    reg  [1:0]  raw_granted_buffer;
    reg  [63:0] engine_data_0;
    reg  [63:0] engine_data_1;
    wire        engine_clk_0;
    wire        engine_clk_1;
    wire        raw_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            granted     <= 2'b00;
            rd_valid    <= 2'b00;
            raw_granted <= 1'b0;
        end else begin
            granted     <= rd_gnt & ~abort;
            rd_valid    <= granted & ~abort;
            raw_granted <= raw_req;
        end
        granted_buffer     <= load_buffer;
        raw_granted_buffer <= raw_buffer;
    end

    nrb_clk_gate u_gate_data0 (.clk(clk), .en(granted[0]),  .test_en(scan_en), .gclk(engine_clk_0));
    nrb_clk_gate u_gate_data1 (.clk(clk), .en(granted[1]),  .test_en(scan_en), .gclk(engine_clk_1));
    nrb_clk_gate u_gate_raw   (.clk(clk), .en(raw_granted), .test_en(scan_en), .gclk(raw_clk));

    wire [255:0] read_table = {64'd0, ram_rdata};

    always @(posedge engine_clk_0) begin
        engine_data_0 <= read_table[64*granted_buffer[1:0] +: 64];
    end

    always @(posedge engine_clk_1) begin
        engine_data_1 <= read_table[64*granted_buffer[3:2] +: 64];
    end

    always @(posedge raw_clk) begin
        raw_data <= read_table[64*raw_granted_buffer +: 64];
    end

    assign rd_data = {engine_data_1, engine_data_0};

    // WRITE COUNTS FOR THE LOADS
    always @(posedge clk) begin
        wr_count[8:0]  <= count_table[9*buffer_0 +: 9];
        wr_count[17:9] <= count_table[9*buffer_1 +: 9];
    end

endmodule
