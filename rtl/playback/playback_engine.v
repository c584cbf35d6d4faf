`default_nettype none

module playback_engine (
    input  wire        clk,
    input  wire        rst,

    // registers
    input  wire        reg_valid,
    input  wire [48:0] reg_request,
    output reg         reg_ready = 1'b0,
    output reg  [32:0] reg_response = 33'd0,

    // read requests to the file engine
    output reg         rd_valid = 1'b0,
    input  wire        rd_ready,
    output reg  [11:0] rd_superblock = 12'd0,
    output reg  [10:0] rd_page = 11'd0,
    output reg  [3:0]  rd_tag = 4'd0,
    input  wire        done_valid,
    output wire        done_ready,
    input  wire [3:0]  done_tag,
    input  wire [5:0]  done_slot,
    input  wire [4:0]  done_die,
    input  wire [5:0]  done_block_page,
    input  wire [31:0] done_status,
    output reg         ret_valid = 1'b0,
    input  wire        ret_ready,
    output reg  [5:0]  ret_slot = 6'd0,

    // switch client port, reads only
    output reg         req_valid = 1'b0,
    input  wire        req_ready,
    output wire        req_write,
    output reg         req_spare = 1'b0,
    output reg  [5:0]  req_slot = 6'd0,
    output reg  [8:0]  req_word = 9'd0,
    output wire [63:0] req_wdata,
    input  wire        rsp_valid,
    input  wire [63:0] rsp_data,
    input  wire        rsp_error,

    // senders, port p in bit p
    output wire [1:0]  push_valid,
    input  wire [1:0]  push_ready,
    output wire [68:0] push_data,
    input  wire [31:0] taken_words,
    input  wire [1:0]  reset_event,
    input  wire [1:0]  hard_event,
    input  wire [1:0]  in_reset
);

    localparam [2:0] ENTRY_FREE = 3'd0;
    localparam [2:0] ENTRY_WAIT = 3'd1;
    localparam [2:0] ENTRY_READY = 3'd2;
    localparam [2:0] ENTRY_SEND = 3'd3;
    localparam [2:0] ENTRY_DROP = 3'd4;

    localparam [2:0] PUSH_IDLE = 3'd0;
    localparam [2:0] PUSH_META_WAIT = 3'd1;
    localparam [2:0] PUSH_DECIDE = 3'd2;
    localparam [2:0] PUSH_DATA = 3'd3;
    localparam [2:0] PUSH_REWIND = 3'd4;

    localparam [9:0] SETTLE_CYCLES = 10'd511;

    assign req_write = 1'b0;
    assign req_wdata = 64'd0;
    assign done_ready = ~rst;

    wire unused_done = &{1'b0, done_tag[3], done_die, done_block_page, done_status[31:12],
                         done_status[3:2], rsp_error};

    // register staging and control
    reg        enabled = 1'b0;
    reg [11:0] stage_superblock = 12'd0;
    reg [10:0] stage_first = 11'd0;
    reg [11:0] stage_pages = 12'd0;
    reg        stage_port = 1'b0;
    reg [2:0]  stage_vc = 3'd0;
    reg        stage_stop = 1'b0;

    reg [31:0] pages_sent = 32'd0;
    reg [31:0] words_sent = 32'd0;
    reg [31:0] sectors_lost = 32'd0;
    reg [31:0] pages_unreadable = 32'd0;
    reg [31:0] extents_ended_erased = 32'd0;
    reg [31:0] extents_done = 32'd0;

    // extent queue
    reg [11:0] extent_superblock [0:3];
    reg [10:0] extent_first [0:3];
    reg [11:0] extent_pages [0:3];
    reg        extent_port [0:3];
    reg [2:0]  extent_vc [0:3];
    reg        extent_stop [0:3];
    reg [2:0]  extent_head = 3'd0;
    reg [2:0]  extent_tail = 3'd0;
    integer    index;

    initial
        for (index = 0; index < 4; index = index + 1) begin
            extent_superblock[index] = 12'd0;
            extent_first[index]      = 11'd0;
            extent_pages[index]      = 12'd0;
            extent_port[index]       = 1'b0;
            extent_vc[index]         = 3'd0;
            extent_stop[index]       = 1'b0;
        end

    wire [2:0] extents_queued = extent_tail - extent_head;
    wire [1:0] head_extent = extent_head[1:0];

    // page entries, in request order
    reg [2:0]  entry_state [0:7];
    reg [5:0]  entry_slot [0:7];
    reg [1:0]  entry_kind [0:7];
    reg [2:0]  entry_lost [0:7];
    reg        entry_port [0:7];
    reg [2:0]  entry_vc [0:7];
    reg        entry_stop [0:7];
    reg        entry_first [0:7];
    reg        entry_final [0:7];
    reg [2:0]  entry_serial [0:7];
    reg        entry_abandoned [0:7];
    reg        entry_pushed [0:7];
    reg [10:0] entry_words [0:7];
    reg        entry_record_lost [0:7];

    initial
        for (index = 0; index < 8; index = index + 1) begin
            entry_state[index]     = ENTRY_FREE;
            entry_slot[index]      = 6'd0;
            entry_kind[index]      = 2'd0;
            entry_lost[index]      = 3'd0;
            entry_port[index]      = 1'b0;
            entry_vc[index]        = 3'd0;
            entry_stop[index]      = 1'b0;
            entry_first[index]     = 1'b0;
            entry_final[index]     = 1'b0;
            entry_serial[index]    = 3'd0;
            entry_abandoned[index] = 1'b0;
            entry_pushed[index]    = 1'b0;
            entry_words[index]     = 11'd0;
            entry_record_lost[index] = 1'b0;
        end

    reg  [3:0] issue_pointer = 4'd0;
    reg  [3:0] push_pointer = 4'd0;
    reg  [3:0] release_pointer = 4'd0;
    wire [3:0] in_flight = issue_pointer - release_pointer;

    // sectors past the limit or marked lost, counted in the done cycle
    wire [3:0] lost_mask = done_status[7:4] | done_status[11:8];
    wire [2:0] lost_count = {2'd0, lost_mask[0]} + {2'd0, lost_mask[1]}
                          + {2'd0, lost_mask[2]} + {2'd0, lost_mask[3]};

    // port state
    reg [15:0] release_base [0:1];
    reg [15:0] words_seen [0:1];
    reg [1:0]  rewind_pending = 2'b11;
    reg [1:0]  hard_pending = 2'b11;
    reg [9:0]  settle_timer [0:1];
    reg        active_port = 1'b0;

    initial
        for (index = 0; index < 2; index = index + 1) begin
            release_base[index] = 16'd0;
            words_seen[index]   = 16'd0;
            settle_timer[index] = 10'd0;
        end

    wire [15:0] taken [0:1];
    assign taken[0] = taken_words[15:0];
    assign taken[1] = taken_words[31:16];

    wire [1:0] settled;
    assign settled[0] = settle_timer[0] == SETTLE_CYCLES & ~in_reset[0];
    assign settled[1] = settle_timer[1] == SETTLE_CYCLES & ~in_reset[1];

    // register access
    wire        reg_write_access = reg_request[48];
    wire [15:0] reg_address = reg_request[47:32];
    wire [31:0] reg_data = reg_request[31:0];
    wire        reg_go = reg_valid & ~reg_ready;
    wire        in_block = reg_address[15:8] == 8'h50 && reg_address[1:0] == 2'b00;
    wire [5:0]  reg_offset = reg_address[7:2];

    wire        extent_valid = stage_pages != 12'd0 && stage_pages <= 12'd2048
                               && {1'b0, stage_first} + stage_pages <= 12'd2048;
    wire        push_extent = reg_go & in_block & reg_write_access & reg_offset == 6'h05
                              & extents_queued != 3'd4 & extent_valid;
    wire        abandon = reg_go & in_block & reg_write_access & reg_offset == 6'h00 & reg_data[1];

    wire unused_data = &{1'b0, reg_data[31:28], reg_data[15:12]};

    wire        busy = extents_queued != 3'd0 | in_flight != 4'd0;

    reg [31:0] read_data;
    reg        read_error;

    always @(*) begin
        read_data  = 32'd0;
        read_error = 1'b0;
        case (reg_offset)
            6'h00: read_data = {31'd0, enabled};
            6'h01: read_data = {16'd0, 4'd0, in_flight, 1'b0, extents_queued, 3'd0, busy};
            6'h02: read_data = {20'd0, stage_superblock};
            6'h03: read_data = {4'd0, stage_pages, 5'd0, stage_first};
            6'h04: read_data = {23'd0, stage_stop, 1'b0, stage_vc, 3'd0, stage_port};
            6'h05: read_error = reg_write_access & ~(extents_queued != 3'd4 & extent_valid);
            6'h06: read_data = pages_sent;
            6'h07: read_data = words_sent;
            6'h08: read_data = sectors_lost;
            6'h09: read_data = pages_unreadable;
            6'h0A: read_data = extents_ended_erased;
            6'h0B: read_data = extents_done;
            default: read_error = 1'b1;
        endcase
        if (~in_block)
            read_error = 1'b1;
    end

    always @(posedge clk) begin
        reg_ready <= 1'b0;
        if (rst) begin
            enabled          <= 1'b0;
            stage_superblock <= 12'd0;
            stage_first      <= 11'd0;
            stage_pages      <= 12'd0;
            stage_port       <= 1'b0;
            stage_vc         <= 3'd0;
            stage_stop       <= 1'b0;
        end else if (reg_go) begin
            reg_ready    <= 1'b1;
            reg_response <= {read_error, read_data};
            if (reg_write_access & ~read_error)
                case (reg_offset)
                    6'h00: enabled <= reg_data[0];
                    6'h02: stage_superblock <= reg_data[11:0];
                    6'h03: begin
                        stage_first <= reg_data[10:0];
                        stage_pages <= reg_data[27:16];
                    end
                    6'h04: begin
                        stage_port <= reg_data[0];
                        stage_vc   <= reg_data[6:4];
                        stage_stop <= reg_data[8];
                    end
                    default: ;
                endcase
        end
    end

    // extent queue and read requests
    // An entry is taken when the request is raised, so an abandon also
    // marks a request that the file engine has not yet taken.
    reg  [11:0] issue_count = 12'd0;
    reg         ended_valid = 1'b0;
    reg  [2:0]  ended_serial = 3'd0;
    wire [2:0]  issue_entry = issue_pointer[2:0];
    // An extent's serial is its queue position modulo eight, which is the
    // head pointer itself while it is the head.
    wire        head_ended = ended_valid & ended_serial == extent_head;
    wire        issue_last = issue_count + 12'd1 == extent_pages[head_extent];
    wire        issue_go = enabled & ~rd_valid & extents_queued != 3'd0 & ~head_ended
                           & in_flight != 4'd6 & ~abandon;

    always @(posedge clk)
        if (rst) begin
            extent_head <= 3'd0;
            extent_tail <= 3'd0;
            issue_count <= 12'd0;
            rd_valid    <= 1'b0;
        end else begin
            if (rd_valid & rd_ready)
                rd_valid <= 1'b0;

            if (push_extent) begin
                extent_superblock[extent_tail[1:0]] <= stage_superblock;
                extent_first[extent_tail[1:0]]      <= stage_first;
                extent_pages[extent_tail[1:0]]      <= stage_pages;
                extent_port[extent_tail[1:0]]       <= stage_port;
                extent_vc[extent_tail[1:0]]         <= stage_vc;
                extent_stop[extent_tail[1:0]]       <= stage_stop;
                extent_tail                         <= extent_tail + 3'd1;
            end

            if (abandon) begin
                extent_head <= extent_tail;
                issue_count <= 12'd0;
            end else if (head_ended & extents_queued != 3'd0) begin
                extent_head <= extent_head + 3'd1;
                issue_count <= 12'd0;
            end else if (issue_go) begin
                rd_valid      <= 1'b1;
                rd_superblock <= extent_superblock[head_extent];
                rd_page       <= extent_first[head_extent] + issue_count[10:0];
                rd_tag        <= {1'b0, issue_entry};
                issue_count   <= issue_last ? 12'd0 : issue_count + 12'd1;
                if (issue_last)
                    extent_head <= extent_head + 3'd1;
            end
        end

    // push stage
    // Entries pass one at a time in request order. Each is decided from its
    // page result and metadata, and a page to send is read from the pool
    // into the ring, which feeds the sender of its port. A page is started
    // on a port only when every earlier page has been released, so the
    // pages not yet released always belong to one port.
    reg  [2:0]  push_state = PUSH_IDLE;
    reg         current_ended = 1'b0;
    reg  [8:0]  pool_word = 9'd0;
    reg  [8:0]  pool_last = 9'd0;
    reg         raise_more = 1'b0;
    reg         words_odd = 1'b0;
    reg  [10:0] rewind_offset = 11'd0;
    reg         rewind_apply = 1'b0;
    reg  [15:0] meta_bytes = 16'd0;
    reg         meta_last = 1'b0;
    wire [2:0]  push_entry = push_pointer[2:0];
    wire [2:0]  release_entry = release_pointer[2:0];

    // ring of pool words between the client port and the senders
    // A ring place is taken when its read is raised, so the ring never holds
    // more responses than it has room for.
    reg  [63:0] ring_data [0:15];
    reg  [4:0]  ring_side [0:15];
    reg  [4:0]  ring_request = 5'd0;
    reg  [4:0]  ring_response = 5'd0;
    reg  [4:0]  ring_out = 5'd0;
    reg         meta_outstanding = 1'b0;
    wire [4:0]  ring_used = ring_request - ring_out;
    wire        reads_outstanding = ring_request != ring_response | meta_outstanding;

    wire        ring_show = ring_out != ring_response & ~rewind_pending[active_port];
    assign push_valid = {ring_show & active_port, ring_show & ~active_port};
    assign push_data  = {ring_side[ring_out[3:0]], ring_data[ring_out[3:0]]};
    wire        ring_pop = ring_show & push_ready[active_port];

    wire        request_taken = req_valid & req_ready;
    wire        request_free = ~req_valid | request_taken;
    wire        raise = push_state == PUSH_DATA & ~rewind_pending[active_port] & request_free
                        & raise_more & ring_used != 5'd16;
    wire        frame_end = pool_word == pool_last | pool_word[6:0] == 7'h7F;
    wire        single = pool_word == pool_last & words_odd;

    always @(posedge clk) begin
        if (raise)
            ring_side[ring_request[3:0]] <= {entry_vc[push_entry], frame_end, single};
        if (rsp_valid & ~meta_outstanding)
            ring_data[ring_response[3:0]] <= rsp_data;
    end

    wire        bytes_good = meta_bytes != 16'd0 && meta_bytes <= 16'd4096;
    wire [12:0] bytes_rounded = meta_bytes[12:0] + 13'd3;
    wire [10:0] meta_words = bytes_good ? bytes_rounded[12:2] : 11'd1024;
    wire        unused_rounding = &{1'b0, bytes_rounded[1:0]};

    wire        entry_live = push_pointer != issue_pointer;
    wire        entry_ready = entry_live & entry_state[push_entry] == ENTRY_READY;
    wire        entry_redo = entry_live & entry_state[push_entry] == ENTRY_SEND;
    wire        entry_skip = entry_live & entry_state[push_entry] == ENTRY_DROP;
    wire        entry_dropped = entry_abandoned[push_entry] | (current_ended & ~entry_first[push_entry]);
    wire        port_free = entry_port[push_entry] == active_port | release_pointer == push_pointer;
    wire [10:0] start_word = rewind_apply ? rewind_offset : 11'd0;
    wire        unused_start = &{1'b0, start_word[10], start_word[0]};
    wire [10:0] redo_words = entry_words[push_entry];

    // The metadata record lies in sector 3's codeword, so with that sector
    // past the limit the valid bytes and the flag may hold flipped bits. The
    // last page of a stopping extent then has no length to trust and is
    // withheld, and a page whose flag reads clear is sent whole.
    wire        entry_withheld = entry_record_lost[push_entry] & entry_final[push_entry] & entry_stop[push_entry];
    wire        send_whole = entry_record_lost[push_entry] & ~meta_last;
    wire [10:0] send_words = send_whole ? 11'd1024 : meta_words;

    // last pool word of a page of w link words: ceil(w / 2) - 1
    wire [9:0]  redo_last = redo_words[10:1] - {9'd0, ~redo_words[0]};
    wire [9:0]  send_last_word = send_words[10:1] - {9'd0, ~send_words[0]};
    wire        unused_last = &{1'b0, redo_last[9], send_last_word[9]};

    // release of the oldest entry
    // The test of the count against the page is made over two registered
    // stages, and a release waits two cycles after the pointer or a base
    // moves, so the test it uses is never stale.
    reg  [15:0] release_distance [0:1];
    reg         release_passed = 1'b0;
    reg  [1:0]  release_settle = 2'b11;
    reg  [1:0]  rewind_last = 2'b11;
    wire        release_send = entry_state[release_entry] == ENTRY_SEND;
    wire        release_port = entry_port[release_entry];
    wire [15:0] distance = release_distance[release_port];
    wire        release_blocked = rewind_pending[release_port] & hard_pending[release_port];
    wire        base_moved = |(rewind_last & ~rewind_pending);
    wire        release_go = ~ret_valid & release_settle == 2'b00 & ~base_moved & release_pointer != issue_pointer
                             & (entry_state[release_entry] == ENTRY_DROP
                                | release_send & entry_pushed[release_entry] & release_passed
                                  & ~release_blocked);

    always @(posedge clk) begin
        release_distance[0] <= taken[0] - release_base[0];
        release_distance[1] <= taken[1] - release_base[1];
        release_passed      <= distance[15:11] != 5'd0 | distance[10:0] >= entry_words[release_entry];
        release_settle      <= {release_settle[0], rst | ret_valid | base_moved};
        rewind_last         <= rewind_pending;
    end

    // restart of the active port after its reset
    wire        restart_ready = push_state == PUSH_IDLE & rewind_pending[active_port]
                                & settled[active_port] & ~reads_outstanding & ~ret_valid
                                & release_settle == 2'b00 & ~release_go;
    wire [10:0] restart_distance = taken[active_port][10:0] - release_base[active_port][10:0];
    wire        unused_distance = &{1'b0, restart_distance[7:0]};

    integer entry;
    integer port;

    always @(posedge clk) begin
        if (rst) begin
            push_state         <= PUSH_IDLE;
            push_pointer       <= 4'd0;
            release_pointer    <= 4'd0;
            issue_pointer      <= 4'd0;
            current_ended      <= 1'b0;
            ended_valid        <= 1'b0;
            req_valid          <= 1'b0;
            ret_valid          <= 1'b0;
            ring_request       <= 5'd0;
            ring_response      <= 5'd0;
            ring_out           <= 5'd0;
            meta_outstanding   <= 1'b0;
            rewind_apply       <= 1'b0;
            active_port        <= 1'b0;
            rewind_pending     <= 2'b11;
            hard_pending       <= 2'b11;
            pages_sent           <= 32'd0;
            sectors_lost         <= 32'd0;
            pages_unreadable     <= 32'd0;
            extents_ended_erased <= 32'd0;
            extents_done         <= 32'd0;
            for (entry = 0; entry < 8; entry = entry + 1)
                entry_state[entry] <= ENTRY_FREE;
            for (port = 0; port < 2; port = port + 1)
                settle_timer[port] <= 10'd0;
        end else begin
            ended_valid <= 1'b0;

            // new request
            if (issue_go) begin
                entry_state[issue_entry]     <= ENTRY_WAIT;
                entry_port[issue_entry]      <= extent_port[head_extent];
                entry_vc[issue_entry]        <= extent_vc[head_extent];
                entry_stop[issue_entry]      <= extent_stop[head_extent];
                entry_first[issue_entry]     <= issue_count == 12'd0;
                entry_final[issue_entry]     <= issue_last;
                entry_serial[issue_entry]    <= extent_head;
                entry_abandoned[issue_entry] <= 1'b0;
                entry_pushed[issue_entry]    <= 1'b0;
                issue_pointer                <= issue_pointer + 4'd1;
            end

            // result
            if (done_valid & entry_state[done_tag[2:0]] == ENTRY_WAIT) begin
                entry_state[done_tag[2:0]] <= ENTRY_READY;
                entry_slot[done_tag[2:0]]  <= done_slot;
                entry_kind[done_tag[2:0]]  <= done_status[1:0];
                entry_lost[done_tag[2:0]]  <= lost_count;
                entry_record_lost[done_tag[2:0]] <= done_status[7];
            end

            if (abandon)
                for (entry = 0; entry < 8; entry = entry + 1)
                    entry_abandoned[entry] <= 1'b1;

            // client port and ring
            if (request_taken)
                req_valid <= 1'b0;
            if (rsp_valid) begin
                if (meta_outstanding) begin
                    meta_outstanding <= 1'b0;
                    meta_bytes       <= rsp_data[47:32];
                    meta_last        <= rsp_data[48];
                end else
                    ring_response <= ring_response + 5'd1;
            end
            if (ring_pop)
                ring_out <= ring_out + 5'd1;
            if (raise) begin
                req_valid    <= 1'b1;
                req_spare    <= 1'b0;
                req_slot     <= entry_slot[push_entry];
                req_word     <= pool_word;
                ring_request <= ring_request + 5'd1;
                pool_word    <= pool_word + 9'd1;
                raise_more   <= pool_word != pool_last;
            end

            case (push_state)
                PUSH_IDLE:
                    if (rewind_pending[active_port]) begin
                        if (restart_ready)
                            push_state <= PUSH_REWIND;
                    end else if (entry_skip) begin
                        push_pointer <= push_pointer + 4'd1;
                    end else if (entry_redo) begin
                        if (port_free) begin
                            active_port  <= entry_port[push_entry];
                            push_state   <= PUSH_DATA;
                            pool_word    <= start_word[9:1];
                            pool_last    <= redo_last[8:0];
                            words_odd    <= redo_words[0];
                            raise_more   <= 1'b1;
                            rewind_apply <= 1'b0;
                        end
                    end else if (entry_ready & (enabled | entry_dropped)) begin
                        if (entry_first[push_entry])
                            current_ended <= 1'b0;
                        if (entry_dropped) begin
                            entry_state[push_entry] <= ENTRY_DROP;
                            push_pointer            <= push_pointer + 4'd1;
                        end else if (entry_kind[push_entry] == 2'd1) begin
                            entry_state[push_entry] <= ENTRY_DROP;
                            push_pointer            <= push_pointer + 4'd1;
                            extents_ended_erased    <= extents_ended_erased + 32'd1;
                            current_ended           <= 1'b1;
                            ended_serial            <= entry_serial[push_entry];
                            ended_valid             <= 1'b1;
                        end else if (entry_kind[push_entry][1] | entry_withheld) begin
                            entry_state[push_entry] <= ENTRY_DROP;
                            push_pointer            <= push_pointer + 4'd1;
                            pages_unreadable        <= pages_unreadable + 32'd1;
                            if (entry_final[push_entry])
                                extents_done <= extents_done + 32'd1;
                        end else if (~reads_outstanding & ~req_valid) begin
                            req_valid        <= 1'b1;
                            req_spare        <= 1'b1;
                            req_slot         <= entry_slot[push_entry];
                            req_word         <= 9'd29;
                            meta_outstanding <= 1'b1;
                            push_state       <= PUSH_META_WAIT;
                        end
                    end

                PUSH_META_WAIT:
                    if (~meta_outstanding & ~req_valid)
                        push_state <= PUSH_DECIDE;

                PUSH_DECIDE:
                    if (rewind_pending[active_port])
                        push_state <= PUSH_IDLE;
                    else if (entry_abandoned[push_entry]) begin
                        entry_state[push_entry] <= ENTRY_DROP;
                        push_pointer            <= push_pointer + 4'd1;
                        push_state              <= PUSH_IDLE;
                    end else if (port_free) begin
                        entry_state[push_entry] <= ENTRY_SEND;
                        entry_words[push_entry] <= send_words;
                        sectors_lost            <= sectors_lost + {29'd0, entry_lost[push_entry]};
                        if (meta_last & entry_stop[push_entry]) begin
                            current_ended <= 1'b1;
                            ended_serial  <= entry_serial[push_entry];
                            ended_valid   <= 1'b1;
                        end
                        if (meta_last & entry_stop[push_entry] | entry_final[push_entry])
                            extents_done <= extents_done + 32'd1;
                        active_port  <= entry_port[push_entry];
                        push_state   <= PUSH_DATA;
                        pool_word    <= 9'd0;
                        pool_last    <= send_last_word[8:0];
                        words_odd    <= send_words[0];
                        raise_more   <= 1'b1;
                        rewind_apply <= 1'b0;
                    end

                PUSH_DATA:
                    if (rewind_pending[active_port]) begin
                        if (request_free)
                            push_state <= PUSH_IDLE;
                    end else if (~raise_more & request_free) begin
                        entry_pushed[push_entry] <= 1'b1;
                        push_pointer             <= push_pointer + 4'd1;
                        push_state               <= PUSH_IDLE;
                    end

                PUSH_REWIND: begin
                    // start again at the oldest page not released, from the
                    // first frame that the sender has not counted
                    ring_out      <= ring_response;
                    push_pointer  <= release_pointer;
                    rewind_apply  <= 1'b1;
                    rewind_offset <= hard_pending[active_port] ? 11'd0
                                     : {restart_distance[10:8], 8'd0};
                    push_state    <= PUSH_IDLE;
                end

                default: push_state <= PUSH_IDLE;
            endcase

            // release
            if (ret_valid & ret_ready) begin
                ret_valid                  <= 1'b0;
                release_pointer            <= release_pointer + 4'd1;
                entry_state[release_entry] <= ENTRY_FREE;
            end else if (release_go) begin
                ret_valid <= 1'b1;
                ret_slot  <= entry_slot[release_entry];
                if (release_send) begin
                    release_base[release_port] <= release_base[release_port]
                                                  + {5'd0, entry_words[release_entry]};
                    pages_sent <= pages_sent + 32'd1;
                end
            end

            // port resets
            // An event starts a settle time long enough for the sender's
            // published count to catch up. The active port is restarted
            // through the push stage, the other one only waits. A hard reset
            // clears the count, so the base is taken afresh.
            for (port = 0; port < 2; port = port + 1)
                if (reset_event[port] | hard_event[port]) begin
                    rewind_pending[port] <= 1'b1;
                    settle_timer[port]   <= 10'd0;
                    if (hard_event[port])
                        hard_pending[port] <= 1'b1;
                end else begin
                    if (settle_timer[port] != SETTLE_CYCLES)
                        settle_timer[port] <= settle_timer[port] + 10'd1;
                    if (rewind_pending[port] & settled[port]
                        & (port != {31'd0, active_port} | push_state == PUSH_REWIND)) begin
                        rewind_pending[port] <= 1'b0;
                        hard_pending[port]   <= 1'b0;
                        if (hard_pending[port])
                            release_base[port] <= taken[port];
                    end
                end
        end
    end

    // words taken by the senders, from the counts
    reg [15:0] words_delta [0:1];

    always @(*)
        for (port = 0; port < 2; port = port + 1)
            words_delta[port] = hard_pending[port] ? 16'd0 : taken[port] - words_seen[port];

    always @(posedge clk) begin
        for (port = 0; port < 2; port = port + 1)
            words_seen[port] <= taken[port];
        if (rst)
            words_sent <= 32'd0;
        else
            words_sent <= words_sent + {16'd0, words_delta[0]} + {16'd0, words_delta[1]};
    end

endmodule

`default_nettype wire
