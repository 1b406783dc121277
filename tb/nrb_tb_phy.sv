module nrb_tb_phy #(
    parameter int CHANNEL = 0
) (
    input  logic        core_clk,
    input  logic [1:0]  dut_phase,
    input  logic [7:0]  cmd_data,
    input  logic        cmd_sof,
    input  logic        cmd_valid,
    output logic [31:0] rx_data,
    output logic        rx_sof,
    output logic [1:0]  rx_tag,
    output logic        rx_valid
);

    timeunit 1ns;
    timeprecision 1ps;

    import nrb_tb_pkg::*;

    typedef struct packed {
        int     ordinal;
        int     die;
        longint end_cycle;
    } command_t;

    // OWN DIVIDER
    logic [1:0] phase = 2'd0;

    always @(posedge core_clk) begin
        if (cycle == reset_rise + REALIGN_DELAY) begin
            phase <= dut_phase + 2'd1;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // RANDOM
    int unsigned random_state = 32'h9E37_79B9 + CHANNEL;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    // COMMAND LANE STATE
    logic [9:0] lane_last = '0;
    int         byte_count = 0;
    logic [7:0] command_bytes [4];
    bit         gap_needed = 0;
    int         last_die = 3;
    command_t   pending [$];

    // RECEIVE LANE STATE
    bit       sending = 0;
    command_t current;
    fault_t   fault = FAULT_NONE;
    int       vector = 0;
    int       beat = 0;
    int       length = CODEWORD_BEATS;
    int       strays_left = 0;
    int       latency = 0;
    bit       latency_drawn = 0;
    longint   first_cycle = 0;
    int       unreserved_ordinal = -1;
    bit       short_open = 0;
    longint   engine_free [2] = '{0, 0};

    initial begin
        rx_data = '0;
        rx_sof = 1'b0;
        rx_tag = 2'd0;
        rx_valid = 1'b0;
    end

    // COMMAND CHECKS
    function automatic void finish_command();
        int ordinal = commands_sent[CHANNEL];
        int die = command_bytes[1];
        int expected_die = next_die(last_die, mask_now[CHANNEL]);
        int earlier_die = next_die(last_die, mask_before[CHANNEL]);
        bit die_ok = (die == expected_die) || (cycle <= mask_grace[CHANNEL] && die == earlier_die);
        command_t command;

        if (command_bytes[0] != 8'h30) begin
            error($sformatf("channel %0d command %0d: opcode 0x%02h, expected 0x30", CHANNEL, ordinal, command_bytes[0]));
        end
        if (!die_ok) begin
            error($sformatf("channel %0d command %0d: die %0d, expected %0d after die %0d with mask 0x%1h",
                            CHANNEL, ordinal, die, expected_die, last_die, mask_now[CHANNEL]));
        end
        if (command_bytes[2] != ordinal[7:0]) begin
            error($sformatf("channel %0d command %0d: sequence number %0d", CHANNEL, ordinal, command_bytes[2]));
        end
        if (command_bytes[3] != 8'h00) begin
            error($sformatf("channel %0d command %0d: spare byte 0x%02h", CHANNEL, ordinal, command_bytes[3]));
        end

        command.ordinal = ordinal;
        command.die = die;
        command.end_cycle = cycle;
        pending.push_back(command);
        last_die = die;
        commands_sent[CHANNEL] = ordinal + 1;
    endfunction

    function automatic void take_command_byte(logic valid, logic sof, logic [7:0] data);
        bit allowed;
        if (valid !== 1'b1) begin
            if (valid !== 1'b0) begin
                error($sformatf("channel %0d: cmd_valid unknown", CHANNEL));
            end
            if (byte_count != 0) begin
                error($sformatf("channel %0d: command cut short after %0d bytes", CHANNEL, byte_count));
            end
            byte_count = 0;
            gap_needed = 0;
            return;
        end

        if (sof) begin
            if (byte_count != 0) begin
                error($sformatf("channel %0d: cmd_sof after %0d bytes of a command", CHANNEL, byte_count));
            end
            if (gap_needed) begin
                error($sformatf("channel %0d: no idle div4 cycle between commands", CHANNEL));
            end
            allowed = (enable_now[CHANNEL] && mask_now[CHANNEL] != 4'd0) || cycle <= enable_grace[CHANNEL];
            if (!allowed) begin
                error($sformatf("channel %0d: command sent while the channel is disabled or has no die", CHANNEL));
            end
            byte_count = 0;
        end else if (byte_count == 0) begin
            error($sformatf("channel %0d: command byte without cmd_sof", CHANNEL));
            return;
        end

        command_bytes[byte_count] = data;
        byte_count++;
        if (byte_count == 4) begin
            finish_command();
            byte_count = 0;
            gap_needed = 1;
        end
    endfunction

    // DECODE END ESTIMATE
    // Two engines, oldest codeword first, with the load timing of the specification.
    function automatic longint estimate_end(longint first, longint last, int iterations);
        int     engine = (engine_free[1] < engine_free[0]) ? 1 : 0;
        longint ready = first + 684;
        longint start = (engine_free[engine] > ready) ? engine_free[engine] : ready;
        longint load_end;
        if (start >= last) begin
            load_end = start + 260;
        end else begin
            load_end = (start + 342 > last + 8) ? start + 342 : last + 8;
        end
        engine_free[engine] = load_end + 128 * iterations + 16;
        return engine_free[engine];
    endfunction

    function automatic void push_expected(int ordinal, int die, int source_vector);
        expected_t entry;
        int iterations = vector_iterations[source_vector];
        entry.ordinal = ordinal;
        entry.seq = ordinal % 256;
        entry.die = die;
        entry.vector = source_vector;
        entry.raw = (ordinal >= raw_first[CHANNEL] && ordinal <= raw_last[CHANNEL]
                     && vector_weight_before[source_vector] != 0) ? 1 : 0;
        if (entry.raw != 0) begin
            iterations = FAILED_ITERATIONS;
        end
        entry.first_cycle = first_cycle;
        entry.end_estimate = estimate_end(first_cycle, cycle + 1, iterations);
        expected[CHANNEL].push_back(entry);
    endfunction

    function automatic bit younger_next();
        return pending[0].ordinal < MAX_COMMANDS && fault_kind[CHANNEL][pending[0].ordinal] == FAULT_YOUNGER_TAG;
    endfunction

    // A first beat set apart from the one before it: it falls on the first receive edge at or after the gap.
    function automatic bit gap_kept(int ordinal);
        if (!first_beat_gap[CHANNEL].exists(ordinal) || first_beats[CHANNEL].size() == 0) begin
            return 1;
        end
        return cycle + 1 >= first_beats[CHANNEL][$] + first_beat_gap[CHANNEL][ordinal];
    endfunction

    // CODEWORD BOUNDARIES
    function automatic void start_codeword();
        current = pending.pop_front();
        fault = FAULT_NONE;
        strays_left = 0;
        length = CODEWORD_BEATS;
        if (current.ordinal < MAX_COMMANDS) begin
            fault = fault_kind[CHANNEL][current.ordinal];
            strays_left = stray_before[CHANNEL][current.ordinal];
            if (fault == FAULT_SHORT) begin
                length = fault_amount[CHANNEL][current.ordinal];
            end else if (fault == FAULT_LONG) begin
                length = CODEWORD_BEATS + fault_amount[CHANNEL][current.ordinal];
            end
        end
        vector = vector_order[CHANNEL][current.ordinal % vector_order[CHANNEL].size()];
        if (fault == FAULT_YOUNGER_TAG && pending.size() == 0) begin
            error($sformatf("channel %0d: test plan needs command %0d before codeword %0d",
                            CHANNEL, current.ordinal + 1, current.ordinal));
            fault = FAULT_NONE;
        end
        if (fault == FAULT_MISSING) begin
            lost_count[CHANNEL]++;
            return;
        end
        sending = 1;
        beat = 0;
    endfunction

    function automatic void finish_codeword();
        sending = 0;
        if (current.ordinal == unreserved_ordinal) begin
            unreserved_count[CHANNEL]++;
            stray_low[CHANNEL] += CODEWORD_BEATS - 1;
            stray_high[CHANNEL] += CODEWORD_BEATS;
            return;
        end
        case (fault)
            FAULT_NONE: begin
                push_expected(current.ordinal, current.die, vector);
            end
            FAULT_LONG: begin
                stray_low[CHANNEL] += length - CODEWORD_BEATS;
                stray_high[CHANNEL] += length - CODEWORD_BEATS;
            end
            FAULT_SHORT: begin
                short_open = 1;
            end
            FAULT_NO_SOF: begin
                stray_low[CHANNEL] += CODEWORD_BEATS;
                stray_high[CHANNEL] += CODEWORD_BEATS;
                lost_count[CHANNEL]++;
            end
            FAULT_UNKNOWN_TAG: begin
                unreserved_count[CHANNEL]++;
                stray_low[CHANNEL] += CODEWORD_BEATS - 1;
                stray_high[CHANNEL] += CODEWORD_BEATS;
                lost_count[CHANNEL]++;
            end
            FAULT_YOUNGER_TAG: begin
                push_expected(pending[0].ordinal, pending[0].die, vector);
                lost_count[CHANNEL]++;
                unreserved_ordinal = pending[0].ordinal;
            end
            default: begin
            end
        endcase
    endfunction

    function automatic logic [1:0] tag_for(int ordinal);
        if (fault == FAULT_UNKNOWN_TAG) begin
            return 2'(ordinal - 1);
        end
        if (fault == FAULT_YOUNGER_TAG) begin
            return 2'(ordinal + 1);
        end
        return 2'(ordinal);
    endfunction

    // RECEIVE LANE
    task automatic drive_idle();
        rx_valid <= 1'b0;
        rx_sof <= idle_noise[CHANNEL] ? random_word() % 2 : 1'b0;
        if (idle_noise[CHANNEL]) begin
            rx_data <= random_word();
            rx_tag <= 2'(random_word());
        end
    endtask

    task automatic drive_stray();
        rx_valid <= 1'b1;
        rx_sof <= 1'b0;
        rx_data <= random_word();
        rx_tag <= 2'(random_word());
    endtask

    task automatic drive_first();
        rx_valid <= 1'b1;
        rx_sof <= 1'b1;
        rx_data <= random_word();
        rx_tag <= 2'(random_word());
    endtask

    task automatic drive_edge();
        if (stray_in_reset[CHANNEL] && cycle >= reset_fall && cycle < reset_rise + RESET_SEQUENCE + 16) begin
            drive_stray();
            reset_stray_edges[CHANNEL].push_back(cycle + 1);
            return;
        end
        if (in_core_reset()) begin
            drive_idle();
            return;
        end

        if (!sending && pending.size() > 0) begin
            if (!latency_drawn) begin
                latency = random_range(latency_min[CHANNEL], latency_max[CHANNEL]);
                latency_drawn = 1;
            end
            // A codeword that borrows the next tag waits until that command has been seen.
            if (cycle >= pending[0].end_cycle + latency && !(younger_next() && pending.size() < 2)
                && gap_kept(pending[0].ordinal)) begin
                latency_drawn = 0;
                start_codeword();
            end
        end

        if (!sending) begin
            if (stray_stream[CHANNEL] && started) begin
                drive_stray();
                stray_low[CHANNEL]++;
                stray_high[CHANNEL]++;
            end else if (first_stream[CHANNEL] && started) begin
                drive_first();
                unreserved_count[CHANNEL]++;
            end else begin
                drive_idle();
            end
            return;
        end

        if (strays_left > 0) begin
            drive_stray();
            strays_left--;
            stray_low[CHANNEL]++;
            stray_high[CHANNEL]++;
            return;
        end

        if (beat > 0 && gap_percent[CHANNEL] > 0 && random_range(0, 99) < gap_percent[CHANNEL]) begin
            drive_idle();
            return;
        end

        rx_valid <= 1'b1;
        rx_data <= (beat < CODEWORD_BEATS) ? received[vector * CODEWORD_BEATS + beat] : random_word();
        rx_sof <= (beat == 0 && fault != FAULT_NO_SOF);
        rx_tag <= (beat == 0) ? tag_for(current.ordinal) : 2'(random_word());
        if (beat == 0) begin
            first_cycle = cycle + 1;
            first_beats[CHANNEL].push_back(first_cycle);
            if (short_open && fault != FAULT_NO_SOF) begin
                short_count[CHANNEL]++;
                short_open = 0;
            end
        end
        beat++;
        // A long codeword is decoded from its first 512 beats, so its frame can leave before the rest is sent.
        if (beat == CODEWORD_BEATS && fault == FAULT_LONG && current.ordinal != unreserved_ordinal) begin
            push_expected(current.ordinal, current.die, vector);
        end
        if (beat == length) begin
            finish_codeword();
        end
    endtask

    // RESET
    function automatic void reset_state();
        pending.delete();
        sending = 0;
        byte_count = 0;
        gap_needed = 0;
        last_die = 3;
        latency_drawn = 0;
        unreserved_ordinal = -1;
        short_open = 0;
        engine_free[0] = 0;
        engine_free[1] = 0;
        commands_sent[CHANNEL] = 0;
    endfunction

    // MAIN
    always @(posedge core_clk) begin
        logic [9:0] lane_now;
        lane_now = {cmd_valid, cmd_sof, cmd_data};

        if (phase_checked() && dut_phase !== phase) begin
            error($sformatf("channel %0d: phase output %0d, neighbour divider %0d", CHANNEL, dut_phase, phase));
        end
        if (edges_checked() && lane_now !== lane_last && phase != 2'd0) begin
            error($sformatf("channel %0d: command lane changed off a div4 edge (phase %0d)", CHANNEL, phase));
        end
        lane_last = lane_now;
        if (must_be_idle(RESET_REACH + 4) && cmd_valid !== 1'b0) begin
            error($sformatf("channel %0d: cmd_valid high during core reset", CHANNEL));
        end

        if (in_core_reset()) begin
            reset_state();
        end else if (started && !scan_mode && phase == 2'd3) begin
            take_command_byte(cmd_valid, cmd_sof, cmd_data);
        end

        // Receive inputs change only on core edges where the block's div2 does not rise, because its divided
        // clocks come from registers and rise one evaluation step after the core edge in zero-delay simulation.
        if (phase == 2'd0 || phase == 2'd2) begin
            drive_edge();
        end
        phy_busy[CHANNEL] = sending || pending.size() > 0;
    end

endmodule
