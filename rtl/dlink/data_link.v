`default_nettype none

module data_link (
    input  wire            word_clk,
    input  wire            word_rst,
    input  wire            word_hard_rst,

    // lane side
    input  wire            rx_valid,
    input  wire [31:0]     rx_data,
    input  wire [3:0]      rx_k,
    input  wire            rx_error,
    input  wire            lane_up,
    input  wire            tx_ready,
    output wire            tx_valid,
    output wire [31:0]     tx_data,
    output wire [3:0]      tx_k,

    // switch side
    input  wire            sys_clk,
    input  wire            sys_rst,
    output wire [8*11-1:0] vc_avail,
    output wire            vc_ready,
    input  wire            vc_rd,
    input  wire [2:0]      vc_rd_vc,
    output wire            vc_rd_valid,
    output wire [31:0]     vc_rd_data,

    // transmit source
    input  wire            src_valid,
    output wire            src_ready,
    input  wire [2:0]      src_vc,
    input  wire [8:0]      src_length,
    input  wire [31:0]     src_data,
    input  wire            src_last,

    // status
    output wire            link_up,
    output wire [3:0]      init_state,
    output reg  [31:0]     crc_errors = 32'd0,
    output reg  [31:0]     frames_rx = 32'd0,
    output reg  [31:0]     frames_tx = 32'd0,
    output reg  [31:0]     nack_rx = 32'd0,
    output reg  [31:0]     nack_tx = 32'd0,
    output reg  [31:0]     resent = 32'd0,
    output reg  [31:0]     ack_timeouts = 32'd0,
    output reg  [31:0]     protocol_errors = 32'd0
);

    localparam [7:0] CHAR_ACK = 8'h9C, CHAR_NACK = 8'hDC, CHAR_FCT = 8'hF7, CHAR_INIT = 8'hFB;
    localparam [3:0] LANES_DOWN = 4'd0, DOWN = 4'd1, SEEN = 4'd2, UP = 4'd3;
    localparam [1:0] NO_REPLY = 2'd0, SEND_ACK = 2'd1, SEND_NACK = 2'd2;
    // INIT every 64 cycles, 25.6 word periods, because the far end's deskew
    // confirms only on ALIGN run ends at least 15 words apart
    localparam [5:0]  INIT_LAST = 6'd63;
    localparam [11:0] HOLD_LAST = 12'd4095;
    localparam [7:0]  REFRESH_LAST = 8'd255;

    // vc receive buffers
    wire            buffer_write;
    wire [2:0]      buffer_vc;
    wire [9:0]      buffer_address;
    wire [31:0]     buffer_data;
    wire [8*11-1:0] commit, read_words;
    wire            buffer_busy;
    reg             buffer_hold = 1'b1;

    dlink_vc_buffers buffers (
        .word_clk      (word_clk),
        .word_rst      (word_rst),
        .word_hard_rst (word_hard_rst),
        .write         (buffer_write),
        .write_vc      (buffer_vc),
        .write_address (buffer_address),
        .write_data    (buffer_data),
        .commit        (commit),
        .read_words    (read_words),
        .word_hold     (buffer_busy),
        .sys_clk       (sys_clk),
        .sys_rst       (sys_rst),
        .vc_avail      (vc_avail),
        .vc_ready      (vc_ready),
        .vc_rd         (vc_rd),
        .vc_rd_vc      (vc_rd_vc),
        .vc_rd_valid   (vc_rd_valid),
        .vc_rd_data    (vc_rd_data)
    );

    // The handshake's hold is registered once to keep it off the link state
    // path. The external reset covers the first cycle.
    always @(posedge word_clk)
        buffer_hold <= buffer_busy | word_hard_rst;

    // link state
    reg  [3:0] state = LANES_DOWN;
    reg  [3:0] state_next;
    reg        my_cold = 1'b1;
    reg        far_cold = 1'b0;
    reg        far_settled = 1'b0;
    reg        answer_due = 1'b0;
    reg        up = 1'b0;
    reg        initializing = 1'b0;
    reg        seen_or_up = 1'b0;

    assign link_up    = up;
    assign init_state = state;

    // receive side
    wire [7:0]  expected;
    wire [63:0] grant;
    wire        frame_accept, frame_repeat, frame_fail, crc_error, rx_protocol_error;
    wire        control_ack, control_nack, control_fct, control_init;
    wire [7:0]  control_seq, control_grant;
    wire [2:0]  control_vc, control_flags;
    wire        link_enter;
    wire        cold_start;
    wire        frame_first, frame_resent, ack_timeout, window_error;

    dlink_rx receiver (
        .clk            (word_clk),
        .rst            (word_rst),
        .hard_rst       (word_hard_rst),
        .hold           (buffer_hold),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_k           (rx_k),
        .rx_error       (rx_error),
        .link_up        (up),
        .cold_start     (cold_start),
        .write          (buffer_write),
        .write_vc       (buffer_vc),
        .write_address  (buffer_address),
        .write_data     (buffer_data),
        .commit         (commit),
        .read_words     (read_words),
        .expected       (expected),
        .grant          (grant),
        .frame_accept   (frame_accept),
        .frame_repeat   (frame_repeat),
        .frame_fail     (frame_fail),
        .crc_error      (crc_error),
        .protocol_error (rx_protocol_error),
        .control_ack    (control_ack),
        .control_nack   (control_nack),
        .control_fct    (control_fct),
        .control_init   (control_init),
        .control_seq    (control_seq),
        .control_vc     (control_vc),
        .control_grant  (control_grant),
        .control_flags  (control_flags)
    );

    // initialization
    wire init_seen = control_flags[0];
    wire init_cold = control_flags[1];
    wire init_up   = control_flags[2];

    always @(*) begin
        state_next = state;
        if (~lane_up | buffer_hold)
            state_next = LANES_DOWN;
        else if (state == LANES_DOWN)
            state_next = DOWN;
        else if (state == UP & window_error)
            state_next = DOWN;
        else if (control_init) begin
            if (state == UP) begin
                if (~init_seen | init_cold & ~init_up & far_settled)
                    state_next = SEEN;
            // an end that reports COLD goes up only on a COLD
            end else if (state == SEEN & init_seen & (~my_cold | init_cold))
                state_next = UP;
            else
                state_next = SEEN;
        end
    end

    // State changes reach the rest of the link one cycle late, registered,
    // because they fan out to most of the retained state.
    reg        link_change = 1'b0;
    reg        link_enter_q = 1'b0;
    reg        cold_start_q = 1'b0;
    wire       entering = state_next == UP & state != UP;
    wire       staying_up = up & state_next == UP;

    assign link_enter = link_enter_q;
    assign cold_start = cold_start_q;

    always @(posedge word_clk) begin
        link_change  <= state_next != state & ~word_rst;
        link_enter_q <= entering & ~word_rst;
        cold_start_q <= entering & (my_cold | far_cold | init_cold) & ~word_rst;
    end

    always @(posedge word_clk) begin
        state <= state_next;
        up           <= state_next == UP & ~word_rst;
        initializing <= state_next != UP & ~word_rst;
        seen_or_up   <= (state_next == SEEN | state_next == UP) & ~word_rst;

        // A COLD is kept until the next entry to UP, through a port reset
        // too. While up, an INIT with SEEN and COLD comes from a far end
        // finishing the cold start of this end's entry, unless the entry was
        // warm or the far end has been up since (far_settled): then it has
        // been reset, the COLD is kept and this end goes to SEEN. The COLD of
        // an INIT without SEEN is always kept.
        if (control_init & init_cold & (state != UP | ~init_seen | ~init_up & far_settled) & ~word_rst)
            far_cold <= 1'b1;
        if (entering & ~word_rst)
            far_cold <= 1'b0;

        // only an up far end sends ACK, NACK, FCT and frames
        if (entering & ~word_rst)
            far_settled <= ~(my_cold | far_cold | init_cold);
        else if (state == UP & (control_ack | control_nack | control_fct | frame_accept | frame_repeat) & ~word_rst)
            far_settled <= 1'b1;

        if (word_rst)
            state <= LANES_DOWN;
        if (word_hard_rst) begin
            far_cold    <= 1'b0;
            far_settled <= 1'b0;
        end
    end

    // Own COLD from an external reset, or from an expected number outside
    // the transmitter's window while up, until the next time up; held off
    // during the port reset. The window error also takes the link down, so
    // that the INITs carry COLD with SEEN clear and both ends start cold.
    always @(posedge word_clk)
        if (word_hard_rst)
            my_cold <= 1'b1;
        else if (~word_rst & up & window_error)
            my_cold <= 1'b1;
        else if (~word_rst & link_enter)
            my_cold <= 1'b0;

    // transmit side
    reg         control_valid = 1'b0;
    reg  [31:0] control_word = 32'd0;
    reg         control_is_nack = 1'b0;
    wire        control_taken;
    wire [3:0]  outstanding_frames;

    dlink_tx transmitter (
        .clk                (word_clk),
        .rst                (word_rst),
        .hard_rst           (word_hard_rst),
        .link_up            (up),
        .link_stays         (staying_up),
        .link_change        (link_change),
        .link_enter         (link_enter),
        .cold_start         (cold_start),
        .ack                (control_ack),
        .nack               (control_nack),
        .ack_seq            (control_seq),
        .fct                (control_fct),
        .fct_vc             (control_vc),
        .fct_grant          (control_grant),
        .control_valid      (control_valid),
        .control_word       (control_word),
        .control_taken      (control_taken),
        .src_valid          (src_valid),
        .src_ready          (src_ready),
        .src_vc             (src_vc),
        .src_length         (src_length),
        .src_data           (src_data),
        .src_last           (src_last),
        .tx_ready           (tx_ready),
        .tx_valid           (tx_valid),
        .tx_data            (tx_data),
        .tx_k               (tx_k),
        .frame_first        (frame_first),
        .frame_resent       (frame_resent),
        .ack_timeout        (ack_timeout),
        .window_error       (window_error),
        .outstanding_frames (outstanding_frames)
    );

    wire unused_outstanding = ^outstanding_frames;

    // replies to frames
    reg [1:0]  reply = NO_REPLY;
    reg        nack_hold = 1'b0;
    reg [11:0] hold_timer = 12'd0;

    // fct due flags
    reg [7:0]  fct_due = 8'd0;
    reg [63:0] grant_sent = {8{8'd16}};
    reg [7:0]  refresh_timer = 8'd0;
    reg [2:0]  refresh_vc = 3'd0;
    reg [2:0]  scan = 3'd0;
    reg [5:0]  init_timer = 6'd0;
    reg        init_due = 1'b0;
    integer    vc;

    wire [2:0] scan_following = scan + 3'd1;

    // control word chosen for the slot
    // The word is chosen in one cycle and gets its CRC-8 in the next, so a
    // new word is chosen only while both stages are empty.
    reg         pending_valid = 1'b0;
    reg  [23:0] pending_fields = 24'd0;
    reg         pending_is_nack = 1'b0;
    reg  [7:0]  scan_grant = 8'd16;
    reg         scan_due = 1'b0;

    // INIT while not up, else the answer, a reply or an FCT
    // INIT goes out even while the receive lanes are down, because the
    // transmit lanes still run and the far end must see this end as down.
    wire slot_free   = ~control_valid & ~pending_valid & ~link_change;
    wire want_reply  = up & reply != NO_REPLY & ~answer_due;
    wire want_fct    = up & scan_due & ~answer_due & reply == NO_REPLY;
    wire fill_init   = slot_free & initializing & init_due;
    wire fill_answer = slot_free & up & answer_due;
    wire fill_reply  = slot_free & want_reply;
    wire fill_fct    = slot_free & want_fct;
    wire fill        = fill_init | fill_answer | fill_reply | fill_fct;

    // COLD goes out while this end or the far end has reported it, and in an
    // answer while no ACK, NACK or FCT and no frame accepted or taken as a
    // repeat has arrived since a cold entry, so that an end up on a COLD is
    // never taken up warm by the far end
    wire init_cold_flag = up ? ~far_settled : my_cold | far_cold;

    wire [23:0] fields = want_reply ? {8'd0, expected, reply == SEND_NACK ? CHAR_NACK : CHAR_ACK}
                       : want_fct   ? {scan_grant, 5'd0, scan, CHAR_FCT}
                       : {5'd0, up, init_cold_flag, seen_or_up, expected, CHAR_INIT};

    wire [31:0] filled_word;

    dlink_control_crc control_crc (
        .fields (pending_fields),
        .word   (filled_word)
    );

    always @(posedge word_clk) begin
        // slot
        if (control_taken)
            control_valid <= 1'b0;
        pending_valid <= fill;
        if (fill) begin
            pending_fields  <= fields;
            pending_is_nack <= want_reply & reply == SEND_NACK;
        end
        if (pending_valid) begin
            control_valid   <= 1'b1;
            control_word    <= filled_word;
            control_is_nack <= pending_is_nack;
        end
        if (link_change) begin
            pending_valid <= 1'b0;
            control_valid <= 1'b0;
        end

        // init words while not up
        init_timer <= init_timer + 6'd1;
        if (init_timer == INIT_LAST)
            init_due <= 1'b1;
        if (fill_init)
            init_due <= 1'b0;

        // an up end answers an INIT that has not yet seen it up
        if (fill_answer)
            answer_due <= 1'b0;
        if (up & control_init & init_seen & ~init_up)
            answer_due <= 1'b1;
        if (link_change)
            answer_due <= 1'b0;

        // ack and nack, with the nack hold-off
        if (fill_reply)
            reply <= NO_REPLY;
        if (frame_accept) begin
            reply     <= SEND_ACK;
            nack_hold <= 1'b0;
        end else if (frame_repeat) begin
            if (reply == NO_REPLY | fill_reply)
                reply <= SEND_ACK;
        end else if (frame_fail & ~nack_hold) begin
            reply     <= SEND_NACK;
            nack_hold <= 1'b1;
        end
        if (nack_hold & ~frame_accept)
            hold_timer <= hold_timer + 12'd1;
        else
            hold_timer <= 12'd0;
        if (hold_timer == HOLD_LAST)
            nack_hold <= 1'b0;

        // fct for every grant change, every vc on entry, one refresh per step
        // The scan reads its flag and grant a cycle ahead. A grant read one
        // cycle stale is followed by another FCT, because the change sets
        // the flag again.
        scan       <= scan_following;
        scan_grant <= grant[8*scan_following +: 8];
        scan_due   <= fct_due[scan_following] & ~link_change;
        if (fill_fct)
            fct_due[scan] <= 1'b0;
        refresh_timer <= refresh_timer + 8'd1;
        if (refresh_timer == REFRESH_LAST) begin
            fct_due[refresh_vc] <= 1'b1;
            refresh_vc          <= refresh_vc + 3'd1;
        end
        grant_sent <= grant;
        for (vc = 0; vc < 8; vc = vc + 1)
            if (grant[8*vc +: 8] != grant_sent[8*vc +: 8])
                fct_due[vc] <= 1'b1;
        if (link_enter)
            fct_due <= 8'hFF;

        if (link_change & ~link_enter) begin
            reply     <= NO_REPLY;
            nack_hold <= 1'b0;
            fct_due   <= 8'd0;
        end

        if (word_rst) begin
            pending_valid <= 1'b0;
            scan_due      <= 1'b0;
            control_valid <= 1'b0;
            reply         <= NO_REPLY;
            nack_hold     <= 1'b0;
            fct_due       <= 8'd0;
            init_due      <= 1'b0;
            answer_due    <= 1'b0;
        end
    end

    // counters
    // The events are registered first, so that no counter's carry chain
    // hangs off the link and reset logic that raises them.
    reg [8:0] events = 9'd0;

    always @(posedge word_clk)
        events <= {window_error, rx_protocol_error, ack_timeout, frame_resent,
                   control_taken & control_is_nack, control_nack, frame_first,
                   frame_accept, crc_error};

    always @(posedge word_clk)
        if (word_rst) begin
            crc_errors      <= 32'd0;
            frames_rx       <= 32'd0;
            frames_tx       <= 32'd0;
            nack_rx         <= 32'd0;
            nack_tx         <= 32'd0;
            resent          <= 32'd0;
            ack_timeouts    <= 32'd0;
            protocol_errors <= 32'd0;
        end else begin
            crc_errors      <= crc_errors + {31'd0, events[0]};
            frames_rx       <= frames_rx + {31'd0, events[1]};
            frames_tx       <= frames_tx + {31'd0, events[2]};
            nack_rx         <= nack_rx + {31'd0, events[3]};
            nack_tx         <= nack_tx + {31'd0, events[4]};
            resent          <= resent + {31'd0, events[5]};
            ack_timeouts    <= ack_timeouts + {31'd0, events[6]};
            protocol_errors <= protocol_errors + {31'd0, events[7]} + {31'd0, events[8]};
        end

endmodule

`default_nettype wire
