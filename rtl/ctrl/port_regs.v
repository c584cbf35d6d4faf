`default_nettype none

module port_regs (
    input  wire         clk,
    input  wire         rst,

    input  wire         reg_valid,
    input  wire [48:0]  reg_request,
    output reg          reg_ready = 1'b0,
    output reg  [32:0]  reg_response = 33'd0,

    // lanes
    input  wire         clock_present,
    input  wire         lanes_up,
    input  wire [3:0]   lane_trained,
    input  wire [27:0]  lane_taps,
    input  wire [63:0]  code_errors,
    input  wire [7:0]   retrains,
    output reg          retrain = 1'b0,

    // data link
    input  wire         link_up,
    input  wire [3:0]   init_state,
    input  wire [31:0]  crc_errors,
    input  wire [31:0]  frames_rx,
    input  wire [31:0]  frames_tx,
    input  wire [31:0]  nack_rx,
    input  wire [31:0]  nack_tx,
    input  wire [31:0]  resent,
    input  wire [31:0]  ack_timeouts,
    input  wire [31:0]  protocol_errors
);

    wire        write = reg_request[48];
    wire [15:0] addr  = reg_request[47:32];
    wire        wdata_retrain = reg_request[0];
    wire        unused_request = &{1'b0, reg_request[31:1], addr[15:8]};

    // clock losses
    reg        clock_seen = 1'b0;
    reg [31:0] clock_losses = 32'd0;

    always @(posedge clk)
        if (rst) begin
            clock_seen   <= 1'b0;
            clock_losses <= 32'd0;
        end else begin
            clock_seen <= clock_present;
            if (clock_seen & ~clock_present)
                clock_losses <= clock_losses + 1'b1;
        end

    // A request is held here first, then each group of four registers picks
    // its word, then the group is picked. The crossing that drives reg_valid
    // sits with the register fabric across the die and waits for reg_ready,
    // so the three cycles cost nothing.
    reg       held_write = 1'b0;
    reg [7:0] held_address = 8'd0;
    reg       held_retrain = 1'b0;

    wire [5:0] word_index = held_address[7:2];

    reg [31:0] group_word [0:4];
    reg        error_seen = 1'b0;

    always @(posedge clk) begin
        case (word_index[1:0])
            2'd0:    group_word[0] <= {20'd0, init_state, lane_trained, 1'b0, link_up, lanes_up, clock_present};
            2'd2:    group_word[0] <= {4'd0, lane_taps};
            default: group_word[0] <= 32'd0;
        endcase

        group_word[1] <= {16'd0, code_errors[16 * word_index[1:0] +: 16]};

        case (word_index[1:0])
            2'd0:    group_word[2] <= crc_errors;
            2'd1:    group_word[2] <= frames_rx;
            2'd2:    group_word[2] <= frames_tx;
            default: group_word[2] <= nack_rx;
        endcase

        case (word_index[1:0])
            2'd0:    group_word[3] <= nack_tx;
            2'd1:    group_word[3] <= resent;
            2'd2:    group_word[3] <= ack_timeouts;
            default: group_word[3] <= protocol_errors;
        endcase

        group_word[4] <= word_index[0] ? {24'd0, retrains} : clock_losses;

        error_seen <= held_address[1:0] != 2'd0 || word_index == 6'd3 || word_index > 6'd17;
    end

    // access
    localparam [1:0] IDLE = 2'd0, SELECT = 2'd1, PICK = 2'd2, ANSWERED = 2'd3;

    reg [1:0]  step = IDLE;
    reg [2:0]  group = 3'd0;
    reg [31:0] picked;

    always @(*)
        case (group)
            3'd0:    picked = group_word[0];
            3'd1:    picked = group_word[1];
            3'd2:    picked = group_word[2];
            3'd3:    picked = group_word[3];
            default: picked = group_word[4];
        endcase

    always @(posedge clk) begin
        reg_ready <= 1'b0;
        retrain   <= 1'b0;

        case (step)
            IDLE:
                if (reg_valid) begin
                    held_write   <= write;
                    held_address <= addr[7:0];
                    held_retrain <= wdata_retrain;
                    step         <= SELECT;
                end

            SELECT: begin
                group <= word_index[4:2];
                step  <= PICK;
            end

            PICK: begin
                reg_ready    <= 1'b1;
                reg_response <= {error_seen, error_seen ? 32'd0 : picked};
                if (held_write & held_address == 8'h04)
                    retrain <= held_retrain;
                step <= ANSWERED;
            end

            default:
                if (~reg_valid)
                    step <= IDLE;
        endcase

        if (rst)
            step <= IDLE;
    end

endmodule

`default_nettype wire
