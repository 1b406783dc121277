module nrb_tb_sink (
    input  logic         core_clk,
    input  logic         up_phase,
    input  logic [127:0] up_data,
    input  logic [1:0]   up_chan,
    input  logic         up_sof,
    input  logic         up_eof,
    input  logic         up_valid,
    output logic         up_ready
);

    timeunit 1ns;
    timeprecision 1ps;

    import nrb_tb_pkg::*;

    // OWN DIVIDER
    logic half = 1'b0;    // 1 in core cycles that begin with a div2 rising edge

    always @(posedge core_clk) begin
        if (cycle == reset_rise + REALIGN_DELAY) begin
            half <= ~up_phase;
        end else begin
            half <= ~half;
        end
    end

    // RANDOM
    int unsigned random_state = 32'h5851_F42D;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    // PORT STATE
    logic [132:0] port_last = '0;
    bit           held = 0;
    logic [132:0] held_value = '0;
    bit           ready_state = 1;
    int           ready_run = 0;

    // FRAME STATE
    int          beat_index [CHANNELS] = '{default: -1};
    bit          frame_known [CHANNELS];
    expected_t   current [CHANNELS];
    logic [127:0] header [CHANNELS];
    logic [127:0] header_seen [CHANNELS];
    logic [31:0] crc_expected [CHANNELS];
    logic [31:0] crc_seen [CHANNELS];
    int          mismatches [CHANNELS];

    initial begin
        up_ready = 1'b0;
    end

    // FRAME START
    function automatic void start_frame(int channel, logic [127:0] data);
        int found = -1;
        int seq = data[7:0];

        beat_index[channel] = 0;
        mismatches[channel] = 0;
        crc_seen[channel] = 32'hFFFF_FFFF;
        frame_known[channel] = 0;
        frame_open[channel] = 1;

        for (int index = 0; index < expected[channel].size(); index++) begin
            if (found < 0 && expected[channel][index].seq == seq) begin
                found = index;
            end
        end
        if (found < 0) begin
            error($sformatf("channel %0d: frame with sequence number %0d was not expected", channel, seq));
            return;
        end

        current[channel] = expected[channel][found];
        for (int index = 0; index < found; index++) begin
            if (order_checked && expected[channel][index].end_estimate + ORDER_MARGIN < current[channel].end_estimate) begin
                error($sformatf("channel %0d: frame %0d left before frame %0d, whose decode ends first",
                                channel, seq, expected[channel][index].seq));
            end
        end
        expected[channel].delete(found);
        frame_known[channel] = 1;
        header[channel] = expected_header(channel, current[channel]);
        crc_expected[channel] = crc_beat(32'hFFFF_FFFF, header[channel]);
    endfunction

    // BEAT CHECK
    function automatic void mismatch(int channel, int index, string what, logic [127:0] seen, logic [127:0] wanted);
        mismatches[channel]++;
        if (mismatches[channel] <= 3) begin
            error($sformatf("channel %0d frame %0d beat %0d: %s 0x%032h, expected 0x%032h",
                            channel, current[channel].seq, index, what, seen, wanted));
        end
    endfunction

    function automatic void take_beat(int channel, logic sof, logic eof, logic [127:0] data);
        int index;
        logic [127:0] wanted;

        if (beat_index[channel] < 0) begin
            if (!sof) begin
                error($sformatf("channel %0d: beat outside a frame", channel));
                return;
            end
            start_frame(channel, data);
        end else if (sof) begin
            error($sformatf("channel %0d: header beat after %0d beats of a frame", channel, beat_index[channel]));
            start_frame(channel, data);
        end

        index = beat_index[channel];
        if (index == 0) begin
            header_seen[channel] = data;
        end
        if (eof != (index == FRAME_BEATS - 1)) begin
            error($sformatf("channel %0d: up_eof %0d on beat %0d", channel, eof, index));
        end
        if (index < FRAME_BEATS - 1) begin
            crc_seen[channel] = crc_beat(crc_seen[channel], data);
        end

        if (frame_known[channel]) begin
            if (index == 0) begin
                wanted = header[channel];
            end else if (index < FRAME_BEATS - 1) begin
                wanted = expected_payload(current[channel], index - 1);
                crc_expected[channel] = crc_beat(crc_expected[channel], wanted);
            end else begin
                wanted = {96'd0, ~crc_expected[channel]};
            end
            if (data !== wanted) begin
                mismatch(channel, index, (index == 0) ? "header" : (index == FRAME_BEATS - 1) ? "trailer" : "payload",
                         data, wanted);
            end
        end

        if (index == FRAME_BEATS - 1) begin
            if (data[31:0] !== ~crc_seen[channel]) begin
                error($sformatf("channel %0d: trailer 0x%08h does not match the CRC 0x%08h of the frame as sent",
                                channel, data[31:0], ~crc_seen[channel]));
            end
            if (frame_known[channel] && current[channel].ordinal < MAX_COMMANDS) begin
                frame_iterations[channel][current[channel].ordinal] = header_seen[channel][31:24];
            end
            frames_seen[channel]++;
            frame_order[channel].push_back(header_seen[channel][7:0]);
            if (header_seen[channel][23:16] == STATUS_FAILED) begin
                failed_seen[channel]++;
            end
            if (header_seen[channel][23:16] == STATUS_CORRECTED) begin
                corrected_seen[channel]++;
            end
            beat_index[channel] = -1;
            frame_open[channel] = 0;
        end else begin
            beat_index[channel] = index + 1;
        end
    endfunction

    // UP_READY
    task automatic drive_ready();
        case (ready_mode)
            READY_RANDOM: begin
                up_ready <= (random_range(0, 99) < ready_percent);
            end
            READY_STRETCH: begin
                if (ready_run <= 0) begin
                    ready_state = !ready_state;
                    ready_run = ready_state ? random_range(ready_high_min, ready_high_max)
                                            : random_range(ready_low_min, ready_low_max);
                end
                ready_run--;
                up_ready <= ready_state;
            end
            READY_NEVER: begin
                up_ready <= 1'b0;
            end
            default: begin
                up_ready <= 1'b1;
            end
        endcase
    endtask

    // DIV2 EDGE
    bit valid_at_reset = 0;

    function automatic void div2_edge(logic [132:0] port_now);
        if (must_be_idle(RESET_REACH) && up_valid !== 1'b0) begin
            error("up_valid high during core reset");
        end
        if (cycle == reset_fall || cycle == reset_fall + 1) begin
            valid_at_reset = (up_valid === 1'b1);
        end else if (valid_at_reset && up_valid === 1'b0 && cycle > reset_fall && cycle <= reset_fall + 16) begin
            $display("up_valid low at the div2 edge %0d core cycles after rst_n fell", cycle - reset_fall);
            valid_at_reset = 0;
        end
        if (!started) begin
            return;
        end
        if (up_valid !== 1'b0 && up_valid !== 1'b1) begin
            error("up_valid unknown");
        end
        if (held && !in_core_reset() && port_now !== held_value) begin
            error("upstream beat changed or dropped while up_ready was low");
        end
        held = 0;
        if (up_valid === 1'b1 && up_ready === 1'b1) begin
            take_beat(up_chan, up_sof, up_eof, up_data);
        end else if (up_valid === 1'b1) begin
            held = 1;
            held_value = port_now;
        end
    endfunction

    // MAIN
    always @(posedge core_clk) begin
        logic [132:0] port_now;
        port_now = {up_valid, up_sof, up_eof, up_chan, up_data};

        if (phase_checked() && up_phase !== half) begin
            error($sformatf("up_phase %0d, neighbour divider %0d", up_phase, half));
        end
        if (edges_checked() && half == 1'b0 && port_now !== port_last) begin
            error("upstream outputs changed off a div2 edge");
        end
        port_last = port_now;

        // up_ready changes on the core edges between div2 edges, as the receive inputs do.
        if (half == 1'b0) begin
            div2_edge(port_now);
        end else begin
            drive_ready();
        end

        // Frames cut by a core reset are abandoned once the neighbours realign.
        if (cycle == reset_rise + REALIGN_DELAY) begin
            held = 0;
            for (int channel = 0; channel < CHANNELS; channel++) begin
                beat_index[channel] = -1;
                frame_open[channel] = 0;
            end
        end
    end

endmodule
