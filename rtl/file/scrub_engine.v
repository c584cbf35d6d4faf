`default_nettype none

module scrub_engine (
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

    // relocation
    output reg         rl_valid = 1'b0,
    input  wire        rl_ready,
    output reg  [1:0]  rl_op = 2'd0,
    output reg  [4:0]  rl_die = 5'd0,
    output reg  [11:0] rl_superblock = 12'd0,
    output reg  [5:0]  rl_block_page = 6'd0,
    output reg  [5:0]  rl_slot = 6'd0,
    output reg  [3:0]  rl_lost = 4'd0,
    input  wire        rl_done_valid,
    input  wire [1:0]  rl_done_status
);

    localparam [1:0] OP_START   = 2'd0;
    localparam [1:0] OP_PROGRAM = 2'd1;
    localparam [1:0] OP_COMMIT  = 2'd2;
    localparam [1:0] OP_ABANDON = 2'd3;

    localparam [1:0] KIND_DECODED = 2'd0;
    localparam [1:0] KIND_ERASED  = 2'd1;
    localparam [1:0] KIND_UNKNOWN = 2'd2;

    localparam [1:0] ENTRY_FREE  = 2'd0;
    localparam [1:0] ENTRY_WAIT  = 2'd1;
    localparam [1:0] ENTRY_READY = 2'd2;

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_RL_OP   = 2'd1;
    localparam [1:0] STATE_RL_WAIT = 2'd2;

    assign done_ready = ~rst;

    wire unused_status = &{1'b0, done_tag[3:1], done_status[15:12], done_status[31:24],
                           done_status[3:2]};

    // registers
    reg         enabled = 1'b0;
    reg  [31:0] interval = 32'd25600;
    reg  [7:0]  threshold = 8'd48;
    reg  [11:0] range_first = 12'd4;
    reg  [11:0] range_last = 12'd4031;
    reg  [31:0] pages_read = 32'd0;
    reg  [31:0] bits_corrected = 32'd0;
    reg  [31:0] sectors_uncorrectable = 32'd0;
    reg  [31:0] relocations = 32'd0;
    reg  [31:0] relocation_failures = 32'd0;
    reg  [31:0] pages_unknown = 32'd0;
    reg  [11:0] last_superblock = 12'd0;
    reg  [4:0]  last_die = 5'd0;

    // walk position, the next read
    reg  [11:0] position_superblock = 12'd4;
    reg  [10:0] position_page = 11'd0;
    reg         range_end = 1'b0;

    // reads in flight, in request order
    reg  [1:0]  entry_state [0:1];
    reg         entry_drop [0:1];
    reg         entry_copy [0:1];
    reg  [11:0] entry_superblock [0:1];
    reg  [10:0] entry_page [0:1];
    reg  [5:0]  entry_index [0:1];
    reg  [5:0]  entry_slot [0:1];
    reg  [4:0]  entry_die [0:1];
    reg  [5:0]  entry_block_page [0:1];
    reg  [1:0]  entry_kind [0:1];
    reg  [7:0]  entry_corrected [0:1];
    reg  [3:0]  entry_past [0:1];
    reg  [3:0]  entry_lost [0:1];
    reg         entry_worn [0:1];
    reg  [2:0]  entry_past_count [0:1];
    reg         entry_last_page [0:1];
    reg         entry_last_superblock [0:1];
    integer     index;

    initial
        for (index = 0; index < 2; index = index + 1) begin
            entry_state[index]      = ENTRY_FREE;
            entry_drop[index]       = 1'b0;
            entry_copy[index]       = 1'b0;
            entry_superblock[index] = 12'd0;
            entry_page[index]       = 11'd0;
            entry_index[index]      = 6'd0;
            entry_slot[index]       = 6'd0;
            entry_die[index]        = 5'd0;
            entry_block_page[index] = 6'd0;
            entry_kind[index]       = 2'd0;
            entry_corrected[index]  = 8'd0;
            entry_past[index]       = 4'd0;
            entry_lost[index]       = 4'd0;
            entry_worn[index]       = 1'b0;
            entry_past_count[index] = 3'd0;
            entry_last_page[index]  = 1'b0;
            entry_last_superblock[index] = 1'b0;
        end

    reg  [1:0]  issue_pointer = 2'd0;
    reg  [1:0]  head_pointer = 2'd0;
    wire [1:0]  in_flight = issue_pointer - head_pointer;
    wire        head = head_pointer[0];
    wire        other = ~head_pointer[0];
    wire        other_live = in_flight == 2'd2;

    // relocation under way
    reg         relocating = 1'b0;
    reg         copying = 1'b0;
    reg  [4:0]  relocation_die = 5'd0;
    reg  [11:0] relocation_superblock = 12'd0;
    reg  [10:0] relocation_base = 11'd0;
    reg  [5:0]  trigger_page = 6'd0;
    reg  [6:0]  copy_next = 7'd0;
    reg  [1:0]  state = STATE_IDLE;

    // pages of unknown strength per die, for the superblock being walked
    reg  [31:0] unknown_dies = 32'd0;
    reg  [11:0] unknown_superblock = 12'd0;
    reg         unknown_valid = 1'b0;

    // register access
    wire        reg_write_access = reg_request[48];
    wire [15:0] reg_address = reg_request[47:32];
    wire [31:0] reg_data = reg_request[31:0];
    wire        reg_go = reg_valid & ~reg_ready;
    wire        in_block = reg_address[15:8] == 8'h21 && reg_address[1:0] == 2'b00;
    wire [5:0]  reg_offset = reg_address[7:2];
    wire        range_write = reg_go & in_block & reg_write_access & reg_offset == 6'h04;

    wire unused_data = &{1'b0, reg_data[31:28], reg_data[15:12]};

    wire        walk_in_flight = (in_flight != 2'd0 & ~entry_copy[head])
                                 | (other_live & ~entry_copy[other]);
    wire        range_done = range_end & ~walk_in_flight & ~relocating;

    reg [31:0] read_data;
    reg        read_error;

    always @(*) begin
        read_data  = 32'd0;
        read_error = 1'b0;
        case (reg_offset)
            6'h00: read_data = {31'd0, enabled};
            6'h01: read_data = {30'd0, range_done, relocating};
            6'h02: read_data = interval;
            6'h03: read_data = {24'd0, threshold};
            6'h04: read_data = {4'd0, range_last, 4'd0, range_first};
            6'h05: read_data = {5'd0, position_page, 4'd0, position_superblock};
            6'h06: read_data = pages_read;
            6'h07: read_data = bits_corrected;
            6'h08: read_data = sectors_uncorrectable;
            6'h09: read_data = relocations;
            6'h0A: read_data = relocation_failures;
            6'h0B: read_data = pages_unknown;
            6'h0C: read_data = {11'd0, last_die, 4'd0, last_superblock};
            default: read_error = 1'b1;
        endcase
        if (~in_block)
            read_error = 1'b1;
    end

    always @(posedge clk) begin
        reg_ready <= 1'b0;
        if (rst) begin
            enabled     <= 1'b0;
            interval    <= 32'd25600;
            threshold   <= 8'd48;
            range_first <= 12'd4;
            range_last  <= 12'd4031;
        end else if (reg_go) begin
            reg_ready    <= 1'b1;
            reg_response <= {read_error, read_data};
            if (reg_write_access & ~read_error)
                case (reg_offset)
                    6'h00: enabled <= reg_data[0];
                    6'h02: interval <= reg_data;
                    6'h03: threshold <= reg_data[7:0];
                    6'h04: begin
                        range_first <= reg_data[11:0];
                        range_last  <= reg_data[27:16];
                    end
                    default: ;
                endcase
        end
    end

    // result of the head entry
    // The head's fields are latched in one cycle and acted on in the next.
    // Results are taken one at a time, so nothing that the latch reads
    // changes in between.
    wire        head_ready = in_flight != 2'd0 & entry_state[head] == ENTRY_READY;
    wire [2:0]  done_past_count = {2'd0, done_status[4]} + {2'd0, done_status[5]}
                                + {2'd0, done_status[6]} + {2'd0, done_status[7]};
    wire        head_same = unknown_valid & unknown_superblock == entry_superblock[head];

    reg         loaded = 1'b0;
    reg  [1:0]  kind = 2'd0;
    reg         copy_read = 1'b0;
    reg  [11:0] result_superblock = 12'd0;
    reg  [10:0] result_page = 11'd0;
    reg  [5:0]  result_index = 6'd0;
    reg  [5:0]  result_slot = 6'd0;
    reg  [4:0]  result_die = 5'd0;
    reg  [5:0]  result_block_page = 6'd0;
    reg  [7:0]  result_corrected = 8'd0;
    reg  [3:0]  result_past = 4'd0;
    reg  [3:0]  result_lost = 4'd0;
    reg  [2:0]  past_count = 3'd0;
    reg         result_worn = 1'b0;
    reg         same_superblock = 1'b0;
    reg         die_unknown = 1'b0;
    reg         head_last_page = 1'b0;
    reg         head_last_superblock = 1'b0;

    wire        decoded = kind == KIND_DECODED;
    wire        worn = decoded & result_worn & ~die_unknown;
    wire        copy_matches = result_die == relocation_die & result_block_page == result_index;
    wire        take_result = state == STATE_IDLE & loaded & ~ret_valid;
    wire        counted = ~entry_drop[head];

    always @(posedge clk) begin
        kind                 <= entry_kind[head];
        copy_read            <= entry_copy[head];
        result_superblock    <= entry_superblock[head];
        result_page          <= entry_page[head];
        result_index         <= entry_index[head];
        result_slot          <= entry_slot[head];
        result_die           <= entry_die[head];
        result_block_page    <= entry_block_page[head];
        result_corrected     <= entry_corrected[head];
        result_past          <= entry_past[head];
        result_lost          <= entry_lost[head];
        past_count           <= entry_past_count[head];
        result_worn          <= entry_worn[head];
        same_superblock      <= head_same;
        die_unknown          <= head_same & unknown_dies[entry_die[head]];
        head_last_page       <= entry_last_page[head];
        head_last_superblock <= entry_last_superblock[head];
        loaded               <= head_ready & ~loaded & ~rst;
    end

    // the file engine may finish an operation in the cycle it takes it
    wire        operation_done = rl_done_valid & (state == STATE_RL_WAIT | state == STATE_RL_OP & rl_ready);

    // read pacing
    // A read that is due while two reads are in flight counts the cycles it
    // waits, up to one INTERVAL, and the pause after it is shortened by as
    // much, so a late read does not put off the later ones.
    reg  [31:0] pause = 32'd0;
    reg  [31:0] late = 32'd0;
    wire        paced = pause == 32'd0;
    wire        slot_free = in_flight != 2'd2 & ~rd_valid;
    wire        copy_go = copying & copy_next != 7'd64 & state == STATE_IDLE;
    wire        walk_go = enabled & ~range_end & ~relocating & ~range_write;
    wire        issue_copy = paced & slot_free & copy_go;
    wire        issue_walk = paced & slot_free & ~copy_go & walk_go;
    wire        issue = issue_copy | issue_walk;
    wire        issue_entry = issue_pointer[0];
    wire        due_blocked = paced & ~rd_valid & ~slot_free & (copy_go | walk_go);

    // successor of the walk position
    wire        position_last_page = position_page == 11'd2047;
    wire        position_last_superblock = position_superblock >= range_last;

    integer entry;

    always @(posedge clk) begin
        if (rst) begin
            rd_valid            <= 1'b0;
            ret_valid           <= 1'b0;
            rl_valid            <= 1'b0;
            issue_pointer       <= 2'd0;
            head_pointer        <= 2'd0;
            pause               <= 32'd0;
            late                <= 32'd0;
            position_superblock <= 12'd4;
            position_page       <= 11'd0;
            range_end           <= 1'b0;
            relocating          <= 1'b0;
            copying             <= 1'b0;
            state               <= STATE_IDLE;
            unknown_valid       <= 1'b0;
            pages_read            <= 32'd0;
            bits_corrected        <= 32'd0;
            sectors_uncorrectable <= 32'd0;
            relocations           <= 32'd0;
            relocation_failures   <= 32'd0;
            pages_unknown         <= 32'd0;
            last_superblock       <= 12'd0;
            last_die              <= 5'd0;
            for (entry = 0; entry < 2; entry = entry + 1)
                entry_state[entry] <= ENTRY_FREE;
        end else begin
            if (rd_valid & rd_ready)
                rd_valid <= 1'b0;
            if (ret_valid & ret_ready)
                ret_valid <= 1'b0;
            if (~paced)
                pause <= pause - 32'd1;
            if (~copy_go & ~walk_go)
                late <= 32'd0;
            else if (due_blocked & late < interval)
                late <= late + 32'd1;

            // issue
            // The entry is taken when the request is raised, so a drop also
            // reaches a request that the file engine has not yet taken. A
            // result taken in the same cycle may drop the new entry at once,
            // which the result logic below does after this assignment.
            if (issue) begin
                rd_valid                      <= 1'b1;
                rd_tag                        <= {3'd0, issue_entry};
                pause                         <= interval == 32'd0 | late >= interval - 32'd1 ? 32'd0
                                                 : interval - 32'd1 - late;
                late                          <= 32'd0;
                issue_pointer                 <= issue_pointer + 2'd1;
                entry_state[issue_entry]      <= ENTRY_WAIT;
                entry_drop[issue_entry]       <= 1'b0;
                entry_copy[issue_entry]       <= issue_copy;
                entry_index[issue_entry]      <= copy_next[5:0];
                if (issue_copy) begin
                    rd_superblock                 <= relocation_superblock;
                    rd_page                       <= relocation_base + {copy_next[5:0], 5'd0};
                    entry_superblock[issue_entry] <= relocation_superblock;
                    entry_page[issue_entry]       <= relocation_base + {copy_next[5:0], 5'd0};
                    copy_next                     <= copy_next + 7'd1;
                end else begin
                    rd_superblock                 <= position_superblock;
                    rd_page                       <= position_page;
                    entry_superblock[issue_entry] <= position_superblock;
                    entry_page[issue_entry]       <= position_page;
                    entry_last_page[issue_entry]  <= position_last_page;
                    entry_last_superblock[issue_entry] <= position_last_superblock;
                    if (~position_last_page)
                        position_page <= position_page + 11'd1;
                    else if (position_last_superblock) begin
                        range_end           <= 1'b1;
                        position_superblock <= range_first;
                        position_page       <= 11'd0;
                    end else begin
                        position_superblock <= position_superblock + 12'd1;
                        position_page       <= 11'd0;
                    end
                end
            end

            // result
            if (done_valid & entry_state[done_tag[0]] == ENTRY_WAIT) begin
                entry_state[done_tag[0]]      <= ENTRY_READY;
                entry_slot[done_tag[0]]       <= done_slot;
                entry_die[done_tag[0]]        <= done_die;
                entry_block_page[done_tag[0]] <= done_block_page;
                entry_kind[done_tag[0]]       <= done_status[1:0];
                entry_corrected[done_tag[0]]  <= done_status[23:16];
                entry_past[done_tag[0]]       <= done_status[7:4];
                entry_lost[done_tag[0]]       <= done_status[11:8];
                entry_worn[done_tag[0]]       <= done_status[23:16] >= threshold;
                entry_past_count[done_tag[0]] <= done_past_count;
            end

            // results in request order
            if (take_result) begin
                head_pointer       <= head_pointer + 2'd1;
                entry_state[head]  <= ENTRY_FREE;
                ret_valid          <= 1'b1;
                ret_slot           <= result_slot;

                if (counted) begin
                    pages_read <= pages_read + 32'd1;
                    if (decoded) begin
                        bits_corrected        <= bits_corrected + {24'd0, result_corrected};
                        sectors_uncorrectable <= sectors_uncorrectable + {29'd0, past_count};
                    end
                    if (kind == KIND_UNKNOWN)
                        pages_unknown <= pages_unknown + 32'd1;
                end

                if (counted & ~copy_read) begin
                    // walk read
                    if (~same_superblock) begin
                        unknown_valid      <= 1'b1;
                        unknown_superblock <= result_superblock;
                        unknown_dies       <= 32'd0;
                    end
                    if (kind == KIND_UNKNOWN)
                        unknown_dies[result_die] <= 1'b1;

                    if (kind == KIND_ERASED) begin
                        // the rest of this superblock is not written
                        if (other_live & entry_superblock[other] == result_superblock)
                            entry_drop[other] <= 1'b1;
                        if (issue_walk & position_superblock == result_superblock)
                            entry_drop[issue_entry] <= 1'b1;
                        if (position_superblock == result_superblock & ~range_end) begin
                            if (head_last_superblock) begin
                                range_end           <= 1'b1;
                                position_superblock <= range_first;
                                position_page       <= 11'd0;
                            end else begin
                                position_superblock <= result_superblock + 12'd1;
                                position_page       <= 11'd0;
                            end
                        end
                    end else if (worn) begin
                        // relocate this die's block, then walk on from the next page
                        if (other_live)
                            entry_drop[other] <= 1'b1;
                        if (issue_walk)
                            entry_drop[issue_entry] <= 1'b1;
                        range_end <= 1'b0;
                        if (~head_last_page) begin
                            position_superblock <= result_superblock;
                            position_page       <= result_page + 11'd1;
                        end else if (head_last_superblock) begin
                            range_end           <= 1'b1;
                            position_superblock <= range_first;
                            position_page       <= 11'd0;
                        end else begin
                            position_superblock <= result_superblock + 12'd1;
                            position_page       <= 11'd0;
                        end
                        relocating            <= 1'b1;
                        relocation_die        <= result_die;
                        relocation_superblock <= result_superblock;
                        relocation_base       <= result_page - {result_block_page, 5'd0};
                        trigger_page          <= result_block_page;
                        state                 <= STATE_RL_OP;
                        rl_valid              <= 1'b1;
                        rl_op                 <= OP_START;
                        rl_die                <= result_die;
                        rl_superblock         <= result_superblock;
                    end
                end

                if (counted & copy_read & copying) begin
                    // copy read of the block being relocated
                    if (decoded & copy_matches) begin
                        ret_valid     <= 1'b0;
                        state         <= STATE_RL_OP;
                        rl_valid      <= 1'b1;
                        rl_op         <= OP_PROGRAM;
                        rl_block_page <= result_index;
                        rl_slot       <= result_slot;
                        rl_lost       <= result_lost | result_past;
                    end else begin
                        // an erased page after the trigger page ends the
                        // block, and anything else abandons it
                        copying  <= 1'b0;
                        state    <= STATE_RL_OP;
                        rl_valid <= 1'b1;
                        rl_op    <= kind == KIND_ERASED & copy_matches & result_index > trigger_page
                                    ? OP_COMMIT : OP_ABANDON;
                        if (other_live)
                            entry_drop[other] <= 1'b1;
                        if (issue_copy)
                            entry_drop[issue_entry] <= 1'b1;
                    end
                    if (kind == KIND_UNKNOWN & same_superblock)
                        unknown_dies[relocation_die] <= 1'b1;
                end
            end

            // relocation operations
            if (state == STATE_RL_OP & rl_ready) begin
                rl_valid <= 1'b0;
                state    <= STATE_RL_WAIT;
            end

            if (operation_done) begin
                        state <= STATE_IDLE;
                        case (rl_op)
                            OP_START:
                                if (rl_done_status == 2'd0) begin
                                    copying   <= 1'b1;
                                    copy_next <= 7'd0;
                                end else if (rl_done_status == 2'd1) begin
                                    relocating          <= 1'b0;
                                    relocation_failures <= relocation_failures + 32'd1;
                                end else begin
                                    state    <= STATE_RL_OP;
                                    rl_valid <= 1'b1;
                                    rl_op    <= OP_ABANDON;
                                end
                            OP_PROGRAM:
                                if (rl_done_status != 2'd0 | rl_block_page == 6'd63) begin
                                    copying  <= 1'b0;
                                    state    <= STATE_RL_OP;
                                    rl_valid <= 1'b1;
                                    rl_op    <= rl_done_status == 2'd0 ? OP_COMMIT : OP_ABANDON;
                                    for (entry = 0; entry < 2; entry = entry + 1)
                                        if (entry_copy[entry])
                                            entry_drop[entry] <= 1'b1;
                                end
                            OP_COMMIT:
                                if (rl_done_status == 2'd0) begin
                                    relocating      <= 1'b0;
                                    relocations     <= relocations + 32'd1;
                                    last_superblock <= rl_superblock;
                                    last_die        <= rl_die;
                                end else begin
                                    state    <= STATE_RL_OP;
                                    rl_valid <= 1'b1;
                                    rl_op    <= OP_ABANDON;
                                end
                            default: begin
                                relocating          <= 1'b0;
                                relocation_failures <= relocation_failures + 32'd1;
                            end
                        endcase
            end

            // a range write restarts the walk, and reads of the old walk
            // still in flight are dropped when they come back
            if (range_write) begin
                position_superblock <= reg_data[11:0];
                position_page       <= 11'd0;
                range_end           <= 1'b0;
                unknown_valid       <= 1'b0;
                for (entry = 0; entry < 2; entry = entry + 1)
                    if (~entry_copy[entry])
                        entry_drop[entry] <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
