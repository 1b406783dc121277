// Read command sequencer of a channel, one four-byte command per codeword.
module nrb_seq (
    input            clk,
    input            rst_n,
    input      [1:0] phase,
    input            cfg_enable_q,
    input      [3:0] cfg_die_mask_q,
    input            buffer_free,

    // RESERVATION
    output           reserve,
    output     [1:0] reserve_die,
    output     [7:0] reserve_seq,

    // COMMAND BYTE FOR THE DIV4 PORT REGISTERS
    output reg [7:0] command_data,
    output reg       command_sof,
    output reg       command_valid
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] DIE    = 3'd1;
    localparam [2:0] NUMBER = 3'd2;
    localparam [2:0] SPARE  = 3'd3;
    localparam [2:0] GAP    = 3'd4;

    localparam [7:0] OPCODE_READ = 8'h30;

    reg [2:0] step;
    reg [1:0] last_die;
    reg [7:0] seq_number;
    reg [1:0] next_die;

    // NEXT ENABLED DIE
    wire [3:0] mask = cfg_die_mask_q;

    always @(posedge clk) begin
        case (last_die)
            2'd0:    next_die <= mask[1] ? 2'd1 : mask[2] ? 2'd2 : mask[3] ? 2'd3 : 2'd0;
            2'd1:    next_die <= mask[2] ? 2'd2 : mask[3] ? 2'd3 : mask[0] ? 2'd0 : 2'd1;
            2'd2:    next_die <= mask[3] ? 2'd3 : mask[0] ? 2'd0 : mask[1] ? 2'd1 : 2'd2;
            default: next_die <= mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : 2'd3;
        endcase
    end

    // The next die is registered, so the mask it was taken from must still be the
    // one in use when a command starts.
    reg [3:0] mask_seen;

    always @(posedge clk) begin
        mask_seen <= mask;
    end

    // STEPS
    // Everything here moves only in cycles with phase 0, so the command byte changes
    // where div4 does not rise and the port register takes each byte once.
    wire step_cycle = phase == 2'd0;
    wire launch     = step_cycle && rst_n && step == IDLE
                   && cfg_enable_q && |mask && mask == mask_seen && buffer_free;

    assign reserve     = launch;
    assign reserve_die = next_die;
    assign reserve_seq = seq_number;

    always @(posedge clk) begin
        if (step_cycle) begin
            if (!rst_n) begin
                step          <= IDLE;
                last_die      <= 2'd3;
                seq_number    <= 8'd0;
                command_valid <= 1'b0;
                command_sof   <= 1'b0;
            end else begin
                case (step)
                    IDLE: begin
                        command_sof   <= launch;
                        command_valid <= launch;
                        command_data  <= OPCODE_READ;
                        if (launch) begin
                            step     <= DIE;
                            last_die <= next_die;
                        end
                    end
                    DIE: begin
                        command_sof  <= 1'b0;
                        command_data <= {6'd0, last_die};
                        step         <= NUMBER;
                    end
                    NUMBER: begin
                        command_data <= seq_number;
                        step         <= SPARE;
                    end
                    SPARE: begin
                        command_data <= 8'h00;
                        seq_number   <= seq_number + 8'd1;
                        step         <= GAP;
                    end
                    default: begin
                        command_valid <= 1'b0;
                        step          <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
