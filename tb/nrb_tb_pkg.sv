package nrb_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // SIZES
    localparam int CHANNELS       = 4;
    localparam int CODEWORD_BEATS = 512;
    localparam int PAYLOAD_BEATS  = 112;
    localparam int LOAD_WORDS     = 171;        // receive words in a buffer when its load may start
    localparam int FRAME_BEATS    = 114;
    localparam int MAX_CODEWORDS  = 64;
    localparam int MAX_COMMANDS   = 512;

    // TIMING RULES
    localparam int RESET_SEQUENCE      = 64;    // core cycles from the rst_n release to the first transfer
    localparam int RESTART_EDGE        = 16;    // core edge after the release that begins the cycle of count 0
    localparam int REALIGN_DELAY       = 56;    // neighbours re-derive their dividers this long after the release
    localparam int RELEASE_SLACK       = 4;     // allowance for synchronizing the rst_n release
    localparam int RESET_REACH         = 4;     // rst_n must reach the port registers within its minimum length
    localparam int CONFIG_COPY_PCLK    = 16;
    localparam int STATUS_COPY_PCLK    = 32;
    localparam int PHY_LATENCY_MAX     = 200;
    localparam int ORDER_MARGIN        = 256;   // decode ends closer than this may leave in either order
    localparam int COUNT_LIMIT         = 16'hFFFF;
    localparam longint NEVER           = 64'h3FFF_FFFF_FFFF_FFFF;

    // STATUS CODES
    localparam int STATUS_CORRECTED  = 1;
    localparam int STATUS_FAILED     = 2;
    localparam int FAILED_ITERATIONS = 24;

    // PHY FAULTS
    typedef enum int {
        FAULT_NONE,
        FAULT_SHORT,          // fault_amount beats, then the next codeword
        FAULT_LONG,           // fault_amount beats more than 512
        FAULT_NO_SOF,         // all 512 beats without rx_sof
        FAULT_MISSING,        // nothing sent
        FAULT_UNKNOWN_TAG,    // a tag that no waiting reservation holds
        FAULT_YOUNGER_TAG     // the tag of the next command, which is already reserved
    } fault_t;

    // UPSTREAM READY PATTERNS
    typedef enum int {
        READY_ALWAYS,
        READY_RANDOM,
        READY_STRETCH,
        READY_NEVER
    } ready_mode_t;

    // SCOREBOARD ENTRY
    typedef struct packed {
        int     ordinal;        // command count since the last core reset
        int     seq;
        int     die;
        int     vector;
        int     raw;            // decoded at a threshold that flips nothing
        longint first_cycle;
        longint end_estimate;
    } expected_t;

    // VECTOR SET
    string       cases_folder = "tests/cases";
    string       set_name;
    int          codeword_count;
    logic [31:0] received [MAX_CODEWORDS * CODEWORD_BEATS];
    logic [127:0] frames [MAX_CODEWORDS * FRAME_BEATS];
    int          vector_status [MAX_CODEWORDS];
    int          vector_iterations [MAX_CODEWORDS];
    int          vector_weight_before [MAX_CODEWORDS];
    int          vector_weight_after [MAX_CODEWORDS];
    int          vector_threshold [MAX_CODEWORDS];
    int          channel_vectors [CHANNELS][$];

    // TIME AND RESET STATE
    longint cycle;                  // core edges so far, advanced after every edge
    bit     started;                // the first reset has ended and the neighbours are aligned
    longint reset_fall = 0;         // first core edge that saw rst_n low
    longint reset_rise = NEVER;     // first core edge that saw rst_n high again
    real    core_period_ns = 0.70922;
    real    pclk_period_ns = 10.0;
    logic   scan_mode = 1'b0;       // the block's pin; the functional checks stand still while it is high

    // PHY SETTINGS
    int     latency_min [CHANNELS];
    int     latency_max [CHANNELS];
    int     gap_percent [CHANNELS];
    bit     idle_noise [CHANNELS];
    int     vector_order [CHANNELS][$];
    fault_t fault_kind [CHANNELS][MAX_COMMANDS];
    int     fault_amount [CHANNELS][MAX_COMMANDS];
    int     stray_before [CHANNELS][MAX_COMMANDS];
    bit     stray_in_reset [CHANNELS];
    bit     stray_stream [CHANNELS];
    bit     first_stream [CHANNELS];    // a first beat with a random tag in every div2 cycle
    int     first_beat_gap [CHANNELS][int];  // by ordinal: least core cycles from the previous first beat
    int     raw_first [CHANNELS];
    int     raw_last [CHANNELS];

    // COMMAND RULES
    bit         enable_now [CHANNELS];
    longint     enable_grace [CHANNELS];
    logic [3:0] mask_now [CHANNELS];
    logic [3:0] mask_before [CHANNELS];
    longint     mask_grace [CHANNELS];

    // UPSTREAM SETTINGS
    ready_mode_t ready_mode = READY_ALWAYS;
    int          ready_percent = 100;
    int          ready_low_min = 1;
    int          ready_low_max = 1;
    int          ready_high_min = 1;
    int          ready_high_max = 1;
    bit          order_checked = 1'b1;

    // RECORDS
    int        commands_sent [CHANNELS];
    bit        phy_busy [CHANNELS];
    longint    first_beats [CHANNELS][$];
    longint    reset_stray_edges [CHANNELS][$];
    expected_t expected [CHANNELS][$];
    int        frames_seen [CHANNELS];
    int        frame_order [CHANNELS][$];   // sequence numbers of the frames that have left, in order
    int        failed_seen [CHANNELS];
    int        corrected_seen [CHANNELS];
    bit        frame_open [CHANNELS];
    int        frame_iterations [CHANNELS][MAX_COMMANDS];
    int        stray_low [CHANNELS];
    int        stray_high [CHANNELS];
    int        short_count [CHANNELS];
    int        unreserved_count [CHANNELS];
    int        lost_count [CHANNELS];

    // ERRORS
    int error_count;

    function automatic void error(string text);
        error_count++;
        if (error_count <= 40) begin
            $display("ERROR at core cycle %0d: %s", cycle, text);
        end
        if (error_count == 40) begin
            $display("ERROR: further errors are counted but not printed");
        end
    endfunction

    // CHECK WINDOWS
    function automatic bit phase_checked();
        return started && !scan_mode && !(cycle >= reset_fall && cycle <= reset_rise + REALIGN_DELAY);
    endfunction

    // Outputs may change only on divided edges, except while the dividers restart.
    function automatic bit edges_checked();
        return started && !scan_mode && !(cycle > reset_rise && cycle <= reset_rise + REALIGN_DELAY);
    endfunction

    function automatic bit in_core_reset();
        return cycle >= reset_fall && cycle < reset_rise + RESET_SEQUENCE;
    endfunction

    function automatic bit must_be_idle(int reach);
        return started && cycle >= reset_fall + reach && cycle < reset_rise + RESET_SEQUENCE;
    endfunction

    function automatic int saturated(int count);
        return (count > COUNT_LIMIT) ? COUNT_LIMIT : count;
    endfunction

    function automatic longint pclk_to_core(int pclk_cycles);
        return longint'($ceil(pclk_cycles * pclk_period_ns / core_period_ns));
    endfunction

    // COMMAND RULES
    function automatic int next_die(int previous, logic [3:0] mask);
        for (int step = 1; step <= 4; step++) begin
            if (mask[(previous + step) % 4]) begin
                return (previous + step) % 4;
            end
        end
        return -1;
    endfunction

    function automatic void clear_records(int channel);
        commands_sent[channel] = 0;
        first_beats[channel].delete();
        expected[channel].delete();
        frames_seen[channel] = 0;
        frame_order[channel].delete();
        failed_seen[channel] = 0;
        corrected_seen[channel] = 0;
        stray_low[channel] = 0;
        stray_high[channel] = 0;
        short_count[channel] = 0;
        unreserved_count[channel] = 0;
        lost_count[channel] = 0;
        for (int index = 0; index < MAX_COMMANDS; index++) begin
            frame_iterations[channel][index] = -1;
        end
    endfunction

    // CRC-32
    logic [31:0] crc_table [256];

    function automatic void crc_setup();
        for (int index = 0; index < 256; index++) begin
            logic [31:0] value = index;
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
            end
            crc_table[index] = value;
        end
    endfunction

    function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [127:0] beat);
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
            crc = crc_table[crc[7:0] ^ beat[8 * byte_index +: 8]] ^ (crc >> 8);
        end
        return crc;
    endfunction

    // EXPECTED FRAMES
    function automatic logic [127:0] expected_header(int channel, expected_t entry);
        logic [127:0] header = '0;
        int status = vector_status[entry.vector];
        int iterations = vector_iterations[entry.vector];
        int weight_after = vector_weight_after[entry.vector];
        if (entry.raw != 0) begin
            status = STATUS_FAILED;
            iterations = FAILED_ITERATIONS;
            weight_after = vector_weight_before[entry.vector];
        end
        header[7:0]   = entry.seq[7:0];
        header[15:8]  = entry.die[7:0];
        header[23:16] = status[7:0];
        header[31:24] = iterations[7:0];
        header[47:32] = vector_weight_before[entry.vector][15:0];
        header[63:48] = weight_after[15:0];
        header[71:64] = channel[7:0];
        return header;
    endfunction

    // A failed codeword leaves with block columns 0 to 111 as received.
    function automatic logic [127:0] raw_column(int vector, int column);
        int base = vector * CODEWORD_BEATS + 4 * column;
        return {received[base + 3], received[base + 2], received[base + 1], received[base]};
    endfunction

    function automatic logic [127:0] expected_payload(expected_t entry, int column);
        if (entry.raw != 0) begin
            return raw_column(entry.vector, column);
        end
        return frames[entry.vector * FRAME_BEATS + 1 + column];
    endfunction

    // VECTOR FILES
    // Each channel has its own received words, frames and index, the index line being the frame header.
    function automatic void load_set(string name);
        logic [71:0] index_lines [MAX_CODEWORDS];
        logic [3:0]  threshold_lines [MAX_CODEWORDS];

        set_name = name;
        codeword_count = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            string path = $sformatf("%s/%s/", cases_folder, name);
            int    first = codeword_count;
            int    count = 0;

            channel_vectors[channel].delete();
            foreach (index_lines[line]) begin
                index_lines[line] = '1;
                threshold_lines[line] = '1;
            end
            $readmemh($sformatf("%sindex_ch%0d.hex", path, channel), index_lines);
            $readmemh($sformatf("%sthreshold_ch%0d.hex", path, channel), threshold_lines);
            while (count < MAX_CODEWORDS - first && index_lines[count][71:64] == channel) begin
                logic [71:0] line = index_lines[count];
                if (threshold_lines[count] > 4'd7) begin
                    error($sformatf("%sthreshold_ch%0d.hex has no threshold for codeword %0d", path, channel, count));
                end
                vector_threshold[first + count] = threshold_lines[count];
                vector_status[first + count] = line[23:16];
                vector_iterations[first + count] = line[31:24];
                vector_weight_before[first + count] = line[47:32];
                vector_weight_after[first + count] = line[63:48];
                channel_vectors[channel].push_back(first + count);
                count++;
            end
            if (count == 0) begin
                error($sformatf("%sindex_ch%0d.hex holds no codeword", path, channel));
                continue;
            end
            $readmemh($sformatf("%srx_ch%0d.hex", path, channel), received, first * CODEWORD_BEATS,
                      (first + count) * CODEWORD_BEATS - 1);
            $readmemh($sformatf("%sframes_ch%0d.hex", path, channel), frames, first * FRAME_BEATS,
                      (first + count) * FRAME_BEATS - 1);
            codeword_count += count;
        end
        check_set();
    endfunction

    // The files must agree with each other and with the CRC of this bench.
    function automatic void check_set();
        for (int vector = 0; vector < codeword_count; vector++) begin
            logic [127:0] header = frames[vector * FRAME_BEATS];
            logic [31:0]  crc = 32'hFFFF_FFFF;
            for (int beat = 0; beat < FRAME_BEATS - 1; beat++) begin
                crc = crc_beat(crc, frames[vector * FRAME_BEATS + beat]);
            end
            if (frames[vector * FRAME_BEATS + FRAME_BEATS - 1] !== {96'd0, ~crc}) begin
                error($sformatf("set %s codeword %0d: trailer does not match the CRC of its frame", set_name, vector));
            end
            if (header[23:16] != vector_status[vector] || header[31:24] != vector_iterations[vector]
                || header[47:32] != vector_weight_before[vector] || header[63:48] != vector_weight_after[vector]) begin
                error($sformatf("set %s codeword %0d: header and index disagree", set_name, vector));
            end
            if (vector_status[vector] == STATUS_FAILED) begin
                for (int column = 0; column < PAYLOAD_BEATS; column++) begin
                    if (frames[vector * FRAME_BEATS + 1 + column] !== raw_column(vector, column)) begin
                        error($sformatf("set %s codeword %0d: failed frame is not the received word", set_name, vector));
                        break;
                    end
                end
            end
        end
    endfunction

endpackage
