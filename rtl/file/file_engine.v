`default_nettype none

module file_engine #(
    parameter ERASE_SUSPEND = 0,
    parameter ERASE_AHEAD   = 0
) (
    input  wire            clk,
    input  wire            rst,

    // stream pages and slots of the switch
    input  wire            page_valid,
    output reg             page_ready,
    input  wire [3:0]      page_stream,
    input  wire [5:0]      page_slot,
    input  wire [10:0]     page_words,
    output reg             close_valid,
    input  wire            close_ready,
    output reg  [3:0]      close_stream,
    output reg             free_valid,
    input  wire            free_ready,
    output reg  [5:0]      free_slot,
    output wire            alloc_valid,
    input  wire            alloc_ready,
    input  wire [5:0]      alloc_slot,

    // client port
    output reg             req_valid,
    input  wire            req_ready,
    output reg             req_write,
    output reg             req_spare,
    output reg  [5:0]      req_slot,
    output reg  [8:0]      req_word,
    output reg  [63:0]     req_wdata,
    input  wire            rsp_valid,
    input  wire [63:0]     rsp_data,
    input  wire            rsp_error,

    // playback reads
    input  wire            pb_rd_valid,
    output reg             pb_rd_ready,
    input  wire [11:0]     pb_rd_superblock,
    input  wire [10:0]     pb_rd_page,
    input  wire [3:0]      pb_rd_tag,
    output wire            pb_done_valid,
    input  wire            pb_done_ready,
    output wire [3:0]      pb_done_tag,
    output wire [5:0]      pb_done_slot,
    output wire [4:0]      pb_done_die,
    output wire [5:0]      pb_done_block_page,
    output wire [31:0]     pb_done_status,
    input  wire            pb_ret_valid,
    output reg             pb_ret_ready,
    input  wire [5:0]      pb_ret_slot,

    // scrub reads
    input  wire            sc_rd_valid,
    output reg             sc_rd_ready,
    input  wire [11:0]     sc_rd_superblock,
    input  wire [10:0]     sc_rd_page,
    input  wire [3:0]      sc_rd_tag,
    output wire            sc_done_valid,
    input  wire            sc_done_ready,
    output wire [3:0]      sc_done_tag,
    output wire [5:0]      sc_done_slot,
    output wire [4:0]      sc_done_die,
    output wire [5:0]      sc_done_block_page,
    output wire [31:0]     sc_done_status,
    input  wire            sc_ret_valid,
    output reg             sc_ret_ready,
    input  wire [5:0]      sc_ret_slot,

    // decoders
    output wire            dec_valid,
    input  wire            dec_ready,
    output wire [5:0]      dec_slot,
    input  wire            res_valid,
    output reg             res_ready,
    input  wire [5:0]      res_slot,
    input  wire [31:0]     res_status,

    // relocation
    input  wire            rl_valid,
    output reg             rl_ready,
    input  wire [1:0]      rl_op,
    input  wire [4:0]      rl_die,
    input  wire [11:0]     rl_superblock,
    input  wire [5:0]      rl_block_page,
    input  wire [5:0]      rl_slot,
    input  wire [3:0]      rl_lost,
    output reg             rl_done_valid,
    output reg  [1:0]      rl_done_status,

    // channels
    output wire [7:0]      cmd_valid,
    input  wire [7:0]      cmd_ready,
    output wire [8*3-1:0]  cmd_op,
    output wire [8*2-1:0]  cmd_target,
    output wire [8*18-1:0] cmd_row,
    output wire [8*6-1:0]  cmd_slot,
    output wire [7:0]      cmd_strength,
    input  wire [7:0]      cpl_valid,
    output reg  [7:0]      cpl_ready,
    input  wire [8*2-1:0]  cpl_target,
    input  wire [8*2-1:0]  cpl_status,
    input  wire [7:0]      channel_reset,

    // registers
    input  wire            reg_valid,
    input  wire [48:0]     reg_request,
    output reg             reg_ready,
    output reg  [32:0]     reg_response
);

    localparam [2:0] OP_PROGRAM = 3'd0;
    localparam [2:0] OP_READ    = 3'd1;
    localparam [2:0] OP_ERASE   = 3'd2;
    localparam [2:0] OP_RESET   = 3'd4;
    localparam [2:0] OP_SUSPEND = 3'd5;
    localparam [2:0] OP_RESUME  = 3'd6;

    localparam [11:0] FIRST_SUPERBLOCK  = 12'd4;
    localparam [11:0] LAST_SUPERBLOCK   = 12'd4031;
    localparam [11:0] REPLACEMENT_BASE  = 12'd4032;
    localparam [11:0] BAD_REPLACEMENT   = 12'd4095;
    localparam [8:0]  FACTORY_MARK_WORD = 9'd491;

    // slots that reads may hold at once, beside the access slot
    localparam [2:0] PLAYBACK_SLOTS = 3'd6;
    localparam [2:0] SCRUB_SLOTS    = 3'd2;

    localparam [12:0] AHEAD_DEPTH = ERASE_AHEAD[12:0];

    // resets answered with status 2 before a die is given up
    localparam [2:0] RESET_TRIES_LAST = 3'd7;

    // cycles between a read's completion and the first use of its slot, the
    // switch's bound on a write being performed after it was accepted
    localparam [4:0] SETTLE_LAST = 5'd20;

    // operation under way on a die
    localparam [2:0] RUN_RESET    = 3'd0;
    localparam [2:0] RUN_PROGRAM  = 3'd1;
    localparam [2:0] RUN_ERASE    = 3'd2;
    localparam [2:0] RUN_SUSPEND  = 3'd3;
    localparam [2:0] RUN_READ     = 3'd4;
    localparam [2:0] RUN_RL_ERASE = 3'd5;

    // owner of a read slot
    localparam [1:0] OWNER_PLAYBACK   = 2'd0;
    localparam [1:0] OWNER_SCRUB      = 2'd1;
    localparam [1:0] OWNER_ACCESS     = 2'd2;
    localparam [1:0] OWNER_RELOCATION = 2'd3;

    localparam [1:0] RL_START   = 2'd0;
    localparam [1:0] RL_PROGRAM = 2'd1;
    localparam [1:0] RL_COMMIT  = 2'd2;

    localparam [5:0] S_INIT           = 6'd0;
    localparam [5:0] S_IDLE           = 6'd1;
    localparam [5:0] S_RESET_DIE      = 6'd2;
    localparam [5:0] S_RESET_NEXT     = 6'd3;
    localparam [5:0] S_CPL            = 6'd4;
    localparam [5:0] S_CPL_NODE       = 6'd5;
    localparam [5:0] S_REMAP          = 6'd6;
    localparam [5:0] S_RELINK         = 6'd7;
    localparam [5:0] S_RELINK_HEAD    = 6'd8;
    localparam [5:0] S_FREE           = 6'd9;
    localparam [5:0] S_PAGE           = 6'd10;
    localparam [5:0] S_OPEN_SCAN      = 6'd11;
    localparam [5:0] S_OPEN_SEARCH    = 6'd12;
    localparam [5:0] S_META           = 6'd13;
    localparam [5:0] S_ENQUEUE        = 6'd14;
    localparam [5:0] S_PAGE_DONE      = 6'd15;
    localparam [5:0] S_ISSUE          = 6'd16;
    localparam [5:0] S_ISSUE_HEAD     = 6'd17;
    localparam [5:0] S_ISSUE_NEXT     = 6'd18;
    localparam [5:0] S_RESOLVE        = 6'd19;
    localparam [5:0] S_ISSUE_CMD      = 6'd20;
    localparam [5:0] S_REG            = 6'd21;
    localparam [5:0] S_REG_STREAM     = 6'd22;
    localparam [5:0] S_REG_TABLE      = 6'd23;
    localparam [5:0] S_TAKE_PAGE      = 6'd24;
    localparam [5:0] S_REG_WAIT       = 6'd25;
    localparam [5:0] S_DROP           = 6'd26;
    localparam [5:0] S_REMAP_DONE     = 6'd27;
    localparam [5:0] S_CPL_READ       = 6'd28;
    localparam [5:0] S_SETTLE         = 6'd29;
    localparam [5:0] S_ISSUE_READ     = 6'd30;
    localparam [5:0] S_ISSUE_READQ    = 6'd31;
    localparam [5:0] S_FLUSH_READ     = 6'd32;
    localparam [5:0] S_FLUSH_PAGE     = 6'd33;
    localparam [5:0] S_WINDOW         = 6'd34;
    localparam [5:0] S_RELEASED       = 6'd35;
    localparam [5:0] S_RD_WAIT        = 6'd36;
    localparam [5:0] S_RD_MAP_WAIT    = 6'd37;
    localparam [5:0] S_RD_MAP         = 6'd38;
    localparam [5:0] S_LINK_READ      = 6'd39;
    localparam [5:0] S_LINK_PROGRAM   = 6'd40;
    localparam [5:0] S_RESULT         = 6'd41;
    localparam [5:0] S_DELIVER        = 6'd42;
    localparam [5:0] S_RET            = 6'd43;
    localparam [5:0] S_PORT_WRITE     = 6'd44;
    localparam [5:0] S_PORT_READ      = 6'd45;
    localparam [5:0] S_PORT_WAIT      = 6'd46;
    localparam [5:0] S_PROBE          = 6'd47;
    localparam [5:0] S_PROBE_WAIT     = 6'd48;
    localparam [5:0] S_PROBE_OUT      = 6'd49;
    localparam [5:0] S_PROBE_CHECK    = 6'd50;
    localparam [5:0] S_FACTORY_WORD   = 6'd51;
    localparam [5:0] S_FACTORY_MARK   = 6'd52;
    localparam [5:0] S_FACTORY_PROBED = 6'd53;
    localparam [5:0] S_FACTORY_NEXT   = 6'd54;
    localparam [5:0] S_RL             = 6'd55;
    localparam [5:0] S_RL_STREAMS     = 6'd56;
    localparam [5:0] S_RL_QUEUE       = 6'd57;
    localparam [5:0] S_RL_WALK        = 6'd58;
    localparam [5:0] S_RL_STARTED     = 6'd59;
    localparam [5:0] S_RL_SLOT        = 6'd60;
    localparam [5:0] S_RL_LINK        = 6'd61;
    localparam [5:0] S_DISPATCH       = 6'd62;
    localparam [5:0] S_SELECT         = 6'd63;

    // events, in order of priority
    localparam [3:0] E_NONE     = 4'd0;
    localparam [3:0] E_RESET    = 4'd1;
    localparam [3:0] E_CPL      = 4'd2;
    localparam [3:0] E_RESULT   = 4'd3;
    localparam [3:0] E_GOT_READ = 4'd4;
    localparam [3:0] E_ACCESS   = 4'd5;
    localparam [3:0] E_REG      = 4'd6;
    localparam [3:0] E_RL       = 4'd7;
    localparam [3:0] E_RD       = 4'd8;
    localparam [3:0] E_RET_PB   = 4'd9;
    localparam [3:0] E_RET_SC   = 4'd10;
    localparam [3:0] E_FACTORY  = 4'd11;
    localparam [3:0] E_PAGE     = 4'd12;
    localparam [3:0] E_ISSUE    = 4'd13;

    // the state is one-hot, so every state test is a single flop
    function [63:0] go(input [5:0] index);
        go = 64'd1 << index;
    endfunction

    assign cmd_strength = 8'd0;

    // tables
    // queue:  {tail[5:0], head[5:0]} of the program and erase queue of a die
    // rqueue: {tail[5:0], head[5:0]} of the read queue of a die
    // run:    {run[2:0], slot[5:0]} of the operation under way on a die
    // stream: {offset[4:0], seq[31:0], n[10:0], superblock[11:0], open, file[15:0], record}
    // entry:  {first, direct, erase, superblock or block[11:0], page[5:0]}
    // ahead:  {base[11:0], top[11:0]}, superblocks whose block of the die is erased ahead
    // read:   {held, owner[1:0], raw, direct, tag[3:0], die[4:0], superblock or block[11:0], page[5:0]}
    // remap:  {from_page[5:0], superblock[11:0]}
    // map:    {opened, offset[4:0], file[15:0]}
    reg [11:0] queue_mem  [0:31];
    reg [11:0] rqueue_mem [0:31];
    reg [8:0]  run_mem    [0:31];
    reg [6:0]  count_mem  [0:31];
    reg [2:0]  tries_mem  [0:31];
    reg [77:0] stream_mem [0:15];
    reg [20:0] entry_mem  [0:63];
    reg [23:0] ahead_mem  [0:31];
    reg [5:0]  next_mem   [0:63];
    // distributed, because a block RAM output would start every read event 4 ns late
    (* ram_style = "distributed" *)
    reg [31:0] read_mem   [0:63];
    reg [17:0] remap_mem  [0:2047];
    reg [21:0] map_mem    [0:4095];

    reg  [63:0] state;
    reg  [63:0] return_state;

    // small tables
    reg  [4:0]  die_addr;
    reg  [3:0]  stream_addr;
    reg  [5:0]  node_addr;
    reg  [11:0] queue_rd;
    reg  [11:0] rqueue_rd;
    reg  [8:0]  run_rd;
    reg  [6:0]  count_rd;
    reg  [2:0]  tries_rd;
    wire [77:0] stream_rd = stream_mem[stream_addr];
    reg  [20:0] entry_rd;
    reg  [23:0] ahead_rd;
    reg  [5:0]  next_rd;
    reg  [31:0] read_rd;
    reg         stall;
    reg         stall_late;

    // the die and slot tables have registered outputs, and the comparisons
    // made on them are registered once more, so the state machine stalls for
    // two cycles after it changes die_addr or node_addr. S_META needs no
    // stall because it lasts at least five cycles.
    always @(posedge clk) begin
        queue_rd  <= queue_mem[die_addr];
        rqueue_rd <= rqueue_mem[die_addr];
        run_rd    <= run_mem[die_addr];
        count_rd  <= count_mem[die_addr];
        tries_rd  <= tries_mem[die_addr];
        ahead_rd  <= ahead_mem[die_addr];
        entry_rd  <= entry_mem[node_addr];
        next_rd   <= next_mem[node_addr];
        read_rd   <= read_mem[node_addr];
    end

    wire [5:0]  die_head  = queue_rd[5:0];
    wire [5:0]  die_tail  = queue_rd[11:6];
    wire [5:0]  die_rhead = rqueue_rd[5:0];
    wire [5:0]  die_rtail = rqueue_rd[11:6];
    wire [5:0]  die_slot  = run_rd[5:0];
    wire [2:0]  die_run   = run_rd[8:6];
    wire [6:0]  die_count = count_rd;
    wire [2:0]  die_tries = tries_rd;
    wire [11:0] ahead_base = ahead_rd[23:12];
    wire [11:0] ahead_top  = ahead_rd[11:0];

    wire        entry_first  = entry_rd[20];
    wire        entry_direct = entry_rd[19];
    wire        entry_erase  = entry_rd[18];
    wire [11:0] entry_sb     = entry_rd[17:6];
    wire [5:0]  entry_page   = entry_rd[5:0];

    wire        read_held   = read_rd[31];
    wire [1:0]  read_owner  = read_rd[30:29];
    wire        read_raw    = read_rd[28];
    wire        read_direct = read_rd[27];
    wire [3:0]  read_tag    = read_rd[26:23];
    wire [4:0]  read_die    = read_rd[22:18];
    wire [11:0] read_sb     = read_rd[17:6];
    wire [5:0]  read_page   = read_rd[5:0];

    wire        stream_record = stream_rd[0];
    wire        stream_open   = stream_rd[17];
    wire [11:0] stream_sb     = stream_rd[29:18];
    wire [4:0]  stream_next   = stream_rd[34:30] + stream_rd[77:73];

    // block RAM tables
    reg  [13:0] table_address;
    reg  [5:0]  entry_index;
    reg  [6:0]  entry_count;
    reg  [1:0]  compare_valid;
    reg  [5:0]  compare_index [0:1];
    reg  [17:0] remap_rd;
    reg  [21:0] map_rd;
    reg  [17:0] remap_out;
    reg  [21:0] map_out;
    reg         map_for_read;
    reg  [11:0] rd_sb;
    wire [10:0] remap_ra = state[S_REG] ? table_address[10:0] : {die_addr, entry_index};
    wire [11:0] map_ra   = map_for_read ? rd_sb : table_address[11:0];

    // the second register keeps the block RAM clock-to-output off the compare
    always @(posedge clk) begin
        remap_rd  <= remap_mem[remap_ra];
        map_rd    <= map_mem[map_ra];
        remap_out <= remap_rd;
        map_out   <= map_rd;
    end

    // per-die flags
    reg [31:0] queued;
    reg [31:0] rqueued;
    reg [31:0] active;
    reg [31:0] recover;
    reg [31:0] erase_run;
    reg [31:0] suspended;
    reg [31:0] stopped;
    reg [31:0] dead;
    reg [31:0] ahead_run;
    reg [31:0] ahead_valid;
    reg [31:0] ahead_full;
    reg [8:0]  die_flags;
    wire [31:0] halted = stopped | dead;

    always @(posedge clk)
        die_flags <= {ahead_valid[die_addr], ahead_run[die_addr], dead[die_addr], halted[die_addr],
                      rqueued[die_addr], suspended[die_addr], recover[die_addr], active[die_addr],
                      queued[die_addr]};

    wire die_queued    = die_flags[0];
    wire die_active    = die_flags[1];
    wire die_recover   = die_flags[2];
    wire die_suspended = die_flags[3];
    wire die_rqueued   = die_flags[4];
    wire die_halted    = die_flags[5];
    wire die_dead      = die_flags[6];
    wire die_ahead     = die_flags[7];
    wire die_ahead_ok  = die_flags[8];

    // channel commands
    reg [7:0]  cmd_pending;
    reg [7:0]  reset_seen;
    reg [7:0]  reset_pending;
    reg [2:0]  hold_op     [0:7];
    reg [1:0]  hold_target [0:7];
    reg [17:0] hold_row    [0:7];
    reg [5:0]  hold_slot   [0:7];

    // a command reaches its channel register one cycle after the state that
    // issues it, and the scheduler skips that channel meanwhile
    reg        load;
    reg [4:0]  load_die;
    reg [2:0]  load_op;
    reg [17:0] load_row;
    reg [5:0]  load_slot;

    // a command held for a channel in reset is withdrawn, because the
    // engine settles that channel's targets before it issues anything again
    assign cmd_valid = cmd_pending & ~channel_reset & ~reset_pending;

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : channel_out
            assign cmd_op[channel*3 +: 3]     = hold_op[channel];
            assign cmd_target[channel*2 +: 2] = hold_target[channel];
            assign cmd_row[channel*18 +: 18]  = hold_row[channel];
            assign cmd_slot[channel*6 +: 6]   = hold_slot[channel];
        end
    endgenerate

    // registers and counters
    reg        record_enable;
    reg [11:0] next_superblock;
    reg [31:0] write_count;
    reg [31:0] count_programmed;
    reg [31:0] count_program_failures;
    reg [31:0] count_erase_failures;
    reg [31:0] count_dropped;
    reg [31:0] count_reads;
    reg [31:0] count_read_failures;
    reg [31:0] count_lost;
    reg [5:0]  pages_queued;
    reg [5:0]  peak_queued;
    reg [15:0] closing;
    reg        page_blocked;

    // superblock map clear after reset
    reg        clearing;
    reg [11:0] clear_index;

    // read clients
    reg [2:0]  pb_count;
    reg [2:0]  sc_count;
    reg        rd_turn;
    reg [1:0]  rd_client;
    reg [10:0] rd_page;
    reg [3:0]  rd_tag;
    reg        hold_busy;
    reg [4:0]  hold_die;
    reg [31:0] hold_entry;
    reg [1:0]  ret_client;

    // slot allocation, one request line shared by reads and the access slot
    reg        want_read;
    reg        want_access;
    reg        got_read;
    reg        got_access;
    reg [5:0]  got_read_slot;
    reg [5:0]  got_access_slot;
    assign alloc_valid = want_read | want_access;

    // results and decode requests
    reg        pb_push;
    reg        sc_push;
    reg [52:0] done_data;
    reg        dec_push;
    reg [5:0]  dec_push_slot;
    reg [31:0] cur_result;
    reg [4:0]  settle;

    // access slot, window and factory scan
    reg        access_held;
    reg        access_busy;
    reg        access_scan;
    reg        access_link;
    reg [5:0]  access_slot;
    reg [2:0]  access_kind;
    reg [4:0]  access_die;
    reg [17:0] access_row;
    reg [22:0] access_address;
    reg [1:0]  access_code;
    reg [31:0] access_result;
    reg [9:0]  window_address;
    reg [31:0] window_low;
    reg [11:0] scan_first;
    reg [11:0] scan_blocks;
    reg        factory_active;
    reg [11:0] factory_block;
    reg [12:0] factory_left;
    reg [4:0]  factory_die;
    reg        factory_page;
    reg        factory_marked;
    reg [15:0] factory_found;

    // relocation
    reg        rl_busy;
    reg        rl_active;
    reg        rl_erase;
    reg        rl_refuse;
    reg [1:0]  rl_op_now;
    reg [4:0]  rl_die_now;
    reg [11:0] rl_sb_now;
    reg [5:0]  rl_page_now;
    reg [5:0]  rl_slot_now;
    reg [3:0]  rl_lost_now;
    reg [4:0]  reloc_die;
    reg [11:0] reloc_sb;
    reg [5:0]  reloc_r;

    // replacement search
    reg [6:0]  probe_r;
    reg [17:0] probe_entry;
    reg        probe_found;
    reg [63:0] probe_return;

    // client port sequences and slot returns
    reg [63:0] port_data;
    reg        port_error;
    reg [63:0] port_return;
    reg        free_page;
    reg        free_pb;
    reg        free_sc;
    reg [63:0] free_return;

    // working registers
    reg [4:0]  rr;
    reg [4:0]  cur_die;
    reg [3:0]  cur_stream;
    reg [5:0]  cur_slot;
    reg [10:0] cur_words;
    reg [2:0]  cur_run;
    reg [1:0]  cur_status;
    reg [11:0] cur_sb;
    reg [5:0]  cur_page;
    reg [11:0] cur_block;
    reg        cur_direct;
    reg [11:0] head_sb;
    reg [5:0]  head_next;
    reg [2:0]  reset_channel;
    reg [1:0]  reset_target;
    reg [77:0] stream_word;
    reg [31:0] occupied;
    reg [3:0]  last_stream;
    reg [4:0]  search;
    reg [4:0]  scan_step;
    reg [1:0]  meta_index;
    reg [48:0] request;
    reg [5:0]  init_index;
    reg        page_lost;
    reg [20:0] link_entry;
    reg        cur_ahead;
    reg [31:0] link_read;

    wire [15:0] word_file   = stream_word[16:1];
    wire [11:0] word_sb     = stream_word[29:18];
    wire [10:0] word_n      = stream_word[40:30];
    wire [31:0] word_seq    = stream_word[72:41];
    wire [4:0]  word_offset = stream_word[77:73];
    wire [4:0]  page_die    = word_n[4:0] + word_offset;
    wire        page_last   = closing[cur_stream] && cur_words != 11'd1024;

    wire        request_write = request[48];
    wire [7:0]  request_block = request[47:40];
    wire [5:0]  request_reg   = request[39:34];
    wire [31:0] request_data  = request[31:0];
    wire        request_aligned = request[33:32] == 2'b00;
    wire        request_ours  = request_block == 8'h20 && request_aligned;

    // lookups that decisions need are registered a cycle ahead. Their inputs
    // change only in states that are at least two cycles before any use.
    reg table_locked;
    reg tables_busy;
    reg access_die_halted;
    reg factory_die_halted;
    reg reloc_die_halted;
    reg rl_die_dead;
    reg rl_die_stopped;
    reg scan_range_bad;
    reg superblocks_out;
    reg [11:0] scan_last;

    always @(posedge clk) begin
        // the tables take writes only while nothing records, waits, scans or relocates
        table_locked       <= record_enable || pages_queued != 6'd0 || |recover || clearing ||
                              rl_active || factory_active;
        tables_busy        <= |recover || clearing;
        access_die_halted  <= halted[access_address[22:18]];
        factory_die_halted <= halted[factory_die];
        reloc_die_halted   <= halted[reloc_die];
        rl_die_dead        <= dead[rl_die_now];
        rl_die_stopped     <= stopped[rl_die_now];
        scan_range_bad     <= {1'b0, scan_first} + {1'b0, scan_blocks} > 13'd4096;
        superblocks_out    <= next_superblock > LAST_SUPERBLOCK;
        scan_last          <= scan_first + scan_blocks - 12'd1;
    end

    // scheduler candidate
    wire [2:0] rr_channel  = rr[2:0];
    wire       rl_here     = rl_erase && reloc_die == rr;
    wire       rr_ready    = !cmd_pending[rr_channel] && !channel_reset[rr_channel] &&
                             !reset_pending[rr_channel] && (!halted[rr] || recover[rr]) &&
                             !(load && load_die[2:0] == rr_channel);
    wire [31:0] ahead_want = ERASE_AHEAD != 0 && record_enable ? ~ahead_full : 32'd0;
    wire       rr_idle_job = !active[rr] &&
                             (recover[rr] || suspended[rr] || queued[rr] || rqueued[rr] || rl_here ||
                              ahead_want[rr]);
    wire       rr_suspend  = ERASE_SUSPEND != 0 && erase_run[rr] && !recover[rr];
    wire       rr_flush    = halted[rr] && !active[rr] && !recover[rr] &&
                             (rqueued[rr] || (dead[rr] && queued[rr]) || rl_here);
    wire       rr_go       = (rr_ready && (rr_idle_job || rr_suspend)) || rr_flush;

    // lowest pending channel
    reg [2:0] cpl_channel;
    reg [2:0] reset_first;
    reg [7:0] cpl_ok;
    integer k;
    always @(*) begin
        cpl_ok      = cpl_valid & ~channel_reset & ~reset_pending;
        cpl_channel = 3'd0;
        reset_first = 3'd0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (cpl_ok[k])        cpl_channel = k[2:0];
            if (reset_pending[k]) reset_first = k[2:0];
        end
    end

    wire [1:0] cpl_target_now = cpl_target[cpl_channel*2 +: 2];
    wire [1:0] cpl_status_now = cpl_status[cpl_channel*2 +: 2];

    // events
    wire close_write = reg_request[48] && reg_request[47:32] == 16'h2060;
    // a register access gives the other events a turn after it, so that a
    // processor polling without pause does not starve the scheduler
    reg  reg_served;
    wire reg_go      = reg_valid && !reg_ready && !(close_write && close_valid) && !reg_served;
    wire page_go     = page_valid && !page_ready && record_enable && !page_blocked && !clearing;
    wire pb_rd_go    = pb_rd_valid && !pb_rd_ready && pb_count < PLAYBACK_SLOTS;
    wire sc_rd_go    = sc_rd_valid && !sc_rd_ready && sc_count < SCRUB_SLOTS;
    wire rd_go       = !clearing && !hold_busy && (pb_rd_go || sc_rd_go);
    wire rd_pick_sc  = sc_rd_go && (!pb_rd_go || rd_turn);
    wire rl_go       = rl_valid && !rl_ready && !rl_busy;
    wire access_go   = access_link && (access_held || got_access);

    reg [3:0] event_next;
    reg [3:0] event_now;
    reg       rr_go_seen;

    // the scheduler candidate is judged in S_IDLE and chosen in S_SELECT
    always @(posedge clk)
        rr_go_seen <= rr_go;
    always @(*) begin
        if (|reset_pending)                         event_next = E_RESET;
        else if (|cpl_ok)                           event_next = E_CPL;
        else if (res_valid && !res_ready)           event_next = E_RESULT;
        else if (got_read)                          event_next = E_GOT_READ;
        else if (access_go)                         event_next = E_ACCESS;
        else if (reg_go)                            event_next = E_REG;
        else if (rl_go)                             event_next = E_RL;
        else if (rd_go)                             event_next = E_RD;
        else if (pb_ret_valid && !pb_ret_ready)     event_next = E_RET_PB;
        else if (sc_ret_valid && !sc_ret_ready)     event_next = E_RET_SC;
        else if (factory_active && !access_busy && !access_link)
                                                    event_next = E_FACTORY;
        else if (page_go)                           event_next = E_PAGE;
        else if (rr_go_seen)                        event_next = E_ISSUE;
        else                                        event_next = E_NONE;
    end

    wire remap_match = remap_out[11:0] == cur_sb && remap_out[17:12] <= cur_page;

    // comparisons on the table outputs, a cycle behind them
    // page 0 of a block that was erased ahead
    wire entry_in_range = entry_first && die_ahead_ok && entry_sb >= ahead_base && entry_sb < ahead_top;
    reg more_programs;
    reg last_read;
    reg node_is_head;
    reg node_is_tail;
    reg slot_is_head;
    reg next_other;
    reg read_other;
    reg walk_hit;
    reg owner_match;
    reg owner_scrub;
    reg rl_match;
    reg rl_on_die;
    reg file_same;
    reg factory_data;
    reg factory_spare;
    reg scan_taken;
    reg scan_last_stream;
    reg [4:0] scan_die;
    reg entry_ahead;
    reg ahead_jump;
    reg ahead_go;
    reg ahead_busy;

    always @(posedge clk) begin
        more_programs <= die_head != die_tail;
        last_read     <= die_rhead == die_rtail;
        node_is_head  <= node_addr == die_head;
        node_is_tail  <= node_addr == die_tail;
        slot_is_head  <= cur_slot == die_head;
        next_other    <= (!entry_erase || entry_in_range) && !entry_direct && entry_sb != head_sb;
        read_other    <= !read_direct && read_sb != head_sb;
        walk_hit      <= !entry_direct && entry_sb == rl_sb_now;
        owner_match   <= read_held && read_owner == ret_client;
        owner_scrub   <= read_held && read_owner == OWNER_SCRUB;
        rl_match      <= rl_die_now == reloc_die && rl_sb_now == reloc_sb;
        rl_on_die     <= rl_erase && reloc_die == cur_die;
        file_same     <= stream_rd[16:1] == request_data[31:16];
        scan_taken    <= stream_open && stream_addr != cur_stream;
        scan_last_stream <= stream_addr == last_stream;
        scan_die      <= stream_next;
        factory_data  <= factory_block >= FIRST_SUPERBLOCK && factory_block <= LAST_SUPERBLOCK;
        factory_spare <= factory_block[11:6] == 6'h3F && {1'b0, factory_block[5:0]} >= die_count;
        entry_ahead   <= entry_in_range;
        ahead_jump    <= !die_ahead_ok || ahead_top < next_superblock;
        ahead_go      <= ERASE_AHEAD != 0 && record_enable &&
                         (!die_ahead_ok || ahead_top < next_superblock ? next_superblock <= LAST_SUPERBLOCK :
                          {1'b0, ahead_top} < {1'b0, next_superblock} + AHEAD_DEPTH &&
                          ahead_top <= LAST_SUPERBLOCK);
        ahead_busy    <= (die_suspended || die_active) && die_ahead;
    end
    wire [4:0] rd_die = map_out[20:16] + rd_page[4:0];

    // register access decode, registered: the request is held from S_IDLE on
    reg request_stream;
    reg request_table;
    reg request_command;
    reg request_window;
    reg request_scan;
    reg request_plain;
    reg command_bad;
    reg command_release;

    always @(posedge clk) begin
        request_stream  <= request_ours && request_reg >= 6'd4 && request_reg <= 6'd19;
        request_table   <= request_ours && request_reg == 6'h22;
        request_command <= request_ours && request_write && request_reg == 6'h25;
        request_window  <= request_ours && (request_reg == 6'h2A || (request_reg == 6'h29 && !request_write));
        request_scan    <= request_ours && request_write && request_reg == 6'h2C;
        request_plain   <= !(request_ours && ((request_reg >= 6'd4 && request_reg <= 6'd19) ||
                                              request_reg == 6'h22 || request_reg == 6'h2A ||
                                              (request_reg == 6'h29 && !request_write) ||
                                              (request_write && (request_reg == 6'h25 || request_reg == 6'h2C))));
        command_bad     <= request_data[31:3] != 29'd0 || request_data[2:0] == 3'd0 || request_data[2:0] > 3'd5;
        command_release <= request_data[2:0] == 3'd5;
    end

    // register read decode
    reg [31:0] read_data;
    reg        read_error;
    always @(posedge clk) begin
        read_data  <= 32'd0;
        read_error <= 1'b0;
        case (request_reg)
            6'h00: read_data <= {31'd0, record_enable};
            6'h01: read_data <= {20'd0, tables_busy, ERASE_SUSPEND != 0, |halted,
                                superblocks_out, 2'd0, pages_queued};
            6'h18: read_data <= 32'd0;
            6'h19: read_data <= count_programmed;
            6'h1A: read_data <= count_program_failures;
            6'h1B: read_data <= count_erase_failures;
            6'h1C: read_data <= write_count;
            6'h1D: begin
                read_data <= {20'd0, next_superblock};
                if (request_write && (request_data[31:12] != 20'd0 ||
                    request_data[11:0] < FIRST_SUPERBLOCK || request_data[11:0] > REPLACEMENT_BASE))
                    read_error <= 1'b1;
            end
            6'h1E: read_data <= {26'd0, peak_queued};
            6'h1F: read_data <= {16'd0, closing};
            6'h20: read_data <= count_dropped;
            6'h21: read_data <= {18'd0, table_address};
            6'h23: read_data <= stopped;
            6'h24: read_data <= {9'd0, access_address};
            6'h25: read_data <= 32'd0;
            6'h26: read_data <= {28'd0, access_code, access_held, access_busy};
            6'h27: read_data <= access_result;
            6'h28: read_data <= {22'd0, window_address};
            6'h29: read_data <= 32'd0;
            6'h2A: read_data <= 32'd0;
            6'h2B: read_data <= {4'd0, scan_blocks, 4'd0, scan_first};
            6'h2C: read_data <= 32'd0;
            6'h2D: read_data <= {factory_found, 15'd0, factory_active};
            6'h2E: read_data <= count_reads;
            6'h2F: read_data <= count_read_failures;
            6'h30: read_data <= count_lost;
            6'h31: read_data <= dead;
            6'h32: read_data <= {23'd0, access_held, 1'b0, sc_count, 1'b0, pb_count};
            default: read_error <= 1'b1;
        endcase
        if (!request_ours)
            read_error <= 1'b1;
    end

    // table writes land one cycle after the state that makes them and reach
    // the registered outputs a cycle later. No state reads an entry sooner.
    reg        queue_we;
    reg [11:0] queue_wd;
    reg        rqueue_we;
    reg [11:0] rqueue_wd;
    reg        run_we;
    reg [8:0]  run_wd;
    reg        count_we;
    reg [6:0]  count_wd;
    reg        tries_we;
    reg [2:0]  tries_wd;
    reg [4:0]  die_wa;
    reg        stream_we;
    reg [3:0]  stream_wa;
    reg [77:0] stream_wd;
    reg        entry_we;
    reg [5:0]  entry_wa;
    reg [20:0] entry_wd;
    reg        ahead_we;
    reg [23:0] ahead_wd;
    reg        next_we;
    reg [5:0]  next_wa;
    reg [5:0]  next_wd;
    reg        read_we;
    reg [5:0]  read_wa;
    reg [31:0] read_wd;
    reg        remap_we;
    reg [10:0] remap_wa;
    reg [17:0] remap_wd;
    reg        map_we;
    reg [11:0] map_wa;
    reg [21:0] map_wd;

    always @(posedge clk) begin
        if (queue_we)  queue_mem[die_wa]     <= queue_wd;
        if (rqueue_we) rqueue_mem[die_wa]    <= rqueue_wd;
        if (run_we)    run_mem[die_wa]       <= run_wd;
        if (count_we)  count_mem[die_wa]     <= count_wd;
        if (tries_we)  tries_mem[die_wa]     <= tries_wd;
        if (ahead_we)  ahead_mem[die_wa]     <= ahead_wd;
        if (stream_we) stream_mem[stream_wa] <= stream_wd;
        if (entry_we)  entry_mem[entry_wa]   <= entry_wd;
        if (next_we)   next_mem[next_wa]     <= next_wd;
        if (read_we)   read_mem[read_wa]     <= read_wd;
        if (remap_we)  remap_mem[remap_wa]   <= remap_wd;
        if (map_we)    map_mem[map_wa]       <= map_wd;
    end

    // results to the read clients
    file_queue #(.WIDTH(53), .DEPTH_LOG2(3)) pb_results (
        .clk       (clk),
        .rst       (rst),
        .push      (pb_push),
        .push_data (done_data),
        .valid     (pb_done_valid),
        .ready     (pb_done_ready),
        .data      ({pb_done_tag, pb_done_slot, pb_done_die, pb_done_block_page, pb_done_status})
    );

    file_queue #(.WIDTH(53), .DEPTH_LOG2(1)) sc_results (
        .clk       (clk),
        .rst       (rst),
        .push      (sc_push),
        .push_data (done_data),
        .valid     (sc_done_valid),
        .ready     (sc_done_ready),
        .data      ({sc_done_tag, sc_done_slot, sc_done_die, sc_done_block_page, sc_done_status})
    );

    // slots waiting for a decoder, at most one per read slot
    file_queue #(.WIDTH(6), .DEPTH_LOG2(3)) decode_requests (
        .clk       (clk),
        .rst       (rst),
        .push      (dec_push),
        .push_data (dec_push_slot),
        .valid     (dec_valid),
        .ready     (dec_ready),
        .data      (dec_slot)
    );

    task issue(input [2:0] op, input [17:0] row, input [5:0] slot);
        begin
            load      <= 1'b1;
            load_die  <= cur_die;
            load_op   <= op;
            load_row  <= row;
            load_slot <= slot;
        end
    endtask

    task respond(input error, input [31:0] data);
        begin
            reg_ready    <= 1'b1;
            reg_response <= {error, data};
            state        <= go(S_IDLE);
            if (request_write)
                page_blocked <= 1'b0;
        end
    endtask

    task free(input [5:0] slot, input page, input playback, input scrub, input [63:0] then_state);
        begin
            free_valid  <= 1'b1;
            free_slot   <= slot;
            free_page   <= page;
            free_pb     <= playback;
            free_sc     <= scrub;
            free_return <= then_state;
            state       <= go(S_FREE);
        end
    endtask

    task rl_finish(input [1:0] status);
        begin
            rl_done_valid  <= 1'b1;
            rl_done_status <= status;
            rl_busy        <= 1'b0;
        end
    endtask

    task lookup;
        begin
            stall      <= 1'b1;
            stall_late <= 1'b1;
        end
    endtask

    task resume;
        begin
            issue(OP_RESUME, 18'd0, 6'd0);
            active[cur_die]    <= 1'b1;
            suspended[cur_die] <= 1'b0;
            erase_run[cur_die] <= 1'b1;
            run_we             <= 1'b1;
            run_wd[8:6]        <= RUN_ERASE;
        end
    endtask

    task probe(input [17:0] value, input [63:0] then_state);
        begin
            probe_entry  <= value;
            probe_return <= then_state;
            state        <= go(S_PROBE);
        end
    endtask

    always @(posedge clk) begin
        queue_we  <= 1'b0;
        queue_wd  <= queue_rd;
        rqueue_we <= 1'b0;
        rqueue_wd <= rqueue_rd;
        run_we    <= 1'b0;
        run_wd    <= run_rd;
        count_we  <= 1'b0;
        count_wd  <= count_rd;
        tries_we  <= 1'b0;
        tries_wd  <= tries_rd;
        ahead_we  <= 1'b0;
        ahead_wd  <= ahead_rd;
        die_wa    <= die_addr;
        stream_we <= 1'b0;
        stream_wa <= cur_stream;
        stream_wd <= stream_word;
        entry_we  <= 1'b0;
        entry_wa  <= node_addr;
        entry_wd  <= entry_rd;
        next_we   <= 1'b0;
        next_wa   <= node_addr;
        next_wd   <= next_rd;
        read_we   <= 1'b0;
        read_wa   <= node_addr;
        read_wd   <= read_rd;
        remap_we  <= 1'b0;
        remap_wa  <= {die_addr, entry_index};
        remap_wd  <= probe_entry;
        map_we    <= 1'b0;
        map_wa    <= next_superblock;
        map_wd    <= {1'b1, search, word_file};

        page_ready    <= 1'b0;
        cpl_ready     <= 8'd0;
        reg_ready     <= 1'b0;
        res_ready     <= 1'b0;
        rl_ready      <= 1'b0;
        rl_done_valid <= 1'b0;
        pb_rd_ready   <= 1'b0;
        sc_rd_ready   <= 1'b0;
        pb_ret_ready  <= 1'b0;
        sc_ret_ready  <= 1'b0;
        pb_push       <= 1'b0;
        sc_push       <= 1'b0;
        dec_push      <= 1'b0;

        // handshakes
        cmd_pending <= cmd_pending & ~(cmd_valid & cmd_ready);
        if (close_valid && close_ready)
            close_valid <= 1'b0;
        reset_seen    <= channel_reset;
        reset_pending <= reset_pending | (channel_reset & ~reset_seen);

        // the grant pulse goes to the access slot first, then to a read
        if (alloc_ready) begin
            if (want_access) begin
                want_access     <= 1'b0;
                got_access      <= 1'b1;
                got_access_slot <= alloc_slot;
            end else if (want_read) begin
                want_read     <= 1'b0;
                got_read      <= 1'b1;
                got_read_slot <= alloc_slot;
            end
        end

        stall      <= stall_late;
        stall_late <= 1'b0;
        load       <= 1'b0;

        if (load) begin
            cmd_pending[load_die[2:0]] <= 1'b1;
            hold_op[load_die[2:0]]     <= load_op;
            hold_target[load_die[2:0]] <= load_die[4:3];
            hold_row[load_die[2:0]]    <= load_row;
            hold_slot[load_die[2:0]]   <= load_slot;
        end

        if (!stall) (* parallel_case *) case (1'b1)
            state[S_INIT]: begin
                die_wa     <= init_index[4:0];
                queue_we   <= 1'b1;
                queue_wd   <= 12'd0;
                rqueue_we  <= 1'b1;
                rqueue_wd  <= 12'd0;
                run_we     <= 1'b1;
                run_wd     <= 9'd0;
                count_we   <= 1'b1;
                count_wd   <= 7'd0;
                tries_we   <= 1'b1;
                tries_wd   <= 3'd0;
                stream_we  <= 1'b1;
                stream_wa  <= init_index[3:0];
                stream_wd  <= 78'd0;
                init_index <= init_index + 6'd1;
                if (init_index == 6'd31)
                    state <= go(S_IDLE);
            end

            state[S_IDLE]: state <= go(S_SELECT);

            state[S_SELECT]: begin
                request    <= reg_request;
                event_now  <= event_next;
                reg_served <= event_next == E_REG;
                state      <= go(S_DISPATCH);
            end

            // a completion or a scheduler candidate can vanish in the cycle
            // between, when its channel goes into reset, so both are checked again
            state[S_DISPATCH]: begin
                state <= go(S_IDLE);
                case (event_now)
                    E_RESET: begin
                        reset_channel <= reset_first;
                        reset_target  <= 2'd0;
                        cur_die       <= {2'd0, reset_first};
                        die_addr      <= {2'd0, reset_first};
                        lookup;
                        state         <= go(S_RESET_DIE);
                    end
                    E_CPL: if (|cpl_ok) begin
                        cpl_ready[cpl_channel] <= 1'b1;
                        cur_die      <= {cpl_target_now, cpl_channel};
                        die_addr     <= {cpl_target_now, cpl_channel};
                        lookup;
                        cur_status   <= cpl_status_now;
                        return_state <= go(S_IDLE);
                        state        <= go(S_CPL);
                    end
                    E_RESULT: begin
                        res_ready  <= 1'b1;
                        node_addr  <= res_slot;
                        cur_slot   <= res_slot;
                        cur_result <= res_status;
                        cur_status <= 2'd0;
                        lookup;
                        state      <= go(S_RESULT);
                    end
                    E_GOT_READ: begin
                        got_read  <= 1'b0;
                        hold_busy <= 1'b0;
                        cur_slot  <= got_read_slot;
                        cur_die   <= hold_die;
                        die_addr  <= hold_die;
                        link_read <= hold_entry;
                        lookup;
                        state     <= go(S_LINK_READ);
                    end
                    E_ACCESS: begin
                        got_access  <= 1'b0;
                        access_link <= 1'b0;
                        access_held <= 1'b1;
                        if (!access_held) begin
                            access_slot <= got_access_slot;
                            cur_slot    <= got_access_slot;
                        end else
                            cur_slot <= access_slot;
                        cur_die    <= access_die;
                        die_addr   <= access_die;
                        link_read  <= {1'b1, OWNER_ACCESS, access_kind == 3'd2, 1'b1, 4'd0, access_die, access_row};
                        link_entry <= {1'b0, 1'b1, access_kind == 3'd4, access_row[17:6],
                                       access_kind == 3'd4 ? 6'd0 : access_row[5:0]};
                        lookup;
                        state      <= go(access_kind[2] || access_kind == 3'd3 ? S_LINK_PROGRAM : S_LINK_READ);
                    end
                    E_REG: state <= go(S_REG);
                    E_RL: begin
                        rl_ready    <= 1'b1;
                        rl_busy     <= 1'b1;
                        rl_op_now   <= rl_op;
                        rl_die_now  <= rl_die;
                        rl_sb_now   <= rl_superblock;
                        rl_page_now <= rl_block_page;
                        rl_slot_now <= rl_slot;
                        rl_lost_now <= rl_lost;
                        lookup;
                        state       <= go(S_RL);
                    end
                    E_RD: begin
                        rd_turn      <= !rd_pick_sc;
                        rd_client    <= rd_pick_sc ? OWNER_SCRUB : OWNER_PLAYBACK;
                        rd_sb        <= rd_pick_sc ? sc_rd_superblock : pb_rd_superblock;
                        rd_page      <= rd_pick_sc ? sc_rd_page : pb_rd_page;
                        rd_tag       <= rd_pick_sc ? sc_rd_tag : pb_rd_tag;
                        map_for_read <= 1'b1;
                        state        <= go(S_RD_WAIT);
                    end
                    E_RET_PB: begin
                        pb_ret_ready <= 1'b1;
                        ret_client   <= OWNER_PLAYBACK;
                        node_addr    <= pb_ret_slot;
                        lookup;
                        state        <= go(S_RET);
                    end
                    E_RET_SC: begin
                        sc_ret_ready <= 1'b1;
                        ret_client   <= OWNER_SCRUB;
                        node_addr    <= sc_ret_slot;
                        lookup;
                        state        <= go(S_RET);
                    end
                    E_FACTORY: begin
                        if (factory_die_halted) begin
                            factory_marked <= 1'b1;
                            state          <= go(S_FACTORY_NEXT);
                        end else begin
                            access_busy <= 1'b1;
                            access_scan <= 1'b1;
                            access_kind <= 3'd2;
                            access_die  <= factory_die;
                            access_row  <= {factory_block, 5'd0, factory_page};
                            access_link <= 1'b1;
                            if (!access_held)
                                want_access <= 1'b1;
                        end
                    end
                    E_PAGE: begin
                        cur_stream  <= page_stream;
                        stream_addr <= page_stream;
                        cur_slot    <= page_slot;
                        cur_words   <= page_words;
                        state       <= go(S_PAGE);
                    end
                    E_NONE: rr <= rr + 5'd1;
                    default: begin
                        rr <= rr + 5'd1;
                        if (!channel_reset[rr_channel]) begin
                            cur_die  <= rr;
                            die_addr <= rr;
                            lookup;
                            state    <= go(S_ISSUE);
                        end
                    end
                endcase
            end

            // channel reset, each target in turn
            state[S_RESET_DIE]: begin
                recover[cur_die]   <= 1'b1;
                dead[cur_die]      <= 1'b0;
                tries_we           <= 1'b1;
                tries_wd           <= 3'd0;
                erase_run[cur_die] <= 1'b0;
                suspended[cur_die] <= 1'b0;
                ahead_run[cur_die] <= 1'b0;
                active[cur_die]    <= 1'b0;
                state               <= go(S_RESET_NEXT);
                // a read, issued or not, goes back to the front of its queue
                if (die_active && die_run == RUN_READ) begin
                    next_we   <= 1'b1;
                    next_wa   <= die_slot;
                    next_wd   <= die_rhead;
                    rqueue_we <= 1'b1;
                    rqueue_wd[5:0] <= die_slot;
                    if (!die_rqueued)
                        rqueue_wd[11:6] <= die_slot;
                    rqueued[cur_die] <= 1'b1;
                end
                // a program that the channel had accepted is lost with the
                // target's state, so it takes the failure path. A command still
                // held here was never issued and simply runs again later.
                if (die_active && die_run == RUN_PROGRAM &&
                    !(cmd_pending[reset_channel] && hold_target[reset_channel] == reset_target)) begin
                    cur_run      <= RUN_PROGRAM;
                    cur_status   <= 2'd2;
                    node_addr    <= die_slot;
                    lookup;
                    return_state <= go(S_RESET_NEXT);
                    state        <= go(S_CPL_NODE);
                end
            end

            state[S_RESET_NEXT]: begin
                reset_target <= reset_target + 2'd1;
                cur_die      <= {reset_target + 2'd1, reset_channel};
                die_addr     <= {reset_target + 2'd1, reset_channel};
                lookup;
                state        <= go(S_RESET_DIE);
                if (reset_target == 2'd3) begin
                    reset_pending[reset_channel] <= channel_reset[reset_channel] & ~reset_seen[reset_channel];
                    cmd_pending[reset_channel]   <= 1'b0;
                    state <= go(S_IDLE);
                end
            end

            // completion
            state[S_CPL]: begin
                state <= go(S_IDLE);
                if (die_active) begin
                    active[cur_die] <= 1'b0;
                    cur_run <= die_run;
                    // Status 2 of any other operation can come from a time-out,
                    // after which the target's state is unknown: the die is
                    // recovered with RESET before its next operation, and,
                    // as after a channel reset, an erase that was running or
                    // suspended on it is issued again from the start. The
                    // completion keeps its own outcome below.
                    if (die_run != RUN_RESET && cur_status == 2'd2) begin
                        recover[cur_die]   <= 1'b1;
                        tries_we           <= 1'b1;
                        tries_wd           <= 3'd0;
                        erase_run[cur_die] <= 1'b0;
                        suspended[cur_die] <= 1'b0;
                        ahead_run[cur_die] <= 1'b0;
                    end
                    case (die_run)
                        RUN_RESET: begin
                            tries_we <= 1'b1;
                            tries_wd <= 3'd0;
                            if (cur_status != 2'd2)
                                recover[cur_die] <= 1'b0;
                            else if (die_tries == RESET_TRIES_LAST) begin
                                // a target that never answers gives up its die
                                recover[cur_die] <= 1'b0;
                                dead[cur_die]    <= 1'b1;
                            end else
                                tries_wd <= die_tries + 3'd1;
                        end
                        RUN_PROGRAM: begin
                            node_addr <= die_slot;
                            lookup;
                            state     <= go(S_CPL_NODE);
                        end
                        RUN_READ: begin
                            node_addr <= die_slot;
                            cur_slot  <= die_slot;
                            lookup;
                            state     <= go(S_CPL_READ);
                        end
                        RUN_RL_ERASE: begin
                            rl_erase <= 1'b0;
                            if (cur_status == 2'd0)
                                rl_finish(2'd0);
                            else begin
                                rl_active <= 1'b0;
                                rl_finish(2'd2);
                            end
                        end
                        default: begin
                            erase_run[cur_die] <= 1'b0;
                            cur_run <= RUN_ERASE;
                            if (cur_status == 2'd3)
                                suspended[cur_die] <= 1'b1;
                            else if (die_ahead) begin
                                ahead_run[cur_die] <= 1'b0;
                                cur_sb   <= ahead_top;
                                cur_page <= 6'd0;
                                if (cur_status == 2'd0) begin
                                    if (die_ahead_ok) begin
                                        ahead_we       <= 1'b1;
                                        ahead_wd[11:0] <= ahead_top + 12'd1;
                                    end
                                end else begin
                                    // A grown bad block found ahead is remapped from page 0, and the
                                    // next erase ahead of the die goes to the replacement. After a
                                    // table write the lists may be the processor's, so the block is
                                    // left for the erase that needs it next.
                                    count_erase_failures <= count_erase_failures + 32'd1;
                                    if (die_ahead_ok)
                                        state <= go(S_REMAP);
                                end
                            end else begin
                                node_addr <= die_head;
                                lookup;
                                state     <= go(S_CPL_NODE);
                            end
                        end
                    endcase
                end
            end

            state[S_CPL_NODE]: begin
                cur_slot <= node_addr;
                cur_sb   <= entry_sb;
                cur_page <= entry_page;
                state    <= return_state;
                if (entry_direct) begin
                    // access and relocation entries leave the queue whatever
                    // their status, and are never remapped or tried again
                    queue_we      <= 1'b1;
                    queue_wd[5:0] <= next_rd;
                    if (!more_programs)
                        queued[cur_die] <= 1'b0;
                    if (read_owner == OWNER_RELOCATION) begin
                        rl_finish(cur_status == 2'd0 ? 2'd0 : 2'd2);
                        read_we     <= 1'b1;
                        read_wd[31] <= 1'b0;
                        free(node_addr, 1'b0, 1'b0, 1'b1, return_state);
                    end else begin
                        access_code <= cur_status;
                        access_busy <= 1'b0;
                    end
                end else if (cur_run == RUN_PROGRAM) begin
                    if (cur_status == 2'd0) begin
                        count_programmed <= count_programmed + 32'd1;
                        if (node_is_head) begin
                            queue_we      <= 1'b1;
                            queue_wd[5:0] <= next_rd;
                            if (!more_programs)
                                queued[cur_die] <= 1'b0;
                        end
                        free(node_addr, 1'b1, 1'b0, 1'b0, go(S_IDLE));
                    end else begin
                        count_program_failures <= count_program_failures + 32'd1;
                        state <= go(S_REMAP);
                    end
                end else if (cur_status == 2'd0) begin
                    entry_we     <= 1'b1;
                    entry_wd[20] <= 1'b0;
                    entry_wd[18] <= 1'b0;
                end else begin
                    // the replacement is erased in the queue, never skipped
                    count_erase_failures <= count_erase_failures + 32'd1;
                    entry_we     <= 1'b1;
                    entry_wd[20] <= 1'b0;
                    state <= go(S_REMAP);
                end
            end

            // next replacement block of the die for (cur_sb, cur_page)
            state[S_REMAP]: probe({cur_page, cur_sb}, go(S_REMAP_DONE));

            state[S_REMAP_DONE]: begin
                state <= return_state;
                if (!probe_found)
                    stopped[cur_die] <= 1'b1;
                if (cur_run == RUN_PROGRAM) begin
                    entry_we     <= 1'b1;
                    entry_wd[18] <= 1'b1;
                    if (!slot_is_head) begin
                        node_addr <= die_head;
                        lookup;
                        state     <= go(S_RELINK);
                    end
                end
            end

            // a failed program that ran during a suspend goes back behind the head
            state[S_RELINK]: begin
                next_we <= 1'b1;
                next_wa <= cur_slot;
                next_wd <= next_rd;
                state   <= go(S_RELINK_HEAD);
            end

            state[S_RELINK_HEAD]: begin
                next_we <= 1'b1;
                next_wa <= die_head;
                next_wd <= cur_slot;
                if (!more_programs) begin
                    queue_we       <= 1'b1;
                    queue_wd[11:6] <= cur_slot;
                end
                state <= return_state;
            end

            state[S_FREE]: begin
                if (free_ready) begin
                    free_valid <= 1'b0;
                    if (free_page)
                        pages_queued <= pages_queued - 6'd1;
                    if (free_pb)
                        pb_count <= pb_count - 3'd1;
                    if (free_sc)
                        sc_count <= sc_count - 3'd1;
                    state <= free_return;
                end
            end

            state[S_TAKE_PAGE]: state <= go(S_IDLE);

            state[S_DROP]: free(cur_slot, 1'b0, 1'b0, 1'b0, go(S_IDLE));

            // page from the switch
            state[S_PAGE]: begin
                stream_word <= stream_rd;
                if (!stream_record) begin
                    // the page is taken before its slot is returned, so
                    // the slot is never freed while the switch still owns it
                    count_dropped <= count_dropped + 32'd1;
                    page_ready    <= 1'b1;
                    state         <= go(S_DROP);
                end else if (stream_open) begin
                    meta_index <= 2'd0;
                    state      <= go(S_META);
                end else if (superblocks_out) begin
                    page_blocked <= 1'b1;
                    state        <= go(S_IDLE);
                end else begin
                    occupied    <= 32'd0;
                    stream_addr <= 4'd0;
                    scan_step   <= 5'd0;
                    state       <= go(S_OPEN_SCAN);
                end
            end

            // next dies of the other open superblocks, from the stream read a
            // cycle earlier
            state[S_OPEN_SCAN]: begin
                if (scan_step != 5'd0) begin
                    if (scan_taken)
                        occupied[scan_die] <= 1'b1;
                    if (scan_last_stream)
                        search <= scan_die + 5'd1;
                end
                stream_addr <= stream_addr + 4'd1;
                scan_step   <= scan_step + 5'd1;
                if (scan_step == 5'd16)
                    state <= go(S_OPEN_SEARCH);
            end

            // upwards from one above the last opened superblock's next die
            state[S_OPEN_SEARCH]: begin
                if (occupied[search])
                    search <= search + 5'd1;
                else begin
                    map_we             <= 1'b1;
                    stream_word[17]    <= 1'b1;
                    stream_word[29:18] <= next_superblock;
                    stream_word[40:30] <= 11'd0;
                    stream_word[77:73] <= search;
                    next_superblock    <= next_superblock + 12'd1;
                    ahead_full         <= 32'd0;
                    last_stream        <= cur_stream;
                    meta_index         <= 2'd0;
                    state              <= go(S_META);
                end
            end

            // spare words 28 to 31
            state[S_META]: begin
                die_addr <= page_die;
                cur_die  <= page_die;
                if (!req_valid) begin
                    req_valid <= 1'b1;
                    req_write <= 1'b1;
                    req_spare <= 1'b1;
                    req_slot  <= cur_slot;
                    req_word  <= 9'd28;
                    req_wdata <= {4'd0, word_sb, word_seq, word_file};
                end else if (req_ready) begin
                    meta_index <= meta_index + 2'd1;
                    req_word   <= req_word + 9'd1;
                    case (meta_index)
                        2'd0: req_wdata <= {8'h00, 7'd0, page_last, 3'd0, cur_words, 2'b00, write_count};
                        2'd1: req_wdata <= 64'h1818_1818_1818_1818;
                        2'd2: req_wdata <= 64'hF0F0_F0F0_F0F0_F0F0;
                        default: begin
                            req_valid <= 1'b0;
                            state     <= go(S_ENQUEUE);
                        end
                    endcase
                end
            end

            state[S_ENQUEUE]: begin
                // a page for a die that no longer answers is placed but not
                // queued, and its slot is returned once the page is taken
                page_lost <= die_dead;
                if (!die_dead) begin
                    entry_we       <= 1'b1;
                    entry_wa       <= cur_slot;
                    entry_wd       <= {word_n[10:5] == 6'd0, 1'b0, word_n[10:5] == 6'd0, word_sb, word_n[10:5]};
                    queue_we       <= 1'b1;
                    queue_wd[11:6] <= cur_slot;
                    if (die_queued) begin
                        next_we <= 1'b1;
                        next_wa <= die_tail;
                        next_wd <= cur_slot;
                    end else begin
                        queue_wd[5:0]   <= cur_slot;
                        queued[cur_die] <= 1'b1;
                    end
                end
                write_count <= write_count + 32'd1;
                state       <= go(S_PAGE_DONE);
            end

            state[S_PAGE_DONE]: begin
                stream_we        <= 1'b1;
                stream_wd[40:30] <= word_n + 11'd1;
                stream_wd[72:41] <= page_last ? 32'd0 : word_seq + 32'd1;
                if (page_last || word_n == 11'd2047)
                    stream_wd[17] <= 1'b0;
                if (page_last)
                    closing[cur_stream] <= 1'b0;
                if (page_lost)
                    count_lost <= count_lost + 32'd1;
                else begin
                    pages_queued <= pages_queued + 6'd1;
                    if (pages_queued + 6'd1 > peak_queued)
                        peak_queued <= pages_queued + 6'd1;
                end
                page_ready <= 1'b1;
                state      <= go(page_lost ? S_DROP : S_TAKE_PAGE);
            end

            // next operation of die cur_die
            state[S_ISSUE]: begin
                state         <= go(S_IDLE);
                entry_index   <= 6'd0;
                entry_count   <= 7'd0;
                compare_valid <= 2'b00;
                if (die_recover) begin
                    // every try is a RESET, the one command a target takes in
                    // any state, because a channel reset can leave it inside
                    // any command sequence and a time-out leaves it unknown
                    issue(OP_RESET, 18'd0, 6'd0);
                    active[cur_die] <= 1'b1;
                    run_we          <= 1'b1;
                    run_wd[8:6]     <= RUN_RESET;
                end else if (die_halted) begin
                    if (die_rqueued) begin
                        node_addr <= die_rhead;
                        lookup;
                        state     <= go(S_FLUSH_READ);
                    end else if (die_dead && die_queued) begin
                        node_addr <= die_head;
                        lookup;
                        state     <= go(S_FLUSH_PAGE);
                    end else if (rl_on_die) begin
                        rl_erase  <= 1'b0;
                        rl_active <= 1'b0;
                        rl_finish(2'd2);
                    end
                end else if (ahead_busy) begin
                    // an erase ahead makes way for any read or program of another block
                    cur_ahead <= 1'b1;
                    head_sb   <= ahead_top;
                    head_next <= die_head;
                    if (die_rqueued) begin
                        node_addr <= die_rhead;
                        lookup;
                        state     <= go(S_ISSUE_READQ);
                    end else if (die_queued) begin
                        node_addr <= die_head;
                        lookup;
                        state     <= go(S_ISSUE_NEXT);
                    end else if (die_suspended)
                        resume;
                end else if (die_suspended || die_active) begin
                    cur_ahead <= 1'b0;
                    if (more_programs || die_rqueued) begin
                        node_addr <= die_head;
                        lookup;
                        state     <= go(S_ISSUE_HEAD);
                    end else if (die_suspended)
                        resume;
                end else if (die_rqueued) begin
                    node_addr <= die_rhead;
                    lookup;
                    state     <= go(S_ISSUE_READ);
                end else if (rl_on_die) begin
                    // not suspended: it happens once per relocation
                    issue(OP_ERASE, {REPLACEMENT_BASE + {6'd0, reloc_r}, 6'd0}, 6'd0);
                    active[cur_die] <= 1'b1;
                    run_we          <= 1'b1;
                    run_wd          <= {RUN_RL_ERASE, 6'd0};
                end else if (die_queued) begin
                    node_addr <= die_head;
                    lookup;
                    state     <= go(S_ISSUE_HEAD);
                end else if (ahead_go) begin
                    // erase ahead, from NEXT_SUPERBLOCK on after a gap
                    ahead_valid[cur_die] <= 1'b1;
                    ahead_run[cur_die]   <= 1'b1;
                    cur_sb     <= ahead_jump ? next_superblock : ahead_top;
                    cur_block  <= ahead_jump ? next_superblock : ahead_top;
                    cur_page   <= 6'd0;
                    cur_slot   <= 6'd0;
                    cur_run    <= RUN_ERASE;
                    cur_direct <= 1'b0;
                    state      <= go(S_RESOLVE);
                    if (ahead_jump) begin
                        ahead_we <= 1'b1;
                        ahead_wd <= {next_superblock, next_superblock};
                    end
                end else if (record_enable)
                    ahead_full[cur_die] <= 1'b1;
            end

            state[S_ISSUE_HEAD]: begin
                head_sb    <= entry_sb;
                head_next  <= next_rd;
                cur_sb     <= entry_sb;
                cur_page   <= entry_page;
                cur_slot   <= node_addr;
                cur_run    <= entry_erase ? RUN_ERASE : RUN_PROGRAM;
                cur_block  <= entry_sb;
                cur_direct <= entry_direct;
                if (die_suspended || die_active) begin
                    lookup;
                    if (die_rqueued) begin
                        node_addr <= die_rhead;
                        state     <= go(S_ISSUE_READQ);
                    end else begin
                        node_addr <= next_rd;
                        state     <= go(S_ISSUE_NEXT);
                    end
                end else if (entry_direct)
                    state <= go(S_ISSUE_CMD);
                else begin
                    // the block was erased ahead, so its first page is programmed at once
                    if (entry_ahead) begin
                        entry_we     <= 1'b1;
                        entry_wd[20] <= 1'b0;
                        entry_wd[18] <= 1'b0;
                        cur_run      <= RUN_PROGRAM;
                    end
                    state <= go(S_RESOLVE);
                end
            end

            // the entry behind an erasing head, if it is a program of another
            // superblock, runs while the erase is suspended
            state[S_ISSUE_NEXT]: begin
                state <= go(S_IDLE);
                if (next_other) begin
                    if (die_active) begin
                        issue(OP_SUSPEND, 18'd0, 6'd0);
                        erase_run[cur_die] <= 1'b0;
                        run_we             <= 1'b1;
                        run_wd[8:6]        <= RUN_SUSPEND;
                    end else begin
                        if (entry_ahead) begin
                            entry_we     <= 1'b1;
                            entry_wd[20] <= 1'b0;
                            entry_wd[18] <= 1'b0;
                        end
                        // behind an erase ahead the program is the head itself and stays linked
                        if (!cur_ahead) begin
                            next_we <= 1'b1;
                            next_wa <= die_head;
                            next_wd <= next_rd;
                            if (node_is_tail) begin
                                queue_we       <= 1'b1;
                                queue_wd[11:6] <= die_head;
                            end
                        end
                        cur_sb     <= entry_sb;
                        cur_page   <= entry_page;
                        cur_slot   <= node_addr;
                        cur_run    <= RUN_PROGRAM;
                        cur_block  <= entry_sb;
                        cur_direct <= 1'b0;
                        state      <= go(S_RESOLVE);
                    end
                end else if (!die_active)
                    resume;
            end

            // a read of another superblock than the erasing head's runs
            // while the erase is suspended
            state[S_ISSUE_READQ]: begin
                state <= go(S_IDLE);
                if (read_other) begin
                    if (die_active) begin
                        issue(OP_SUSPEND, 18'd0, 6'd0);
                        erase_run[cur_die] <= 1'b0;
                        run_we             <= 1'b1;
                        run_wd[8:6]        <= RUN_SUSPEND;
                    end else begin
                        rqueue_we      <= 1'b1;
                        rqueue_wd[5:0] <= next_rd;
                        if (last_read)
                            rqueued[cur_die] <= 1'b0;
                        cur_sb     <= read_sb;
                        cur_page   <= read_page;
                        cur_slot   <= node_addr;
                        cur_run    <= RUN_READ;
                        cur_block  <= read_sb;
                        cur_direct <= 1'b0;
                        state      <= go(S_RESOLVE);
                    end
                end else if (cur_ahead ? die_queued : more_programs) begin
                    node_addr <= head_next;
                    lookup;
                    state     <= go(S_ISSUE_NEXT);
                end else if (!die_active)
                    resume;
            end

            // head of the read queue of an idle die
            state[S_ISSUE_READ]: begin
                rqueue_we      <= 1'b1;
                rqueue_wd[5:0] <= next_rd;
                if (last_read)
                    rqueued[cur_die] <= 1'b0;
                cur_sb     <= read_sb;
                cur_page   <= read_page;
                cur_slot   <= node_addr;
                cur_run    <= RUN_READ;
                cur_block  <= read_sb;
                cur_direct <= read_direct;
                state      <= go(read_direct ? S_ISSUE_CMD : S_RESOLVE);
            end

            // the block is that of the die's last remap entry naming this
            // superblock from this page or below, else the superblock number
            state[S_RESOLVE]: begin
                if (compare_valid[1] && remap_match)
                    cur_block <= REPLACEMENT_BASE + {6'd0, compare_index[1]};
                compare_valid    <= {compare_valid[0], entry_count < die_count};
                compare_index[0] <= entry_index;
                compare_index[1] <= compare_index[0];
                entry_index      <= entry_index + 6'd1;
                entry_count      <= entry_count + 7'd1;
                if (entry_count == die_count + 7'd2)
                    state <= go(S_ISSUE_CMD);
            end

            state[S_ISSUE_CMD]: begin
                active[cur_die] <= 1'b1;
                run_we          <= 1'b1;
                run_wd          <= {cur_run, cur_slot};
                case (cur_run)
                    RUN_ERASE: begin
                        issue(OP_ERASE, {cur_block, 6'd0}, cur_slot);
                        if (ERASE_SUSPEND != 0 && !cur_direct)
                            erase_run[cur_die] <= 1'b1;
                    end
                    RUN_READ: issue(OP_READ, {cur_block, cur_page}, cur_slot);
                    default:  issue(OP_PROGRAM, {cur_block, cur_page}, cur_slot);
                endcase
                state <= go(S_IDLE);
            end

            // a stopped die answers its reads as failed
            state[S_FLUSH_READ]: begin
                rqueue_we      <= 1'b1;
                rqueue_wd[5:0] <= next_rd;
                if (last_read)
                    rqueued[cur_die] <= 1'b0;
                cur_slot   <= node_addr;
                cur_result <= 32'd3;
                cur_status <= 2'd2;
                state      <= go(S_DELIVER);
            end

            // a die that no longer answers gives back its queued slots
            state[S_FLUSH_PAGE]: begin
                state         <= go(S_IDLE);
                queue_we      <= 1'b1;
                queue_wd[5:0] <= next_rd;
                if (!more_programs)
                    queued[cur_die] <= 1'b0;
                if (!entry_direct) begin
                    count_lost <= count_lost + 32'd1;
                    free(node_addr, 1'b1, 1'b0, 1'b0, go(S_IDLE));
                end else if (read_owner == OWNER_RELOCATION) begin
                    rl_finish(2'd2);
                    read_we     <= 1'b1;
                    read_wd[31] <= 1'b0;
                    free(node_addr, 1'b0, 1'b0, 1'b1, go(S_IDLE));
                end else begin
                    access_code <= 2'd2;
                    access_busy <= 1'b0;
                end
            end

            // read requests
            state[S_RD_WAIT]:     state <= go(S_RD_MAP_WAIT);
            state[S_RD_MAP_WAIT]: state <= go(S_RD_MAP);

            state[S_RD_MAP]: begin
                map_for_read <= 1'b0;
                hold_busy    <= 1'b1;
                want_read    <= 1'b1;
                hold_die     <= rd_die;
                hold_entry   <= {1'b1, rd_client, 1'b0, 1'b0, rd_tag, rd_die, rd_sb, rd_page[10:5]};
                if (rd_client == OWNER_SCRUB) begin
                    sc_rd_ready <= 1'b1;
                    sc_count    <= sc_count + 3'd1;
                end else begin
                    pb_rd_ready <= 1'b1;
                    pb_count    <= pb_count + 3'd1;
                end
                state <= go(S_IDLE);
            end

            state[S_LINK_READ]: begin
                read_we         <= 1'b1;
                read_wa         <= cur_slot;
                read_wd         <= link_read;
                rqueue_we       <= 1'b1;
                rqueue_wd[11:6] <= cur_slot;
                if (die_rqueued) begin
                    next_we <= 1'b1;
                    next_wa <= die_rtail;
                    next_wd <= cur_slot;
                end else begin
                    rqueue_wd[5:0]   <= cur_slot;
                    rqueued[cur_die] <= 1'b1;
                end
                state <= go(S_IDLE);
            end

            state[S_LINK_PROGRAM]: begin
                read_we        <= 1'b1;
                read_wa        <= cur_slot;
                read_wd        <= link_read;
                entry_we       <= 1'b1;
                entry_wa       <= cur_slot;
                entry_wd       <= link_entry;
                queue_we       <= 1'b1;
                queue_wd[11:6] <= cur_slot;
                if (die_queued) begin
                    next_we <= 1'b1;
                    next_wa <= die_tail;
                    next_wd <= cur_slot;
                end else begin
                    queue_wd[5:0]   <= cur_slot;
                    queued[cur_die] <= 1'b1;
                end
                state <= go(S_IDLE);
            end

            // read completion
            state[S_CPL_READ]: begin
                count_reads <= count_reads + 32'd1;
                settle      <= 5'd0;
                if (cur_status != 2'd0) begin
                    count_read_failures <= count_read_failures + 32'd1;
                    cur_result <= 32'd3;
                    state      <= go(S_DELIVER);
                end else
                    state <= go(S_SETTLE);
            end

            // the channel's last pool write may still be on its way
            state[S_SETTLE]: begin
                settle <= settle + 5'd1;
                if (settle == SETTLE_LAST) begin
                    if (!read_raw) begin
                        dec_push      <= 1'b1;
                        dec_push_slot <= cur_slot;
                        state         <= go(S_IDLE);
                    end else if (access_scan) begin
                        req_slot    <= cur_slot;
                        req_spare   <= 1'b0;
                        req_word    <= FACTORY_MARK_WORD;
                        port_return <= go(S_FACTORY_WORD);
                        state       <= go(S_PORT_READ);
                    end else begin
                        cur_result <= 32'd0;
                        state      <= go(S_DELIVER);
                    end
                end
            end

            state[S_RESULT]: state <= go(read_held ? S_DELIVER : S_IDLE);

            state[S_DELIVER]: begin
                state     <= go(S_IDLE);
                done_data <= {read_tag, cur_slot, read_die, read_page, cur_result};
                if (read_held) case (read_owner)
                    OWNER_PLAYBACK: pb_push <= 1'b1;
                    OWNER_SCRUB:    sc_push <= 1'b1;
                    OWNER_ACCESS: begin
                        if (access_scan) begin
                            factory_marked <= 1'b1;
                            state          <= go(S_FACTORY_MARK);
                        end else begin
                            access_result <= cur_result;
                            access_code   <= cur_status;
                            access_busy   <= 1'b0;
                        end
                    end
                    default: ;
                endcase
            end

            state[S_RET]: begin
                state <= go(S_IDLE);
                if (owner_match) begin
                    read_we     <= 1'b1;
                    read_wd[31] <= 1'b0;
                    free(node_addr, 1'b0, ret_client == OWNER_PLAYBACK, ret_client == OWNER_SCRUB, go(S_IDLE));
                end
            end

            // one word through the client port, a write read back or a read
            state[S_PORT_WRITE]: begin
                if (!req_valid) begin
                    req_valid <= 1'b1;
                    req_write <= 1'b1;
                end else if (req_ready) begin
                    req_valid <= 1'b0;
                    state     <= go(S_PORT_READ);
                end
            end

            state[S_PORT_READ]: begin
                if (!req_valid) begin
                    req_valid <= 1'b1;
                    req_write <= 1'b0;
                end else if (req_ready) begin
                    req_valid <= 1'b0;
                    req_write <= 1'b1;
                    req_spare <= 1'b1;
                    state     <= go(S_PORT_WAIT);
                end
            end

            state[S_PORT_WAIT]: begin
                if (rsp_valid) begin
                    port_data  <= rsp_data;
                    port_error <= rsp_error;
                    state      <= port_return;
                end
            end

            // first replacement of die die_addr at or above its count whose
            // entry does not mark it bad
            state[S_PROBE]: begin
                probe_r     <= die_count;
                entry_index <= die_count[5:0];
                probe_found <= 1'b0;
                state       <= die_count[6] ? probe_return : go(S_PROBE_WAIT);
            end

            state[S_PROBE_WAIT]: state <= go(S_PROBE_OUT);
            state[S_PROBE_OUT]:  state <= go(S_PROBE_CHECK);

            state[S_PROBE_CHECK]: begin
                count_we <= 1'b1;
                if (remap_out[11:0] != BAD_REPLACEMENT) begin
                    remap_we    <= 1'b1;
                    count_wd    <= probe_r + 7'd1;
                    probe_found <= 1'b1;
                    state       <= probe_return;
                end else begin
                    count_wd    <= probe_r + 7'd1;
                    probe_r     <= probe_r + 7'd1;
                    entry_index <= entry_index + 6'd1;
                    state       <= probe_r == 7'd63 ? probe_return : go(S_PROBE_WAIT);
                end
            end

            // factory scan
            state[S_FACTORY_WORD]: begin
                factory_marked <= port_data[7:0] != 8'hFF || port_error;
                state          <= go(S_FACTORY_MARK);
            end

            state[S_FACTORY_MARK]: begin
                state <= go(S_FACTORY_NEXT);
                if (factory_marked) begin
                    factory_found <= factory_found + 16'd1;
                    if (factory_data)
                        probe({6'd0, factory_block}, go(S_FACTORY_PROBED));
                    else if (factory_spare) begin
                        remap_we <= 1'b1;
                        remap_wa <= {cur_die, factory_block[5:0]};
                        remap_wd <= {6'd0, BAD_REPLACEMENT};
                    end
                end
            end

            state[S_FACTORY_PROBED]: begin
                if (!probe_found)
                    stopped[cur_die] <= 1'b1;
                state <= go(S_FACTORY_NEXT);
            end

            // blocks from the last listed down, so that the replacement pool
            // is marked before data blocks take replacements from it
            state[S_FACTORY_NEXT]: begin
                access_busy <= 1'b0;
                access_scan <= 1'b0;
                state       <= go(S_IDLE);
                if (!factory_marked && !factory_page)
                    factory_page <= 1'b1;
                else begin
                    factory_page <= 1'b0;
                    factory_die  <= factory_die + 5'd1;
                    if (factory_die == 5'd31) begin
                        factory_block <= factory_block - 12'd1;
                        factory_left  <= factory_left - 13'd1;
                        if (factory_left == 13'd1)
                            factory_active <= 1'b0;
                    end
                end
            end

            // relocation
            state[S_RL]: begin
                state <= go(S_IDLE);
                case (rl_op_now)
                    RL_START: begin
                        if (rl_active || rl_die_dead)
                            rl_finish(2'd2);
                        else if (rl_die_stopped)
                            rl_finish(2'd1);
                        else begin
                            rl_refuse   <= 1'b0;
                            stream_addr <= 4'd0;
                            state       <= go(S_RL_STREAMS);
                        end
                    end
                    RL_PROGRAM: begin
                        node_addr <= rl_slot_now;
                        lookup;
                        state     <= go(S_RL_SLOT);
                    end
                    RL_COMMIT: begin
                        if (rl_active && !rl_erase && rl_match) begin
                            remap_we  <= 1'b1;
                            remap_wa  <= {reloc_die, reloc_r};
                            remap_wd  <= {6'd0, reloc_sb};
                            rl_active <= 1'b0;
                            rl_finish(2'd0);
                        end else
                            rl_finish(2'd2);
                    end
                    default: begin
                        if (!rl_active)
                            rl_finish(2'd0);
                        else if (rl_match && !rl_erase) begin
                            rl_active <= 1'b0;
                            rl_finish(2'd0);
                        end else
                            rl_finish(2'd2);
                    end
                endcase
            end

            // a block that is still being written is not relocated
            state[S_RL_STREAMS]: begin
                if (stream_open && stream_sb == rl_sb_now)
                    rl_refuse <= 1'b1;
                stream_addr <= stream_addr + 4'd1;
                if (stream_addr == 4'd15) begin
                    cur_die  <= rl_die_now;
                    die_addr <= rl_die_now;
                    lookup;
                    state    <= go(S_RL_QUEUE);
                end
            end

            state[S_RL_QUEUE]: begin
                // a program of the die that runs during a suspend is in no list
                if (rl_refuse || (die_suspended && die_active)) begin
                    rl_finish(2'd2);
                    state <= go(S_IDLE);
                end else if (!die_queued)
                    probe(18'd0, go(S_RL_STARTED));
                else begin
                    node_addr <= die_head;
                    lookup;
                    state     <= go(S_RL_WALK);
                end
            end

            state[S_RL_WALK]: begin
                if (walk_hit) begin
                    rl_finish(2'd2);
                    state <= go(S_IDLE);
                end else if (node_is_tail)
                    probe(18'd0, go(S_RL_STARTED));
                else begin
                    node_addr <= next_rd;
                    lookup;
                end
            end

            // the new entry names no superblock, so it matches no read until the commit
            state[S_RL_STARTED]: begin
                state <= go(S_IDLE);
                if (!probe_found)
                    rl_finish(2'd1);
                else begin
                    rl_active <= 1'b1;
                    rl_erase  <= 1'b1;
                    reloc_die <= rl_die_now;
                    reloc_sb  <= rl_sb_now;
                    reloc_r   <= probe_r[5:0];
                end
            end

            state[S_RL_SLOT]: begin
                state <= go(S_IDLE);
                if (!owner_scrub)
                    rl_finish(2'd2);
                else if (!rl_active || rl_erase || !rl_match || reloc_die_halted) begin
                    rl_finish(2'd2);
                    read_we     <= 1'b1;
                    read_wd[31] <= 1'b0;
                    free(node_addr, 1'b0, 1'b0, 1'b1, go(S_IDLE));
                end else begin
                    req_slot    <= rl_slot_now;
                    req_spare   <= 1'b1;
                    req_word    <= 9'd31;
                    req_wdata   <= {8{~rl_lost_now, rl_lost_now}};
                    port_return <= go(S_RL_LINK);
                    state       <= go(S_PORT_WRITE);
                end
            end

            state[S_RL_LINK]: begin
                cur_slot   <= rl_slot_now;
                cur_die    <= reloc_die;
                die_addr   <= reloc_die;
                link_read  <= {1'b1, OWNER_RELOCATION, 1'b0, 1'b1, 4'd0, reloc_die,
                               REPLACEMENT_BASE + {6'd0, reloc_r}, rl_page_now};
                link_entry <= {1'b0, 1'b1, 1'b0, REPLACEMENT_BASE + {6'd0, reloc_r}, rl_page_now};
                lookup;
                state      <= go(S_LINK_PROGRAM);
            end

            // register access, exactly one of the six flags is set
            state[S_REG]: begin
                if (request_stream) begin
                    stream_addr <= request_reg[3:0] - 4'd4;
                    cur_stream  <= request_reg[3:0] - 4'd4;
                    lookup;
                    state       <= go(S_REG_STREAM);
                end
                if (request_table) begin
                    die_addr <= table_address[4:0];
                    state    <= go(S_REG_WAIT);
                end
                if (request_command) begin
                    // access command
                    if (access_busy || factory_active || command_bad || (!command_release && access_die_halted))
                        respond(1'b1, 32'd0);
                    else if (command_release) begin
                        if (access_held)
                            free(access_slot, 1'b0, 1'b0, 1'b0, go(S_RELEASED));
                        else
                            respond(1'b0, 32'd0);
                    end else begin
                        respond(1'b0, 32'd0);
                        access_busy <= 1'b1;
                        access_scan <= 1'b0;
                        access_kind <= request_data[2:0];
                        access_die  <= access_address[22:18];
                        access_row  <= access_address[17:0];
                        access_link <= 1'b1;
                        if (!access_held)
                            want_access <= 1'b1;
                    end
                end
                if (request_window) begin
                    // window word through the client port
                    if (!access_held || access_busy || factory_active)
                        respond(1'b1, 32'd0);
                    else begin
                        req_slot    <= access_slot;
                        req_spare   <= window_address[9];
                        req_word    <= window_address[8:0];
                        req_wdata   <= {request_data, window_low};
                        port_return <= go(S_WINDOW);
                        state       <= go(request_write ? S_PORT_WRITE : S_PORT_READ);
                    end
                end
                if (request_scan) begin
                    // factory scan
                    if (access_busy || factory_active || table_locked || scan_range_bad)
                        respond(1'b1, 32'd0);
                    else begin
                        respond(1'b0, 32'd0);
                        factory_found  <= 16'd0;
                        factory_active <= scan_blocks != 12'd0;
                        ahead_valid    <= 32'd0;
                        factory_block  <= scan_last;
                        factory_left   <= {1'b0, scan_blocks};
                        factory_die    <= 5'd0;
                        factory_page   <= 1'b0;
                    end
                end
                if (request_plain) begin
                    respond(read_error, read_data);
                    if (request_write && !read_error) begin
                        case (request_reg)
                            6'h00: begin
                                record_enable <= request_data[0];
                                ahead_full    <= 32'd0;
                            end
                            6'h18: begin
                                close_valid                <= 1'b1;
                                close_stream               <= request_data[3:0];
                                closing[request_data[3:0]] <= 1'b1;
                            end
                            6'h1C: write_count     <= request_data;
                            6'h1D: begin
                                next_superblock <= request_data[11:0];
                                ahead_valid     <= 32'd0;
                                ahead_full      <= 32'd0;
                            end
                            6'h1E: peak_queued     <= pages_queued;
                            6'h21: table_address   <= request_data[13:0];
                            6'h24: access_address  <= request_data[22:0];
                            6'h28: window_address  <= request_data[9:0];
                            6'h29: window_low      <= request_data;
                            6'h2B: begin
                                scan_first  <= request_data[11:0];
                                scan_blocks <= request_data[27:16];
                            end
                            default: ;
                        endcase
                    end
                end
            end

            state[S_WINDOW]: begin
                respond(port_error, request_reg[0] ? port_data[31:0] : port_data[63:32]);
                if (request_reg == 6'h2A && !port_error)
                    window_address <= window_address + 10'd1;
            end

            state[S_RELEASED]: begin
                access_held <= 1'b0;
                respond(1'b0, 32'd0);
            end

            state[S_REG_STREAM]: begin
                respond(1'b0, {stream_rd[16:1], 15'd0, stream_rd[0]});
                if (request_write) begin
                    stream_we        <= 1'b1;
                    stream_wd        <= stream_rd;
                    stream_wd[0]     <= request_data[0];
                    stream_wd[16:1]  <= request_data[31:16];
                    // a new file, or a close that found an empty page, ends the superblock
                    if (!file_same || closing[cur_stream]) begin
                        stream_wd[17]       <= 1'b0;
                        stream_wd[72:41]    <= 32'd0;
                        closing[cur_stream] <= 1'b0;
                    end
                end
            end

            state[S_REG_WAIT]: state <= go(S_REG_TABLE);

            state[S_REG_TABLE]: begin
                table_address[11:0] <= table_address[11:0] + 12'd1;
                case (table_address[13:12])
                    2'd0:    respond(1'b0, {map_out[21], 10'd0, map_out[20:0]});
                    2'd1:    respond(1'b0, {14'd0, remap_out});
                    2'd2:    respond(1'b0, {25'd0, die_count});
                    default: respond(1'b1, 32'd0);
                endcase
                if (request_write) begin
                    if (table_locked || table_address[13:12] == 2'd3)
                        reg_response[32] <= 1'b1;
                    else case (table_address[13:12])
                        2'd0: begin
                            map_we <= 1'b1;
                            map_wa <= table_address[11:0];
                            map_wd <= {request_data[31], request_data[20:0]};
                        end
                        2'd1: begin
                            remap_we    <= 1'b1;
                            remap_wa    <= table_address[10:0];
                            remap_wd    <= request_data[17:0];
                            ahead_valid <= 32'd0;
                        end
                        default: begin
                            ahead_valid <= 32'd0;
                            count_we <= 1'b1;
                            count_wd <= request_data[6:0] > 7'd64 ? 7'd64 : request_data[6:0];
                        end
                    endcase
                end
            end

            default: state <= go(S_IDLE);
        endcase

        // the map is cleared after every reset, one entry per cycle
        if (clearing) begin
            map_we      <= 1'b1;
            map_wa      <= clear_index;
            map_wd      <= 22'd0;
            clear_index <= clear_index + 12'd1;
            if (clear_index == 12'd4095)
                clearing <= 1'b0;
        end

        if (rst) begin
            state         <= go(S_INIT);
            stall         <= 1'b0;
            stall_late    <= 1'b0;
            load          <= 1'b0;
            init_index    <= 6'd0;
            queue_we      <= 1'b0;
            ahead_we      <= 1'b0;
            rqueue_we     <= 1'b0;
            run_we        <= 1'b0;
            count_we      <= 1'b0;
            tries_we      <= 1'b0;
            stream_we     <= 1'b0;
            entry_we      <= 1'b0;
            next_we       <= 1'b0;
            read_we       <= 1'b0;
            remap_we      <= 1'b0;
            map_we        <= 1'b0;
            clearing      <= 1'b1;
            clear_index   <= 12'd0;
            map_for_read  <= 1'b0;
            page_ready    <= 1'b0;
            close_valid   <= 1'b0;
            free_valid    <= 1'b0;
            req_valid     <= 1'b0;
            req_write     <= 1'b1;
            req_spare     <= 1'b1;
            cpl_ready     <= 8'd0;
            reg_ready     <= 1'b0;
            res_ready     <= 1'b0;
            rl_ready      <= 1'b0;
            rl_done_valid <= 1'b0;
            pb_rd_ready   <= 1'b0;
            sc_rd_ready   <= 1'b0;
            pb_ret_ready  <= 1'b0;
            sc_ret_ready  <= 1'b0;
            pb_push       <= 1'b0;
            sc_push       <= 1'b0;
            dec_push      <= 1'b0;
            cmd_pending   <= 8'd0;
            reset_pending <= 8'd0;
            reset_seen    <= 8'd0;
            queued        <= 32'd0;
            rqueued       <= 32'd0;
            active        <= 32'd0;
            // every target is reset before its first use after power-up
            recover       <= 32'hFFFF_FFFF;
            erase_run     <= 32'd0;
            suspended     <= 32'd0;
            ahead_run     <= 32'd0;
            ahead_valid   <= 32'd0;
            ahead_full    <= 32'd0;
            stopped       <= 32'd0;
            dead          <= 32'd0;
            record_enable <= 1'b0;
            next_superblock        <= FIRST_SUPERBLOCK;
            write_count            <= 32'd0;
            count_programmed       <= 32'd0;
            count_program_failures <= 32'd0;
            count_erase_failures   <= 32'd0;
            count_dropped          <= 32'd0;
            count_reads            <= 32'd0;
            count_read_failures    <= 32'd0;
            count_lost             <= 32'd0;
            pages_queued  <= 6'd0;
            peak_queued   <= 6'd0;
            closing       <= 16'd0;
            page_blocked  <= 1'b0;
            table_address <= 14'd0;
            last_stream   <= 4'd0;
            rr            <= 5'd0;
            pb_count      <= 3'd0;
            sc_count      <= 3'd0;
            rd_turn       <= 1'b0;
            hold_busy     <= 1'b0;
            want_read     <= 1'b0;
            want_access   <= 1'b0;
            got_read      <= 1'b0;
            got_access    <= 1'b0;
            access_held   <= 1'b0;
            access_busy   <= 1'b0;
            access_scan   <= 1'b0;
            access_link   <= 1'b0;
            access_address <= 23'd0;
            access_code    <= 2'd0;
            access_result  <= 32'd0;
            window_address <= 10'd0;
            window_low     <= 32'd0;
            scan_first     <= 12'd0;
            scan_blocks    <= 12'd0;
            factory_active <= 1'b0;
            factory_found  <= 16'd0;
            rl_busy        <= 1'b0;
            rl_active      <= 1'b0;
            rl_erase       <= 1'b0;
            reg_served     <= 1'b0;
        end
    end

endmodule

`default_nettype wire
