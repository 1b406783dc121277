// Receive framing, drop rules, word assembly and drop counters of a channel.
module nrb_rx (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [1:0]  phase,

    // PORT REGISTERS
    input      [31:0] rx_data_q,
    input             rx_sof_q,
    input      [1:0]  rx_tag_q,
    input             rx_valid_q,

    // TAG LOOKUP
    output            lookup_valid,
    output     [1:0]  lookup_tag,
    input             lookup_hit,         // registered, for the beat in the apply stage
    input      [1:0]  lookup_lost,
    output            first_pending,      // a first beat is between lookup and apply
    output            claim,
    output reg        short_drop,
    output reg [1:0]  short_buffer,
    input      [1:0]  claim_buffer,
    input             timeout_lost,

    // BUFFER WRITE
    output            word_write,
    output reg [1:0]  word_buffer,
    output reg [7:0]  word_addr,
    output     [63:0] word_data,

    // DROP COUNTERS
    output reg [15:0] stray_count,
    output reg [15:0] short_count,
    output reg [15:0] unres_count,
    output reg [15:0] lost_count
);

    wire phase_even = !phase[0];

    // WRITE SLOT
    // The buffer controller takes this strobe as it is, so both units agree on
    // the slot even while the divider is held.
    reg write_slot;                   // the cycle with phase 1
    reg word_pending;

    always @(posedge clk) begin
        write_slot <= phase == 2'd0;
    end

    assign word_write = word_pending && write_slot;

    // TAKE STAGE
    reg        take_valid;
    reg        take_sof;
    reg [1:0]  take_tag;
    reg [31:0] take_data;
    wire       take_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            take_valid <= 1'b0;
        end else begin
            take_valid <= rx_valid_q && phase_even;
        end
    end

    always @(posedge clk) begin
        take_sof <= rx_sof_q;
        take_tag <= rx_tag_q;
    end

    nrb_clk_gate u_gate_take (
        .clk     (clk),
        .en      (rx_valid_q && phase_even),
        .test_en (scan_en),
        .gclk    (take_clk)
    );

    always @(posedge take_clk) begin
        take_data <= rx_data_q;
    end

    assign lookup_valid = take_valid && take_sof;
    assign lookup_tag   = take_tag;

    // APPLY STAGE
    reg        apply_valid;
    reg        apply_sof;
    reg [31:0] apply_data;
    wire       apply_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            apply_valid <= 1'b0;
        end else begin
            apply_valid <= take_valid;
        end
    end

    always @(posedge clk) begin
        apply_sof <= take_sof;
    end

    nrb_clk_gate u_gate_apply (
        .clk     (clk),
        .en      (take_valid),
        .test_en (scan_en),
        .gclk    (apply_clk)
    );

    always @(posedge apply_clk) begin
        apply_data <= take_data;
    end

    assign first_pending = lookup_valid || (apply_valid && apply_sof);

    // FRAMING
    reg        receiving;
    reg [8:0]  beat_count;
    reg [1:0]  receive_buffer;

    wire first      = apply_valid && apply_sof;
    wire follow     = apply_valid && !apply_sof;
    wire short_now  = first && receiving;
    wire unres_now  = first && !lookup_hit;
    wire stray_now  = follow && !receiving;
    wire accept     = claim || (follow && receiving);
    wire [8:0] beat_index = claim ? 9'd0 : beat_count;

    assign claim = first && lookup_hit;

    always @(posedge clk) begin
        if (!rst_n) begin
            receiving <= 1'b0;
        end else if (claim) begin
            receiving <= 1'b1;
        end else if (short_now || (follow && beat_count == 9'd511)) begin
            receiving <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_count <= beat_index + 9'd1;
        end
        if (claim) begin
            receive_buffer <= claim_buffer;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            short_drop <= 1'b0;
        end else begin
            short_drop <= short_now;
        end
        short_buffer <= receive_buffer;
    end

    // WORD ASSEMBLY
    reg  [31:0] low_half;
    reg  [31:0] high_half;
    reg  [31:0] word_low;
    wire        low_clk;
    wire        word_clk;
    wire        word_done = accept && beat_index[0];

    nrb_clk_gate u_gate_low (
        .clk     (clk),
        .en      (accept && !beat_index[0]),
        .test_en (scan_en),
        .gclk    (low_clk)
    );

    nrb_clk_gate u_gate_word (
        .clk     (clk),
        .en      (word_done),
        .test_en (scan_en),
        .gclk    (word_clk)
    );

    always @(posedge low_clk) begin
        low_half <= apply_data;
    end

    always @(posedge word_clk) begin
        high_half <= apply_data;
        word_low  <= low_half;
        word_addr <= beat_index[8:1];
    end

    assign word_data = {high_half, word_low};

    // A word of a codeword that has just been cut short is never written, so the
    // buffer's write count stays clean for its next reservation.
    always @(posedge clk) begin
        if (!rst_n) begin
            word_pending <= 1'b0;
        end else if (word_done) begin
            word_pending <= 1'b1;
        end else if (word_write || short_now) begin
            word_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (word_done) begin
            word_buffer <= receive_buffer;
        end
    end

    // DROP COUNTERS
    // The apply stage only runs in cycles with even phase, and timeouts are only
    // reported then, so the counters change where div2 does not rise and feed the
    // sts port registers directly. Their saturating sums are formed a cycle ahead,
    // while the counters are still.
    reg [15:0] stray_plus;
    reg [15:0] short_plus;
    reg [15:0] unres_plus;
    reg [15:0] lost_plus_one;
    reg [15:0] lost_plus_two;

    always @(posedge clk) begin
        stray_plus    <= (&stray_count) ? stray_count : stray_count + 16'd1;
        short_plus    <= (&short_count) ? short_count : short_count + 16'd1;
        unres_plus    <= (&unres_count) ? unres_count : unres_count + 16'd1;
        lost_plus_one <= (&lost_count) ? lost_count : lost_count + 16'd1;
        lost_plus_two <= (lost_count[15:1] == 15'h7FFF) ? 16'hFFFF : lost_count + 16'd2;
    end

    wire [1:0] lost_add = claim ? lookup_lost : {1'b0, timeout_lost};

    always @(posedge clk) begin
        if (phase_even) begin
            if (!rst_n) begin
                stray_count <= 16'd0;
                short_count <= 16'd0;
                unres_count <= 16'd0;
                lost_count  <= 16'd0;
            end else begin
                if (stray_now) begin
                    stray_count <= stray_plus;
                end
                if (short_now) begin
                    short_count <= short_plus;
                end
                if (unres_now) begin
                    unres_count <= unres_plus;
                end
                if (lost_add == 2'd1) begin
                    lost_count <= lost_plus_one;
                end else if (lost_add != 2'd0) begin
                    lost_count <= lost_plus_two;
                end
            end
        end
    end

endmodule
