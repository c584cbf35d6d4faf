`timescale 1ns/1ps

module tb_file_read;

  parameter ERASE_SUSPEND = 1;

  localparam int BASE = 'h2000;
  localparam int CONTROL = 'h00;
  localparam int STATUS = 'h04;
  localparam int STREAM = 'h10;
  localparam int PAGES_PROGRAMMED = 'h64;
  localparam int PROGRAM_FAILURES = 'h68;
  localparam int NEXT_SUPERBLOCK = 'h74;
  localparam int TABLE_ADDRESS = 'h84;
  localparam int TABLE_DATA = 'h88;
  localparam int DIES_STOPPED = 'h8C;
  localparam int ACCESS_ADDRESS = 'h90;
  localparam int ACCESS_COMMAND = 'h94;
  localparam int ACCESS_STATUS = 'h98;
  localparam int ACCESS_RESULT = 'h9C;
  localparam int WINDOW_ADDRESS = 'hA0;
  localparam int WINDOW_LOW = 'hA4;
  localparam int WINDOW_HIGH = 'hA8;
  localparam int SCAN_BLOCKS = 'hAC;
  localparam int SCAN_START = 'hB0;
  localparam int SCAN_STATUS = 'hB4;
  localparam int READS = 'hB8;
  localparam int READ_FAILURES = 'hBC;
  localparam int PAGES_LOST = 'hC0;
  localparam int DIES_FAILED = 'hC4;
  localparam int READ_SLOTS = 'hC8;

  localparam int SLOTS = 48;
  localparam int DIES = 32;

  localparam int OP_PROGRAM = 0;
  localparam int OP_READ = 1;
  localparam int OP_ERASE = 2;
  localparam int OP_STATUS = 3;
  localparam int OP_RESET = 4;
  localparam int OP_SUSPEND = 5;
  localparam int OP_RESUME = 6;

  // slot owners as the bench sees them
  localparam int FREE = 0;
  localparam int ENGINE = 1;
  localparam int PLAYBACK = 2;
  localparam int SCRUB = 3;
  localparam int OFFERED = 4;
  localparam int RESERVED = 5;

  bit clk;
  bit rst = 1;
  always #5 clk = ~clk;

  bit         page_valid;
  wire        page_ready;
  bit  [3:0]  page_stream;
  bit  [5:0]  page_slot;
  bit  [10:0] page_words;
  wire        close_valid;
  bit         close_ready;
  wire [3:0]  close_stream;
  wire        free_valid;
  bit         free_ready;
  wire [5:0]  free_slot;
  wire        alloc_valid;
  bit         alloc_ready;
  bit  [5:0]  alloc_slot;
  wire        req_valid;
  bit         req_ready;
  wire        req_write;
  wire        req_spare;
  wire [5:0]  req_slot;
  wire [8:0]  req_word;
  wire [63:0] req_wdata;
  bit         rsp_valid;
  bit  [63:0] rsp_data;
  bit         rsp_error;
  bit         pb_rd_valid;
  wire        pb_rd_ready;
  bit  [11:0] pb_rd_superblock;
  bit  [10:0] pb_rd_page;
  bit  [3:0]  pb_rd_tag;
  wire        pb_done_valid;
  bit         pb_done_ready;
  wire [3:0]  pb_done_tag;
  wire [5:0]  pb_done_slot;
  wire [4:0]  pb_done_die;
  wire [5:0]  pb_done_block_page;
  wire [31:0] pb_done_status;
  bit         pb_ret_valid;
  wire        pb_ret_ready;
  bit  [5:0]  pb_ret_slot;
  bit         sc_rd_valid;
  wire        sc_rd_ready;
  bit  [11:0] sc_rd_superblock;
  bit  [10:0] sc_rd_page;
  bit  [3:0]  sc_rd_tag;
  wire        sc_done_valid;
  bit         sc_done_ready;
  wire [3:0]  sc_done_tag;
  wire [5:0]  sc_done_slot;
  wire [4:0]  sc_done_die;
  wire [5:0]  sc_done_block_page;
  wire [31:0] sc_done_status;
  bit         sc_ret_valid;
  wire        sc_ret_ready;
  bit  [5:0]  sc_ret_slot;
  wire        dec_valid;
  bit         dec_ready;
  wire [5:0]  dec_slot;
  bit         res_valid;
  wire        res_ready;
  bit  [5:0]  res_slot;
  bit  [31:0] res_status;
  bit         rl_valid;
  wire        rl_ready;
  bit  [1:0]  rl_op;
  bit  [4:0]  rl_die;
  bit  [11:0] rl_superblock;
  bit  [5:0]  rl_block_page;
  bit  [5:0]  rl_slot;
  bit  [3:0]  rl_lost;
  wire        rl_done_valid;
  wire [1:0]  rl_done_status;
  wire [7:0]  cmd_valid;
  bit  [7:0]  cmd_ready;
  wire [23:0] cmd_op;
  wire [15:0] cmd_target;
  wire [143:0] cmd_row;
  wire [47:0] cmd_slot;
  wire [7:0]  cmd_strength;
  bit  [7:0]  cpl_valid;
  wire [7:0]  cpl_ready;
  bit  [15:0] cpl_target;
  bit  [15:0] cpl_status;
  bit  [7:0]  channel_reset;
  bit         reg_valid;
  bit  [48:0] reg_request;
  wire        reg_ready;
  wire [32:0] reg_response;

  file_engine #(.ERASE_SUSPEND(ERASE_SUSPEND)) dut (.*);

  longint cycle;
  int errors;
  int checks;
  bit verbose;
  string fault;
  int seed;
  string test_name;

  function automatic void error(string message);
    errors++;
    if (errors <= 40) $display("%0d ERROR %s", cycle, message);
    if (errors == 40) $display("%0d further errors are counted, not printed", cycle);
    if (errors == 2000) begin
      $display("FAIL %s (stopped after %0d errors)", test_name, errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) error(message);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int row_key(int die, int row);
    return die * 262144 + row;
  endfunction

  // flash of the 32 dies

  class FlashPage;
    bit [63:0] data[512];
    bit [63:0] spare[32];
  endclass

  FlashPage flash[int];        // programmed pages, key row_key
  int highest_page[int];       // highest programmed page of a block, key die x 4096 + block
  bit factory_mark[int];       // key (die x 4096 + block) x 2 + page
  int read_status[int];        // channel status of reads of a row
  int read_flips[int];         // bit errors of reads of a row, 8 per sector at most
  bit [3:0] read_past[int];    // sectors past the limit in reads of a row
  int program_status[int];
  int erase_status[int];
  bit stuck[DIES];             // every status read and RESET of the die answers 2

  function automatic bit [63:0] pattern(int die, int row, int word);
    bit [63:0] x = {16'(die), 24'(row), 14'(word), 10'h2A5};
    return x ^ (x << 13) ^ 64'h5A5A_0F0F_3C3C_9696;
  endfunction

  function automatic FlashPage make_page(int die, int row, int sb, int n, bit [3:0] lost, bit [7:0] strength);
    FlashPage p = new();
    for (int w = 0; w < 512; w++) p.data[w] = pattern(die, row, w);
    for (int w = 0; w < 28; w++) p.spare[w] = pattern(die, row, 600 + w);
    p.spare[28] = {4'h0, 12'(sb), 32'(n), 16'h0777};
    p.spare[29] = {8'h00, 8'h00, 16'd4096, 32'(n)};
    p.spare[30] = {8{strength}};
    p.spare[31] = {8{~lost, lost}};
    return p;
  endfunction

  function automatic void put_page(int die, int row, FlashPage p);
    int block_key = die * 4096 + row / 64;
    flash[row_key(die, row)] = p;
    if (!highest_page.exists(block_key) || highest_page[block_key] < row % 64) highest_page[block_key] = row % 64;
  endfunction

  // bench copy of the tables

  int map_offset[int];
  int rm_sb[DIES][64];
  int rm_from[DIES][64];
  int rm_count[DIES];

  function automatic int remap_block(int sb, int die, int page);
    int block = sb;
    if (fault == "remap") return sb;
    for (int r = 0; r < rm_count[die]; r++)
      if (rm_sb[die][r] == sb && rm_from[die][r] <= page) block = 4032 + r;
    return block;
  endfunction

  function automatic int die_of(int sb, int n);
    return (n + (map_offset.exists(sb) ? map_offset[sb] : 0)) % 32;
  endfunction

  // pages 0 to written-1 of a superblock, at the blocks the bench tables give
  function automatic void preload(int sb, int written, bit [3:0] lost);
    for (int n = 0; n < written; n++) begin
      int die = die_of(sb, n);
      int row = remap_block(sb, die, n / 32) * 64 + n / 32;
      put_page(die, row, make_page(die, row, sb, n, lost, 8'h18));
    end
  endfunction

  // switch: slots, allocator, client port

  int owner[SLOTS];
  bit [63:0] pool_data[SLOTS][512];
  bit [63:0] pool_spare[SLOTS][32];
  int alloc_percent = 70;
  int req_ready_percent = 80;
  int free_ready_percent = 80;
  int rsp_error_slot = -1;
  int rsp_error_word = -1;
  int grants;

  typedef struct {
    longint due;
    bit [63:0] data;
    bit error;
  } response_t;

  response_t responses[$];
  longint last_due;

  initial for (int s = 0; s < SLOTS; s++) owner[s] = FREE;

  function automatic int free_count();
    int count = 0;
    for (int s = 0; s < SLOTS; s++) if (owner[s] == FREE) count++;
    return count;
  endfunction

  function automatic int random_free_slot();
    int list[$];
    for (int s = 0; s < SLOTS; s++) if (owner[s] == FREE) list.push_back(s);
    if (list.size() == 0) return -1;
    return list[$urandom % list.size()];
  endfunction

  function automatic void client_request();
    response_t r;
    bit offered = req_write && req_slot == offered_slot && offered_slot >= 0;
    if (req_slot >= SLOTS || (owner[req_slot] != ENGINE && !offered)) begin
      error($sformatf("client port %s of slot %0d word %0d%s, which the engine does not hold (owner %0d)",
                      req_write ? "write" : "read", req_slot, req_word, req_spare ? " (spare)" : "",
                      req_slot < SLOTS ? owner[req_slot] : -1));
      if (req_write) return;
    end
    if (req_write) begin
      if (req_spare) pool_spare[req_slot][req_word[4:0]] = req_wdata;
      else pool_data[req_slot][req_word] = req_wdata;
      return;
    end
    r.data = req_slot >= SLOTS ? 0 : req_spare ? pool_spare[req_slot][req_word[4:0]] : pool_data[req_slot][req_word];
    r.error = req_slot == rsp_error_slot && (req_spare ? 512 + req_word[4:0] : req_word) == rsp_error_word;
    r.due = cycle + 14 + ($urandom % 8);
    if (r.due <= last_due) r.due = last_due + 1;
    last_due = r.due;
    responses.push_back(r);
  endfunction

  // channels and targets

  int t_op[DIES];
  int t_row[DIES];
  int t_slot[DIES];
  int t_status[DIES];
  longint t_done_at[DIES];
  bit t_need_reset[DIES];
  bit t_need_recover[DIES];
  bit t_timed_out[DIES];
  int t_stale_row[DIES];
  int t_fill_row[DIES];
  bit t_suspended[DIES];
  int t_suspended_row[DIES];
  longint t_suspended_left[DIES];
  bit t_completing[DIES];
  int cq_target[8][$];
  int cq_status[8][$];
  int violations;
  int read_completions;
  int reads_cut;
  bit slot_programmed[SLOTS];
  bit slot_recording[SLOTS];
  bit slot_read_issued[SLOTS];
  int pages_lost_seen;
  int read_time_min = 300;
  int read_time_max = 700;
  int program_time = 1200;
  int erase_time = 2500;
  int cmd_ready_percent = 70;
  bit [7:0] prev_reset;

  // what a read put into a slot
  int slot_read_die[SLOTS];
  int slot_read_row[SLOTS];
  longint slot_read_done[SLOTS];
  bit slot_read_failed[SLOTS];
  bit [3:0] slot_read_past[SLOTS];
  int slot_read_flips[SLOTS];
  bit [31:0] slot_result[SLOTS];
  bit slot_decoded[SLOTS];

  // log of operations for the tests: op, die, row, slot, cycle
  typedef struct {
    int op;
    int die;
    int row;
    int slot;
    longint at;
  } operation_t;

  operation_t op_log[$];

  initial for (int d = 0; d < DIES; d++) begin
    t_op[d] = -1;
    t_need_reset[d] = 1;
    t_stale_row[d] = -1;
  end

  function automatic void violation(string message);
    violations++;
    error($sformatf("channel contract: %s", message));
  endfunction

  function automatic void fill_read(int die, int row, int slot);
    FlashPage p;
    bit marked = row % 64 < 2 && factory_mark.exists((die * 4096 + row / 64) * 2 + row % 64);
    int key = row_key(die, row);
    slot_read_past[slot] = read_past.exists(key) ? read_past[key] : 0;
    slot_read_flips[slot] = read_flips.exists(key) ? read_flips[key] : 0;
    slot_decoded[slot] = 0;
    if (flash.exists(key)) begin
      p = flash[key];
      for (int w = 0; w < 512; w++) pool_data[slot][w] = p.data[w];
      for (int w = 0; w < 32; w++) pool_spare[slot][w] = p.spare[w];
      // flips: one bit in each of the first words of every sector, more where the sector is past the limit
      for (int sector = 0; sector < 4; sector++) begin
        int count = slot_read_past[slot][sector] ? 40 : slot_read_flips[slot] / 4 + (sector < slot_read_flips[slot] % 4 ? 1 : 0);
        for (int i = 0; i < count; i++) pool_data[slot][128 * sector + i][i % 64] ^= 1'b1;
      end
    end else begin
      for (int w = 0; w < 512; w++) pool_data[slot][w] = '1;
      for (int w = 0; w < 32; w++) pool_spare[slot][w] = '1;
      if (marked) pool_data[slot][491][7:0] = 8'h00;
    end
  endfunction

  // content a client must find in the slot after the decoders
  function automatic bit slot_matches(int slot, bit decoded, output int word);
    int key = row_key(slot_read_die[slot], slot_read_row[slot]);
    word = -1;
    if (!flash.exists(key)) begin
      for (int w = 0; w < 512; w++)
        if (pool_data[slot][w] != '1 && !(w == 491 && slot_read_row[slot] % 64 < 2)) begin
          word = w;
          return 0;
        end
      return 1;
    end
    for (int w = 0; w < 512; w++) begin
      bit [63:0] expected_word = flash[key].data[w];
      int sector = w / 128;
      int i = w % 128;
      int count = slot_read_past[slot][sector] ? 40 : slot_read_flips[slot] / 4 + (sector < slot_read_flips[slot] % 4 ? 1 : 0);
      if ((!decoded || slot_read_past[slot][sector]) && i < count) expected_word[i % 64] ^= 1'b1;
      if (pool_data[slot][w] != expected_word) begin
        word = w;
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void command_taken(int c);
    int op = cmd_op[3*c +: 3];
    int target = cmd_target[2*c +: 2];
    int row = cmd_row[18*c +: 18];
    int slot = cmd_slot[6*c +: 6];
    int die = target * 8 + c;
    int block_key = die * 4096 + row / 64;
    operation_t entry;
    entry.op = op;
    entry.die = die;
    entry.row = row;
    entry.slot = slot;
    entry.at = cycle;
    op_log.push_back(entry);
    if (verbose) $display("%0d channel %0d target %0d op %0d row %0d (block %0d page %0d) slot %0d", cycle, c, target, op,
                          row, row / 64, row % 64, slot);
    if (cmd_strength[c]) violation($sformatf("cmd_strength of channel %0d is 1", c));
    if (t_op[die] >= 0 && !(op == OP_SUSPEND && t_op[die] == OP_ERASE))
      violation($sformatf("op %0d to die %0d while op %0d is under way", op, die, t_op[die]));
    if (t_need_reset[die] && op != OP_RESET) violation($sformatf("op %0d to die %0d before its first RESET", op, die));
    else if (t_need_recover[die] && op != OP_RESET)
      violation($sformatf("op %0d to die %0d before its RESET after %s", op, die,
                          t_timed_out[die] ? "a completion with status 2" : "a channel reset"));
    case (op)
      OP_PROGRAM: begin
        FlashPage p = new();
        if (slot >= SLOTS || owner[slot] != ENGINE) violation($sformatf("program of die %0d row %0d from slot %0d, not held by the engine", die, row, slot));
        if (flash.exists(row_key(die, row)) || (highest_page.exists(block_key) && highest_page[block_key] >= row % 64))
          violation($sformatf("program of die %0d block %0d page %0d out of order or twice", die, row / 64, row % 64));
        if (slot < SLOTS) begin
          for (int w = 0; w < 512; w++) p.data[w] = pool_data[slot][w];
          for (int w = 0; w < 28; w++) p.spare[w] = pattern(die, row, 900 + w);
          for (int w = 28; w < 32; w++) p.spare[w] = pool_spare[slot][w];
        end
        put_page(die, row, p);
        t_status[die] = program_status.exists(row_key(die, row)) ? program_status[row_key(die, row)] : 0;
        t_done_at[die] = cycle + program_time;
      end
      OP_READ: begin
        if (slot >= SLOTS || owner[slot] != ENGINE) violation($sformatf("read of die %0d row %0d into slot %0d, not held by the engine", die, row, slot));
        if (slot < SLOTS) begin
          slot_read_failed[slot] = 0;
          slot_decoded[slot] = 0;
          slot_read_done[slot] = 1 << 40;
          slot_read_issued[slot] = 1;
          slot_read_die[slot] = die;
          slot_read_row[slot] = row;
        end
        // a target left busy by a read that timed out still holds that read's page
        t_fill_row[die] = t_need_recover[die] && t_stale_row[die] >= 0 ? t_stale_row[die] : row;
        t_status[die] = read_status.exists(row_key(die, row)) ? read_status[row_key(die, row)] : 0;
        t_done_at[die] = cycle + random_range(read_time_min, read_time_max);
      end
      OP_ERASE: begin
        if (t_suspended[die]) violation($sformatf("erase of die %0d with an erase suspended", die));
        t_status[die] = erase_status.exists(row_key(die, row)) ? erase_status[row_key(die, row)] : 0;
        t_done_at[die] = cycle + erase_time;
        if (row % 64 != 0) violation($sformatf("erase of die %0d with row %0d", die, row));
      end
      OP_STATUS, OP_RESET: begin
        t_status[die] = stuck[die] ? 2 : 0;
        t_done_at[die] = cycle + (op == OP_RESET ? 100 : 20);
        if (op == OP_RESET) t_suspended[die] = 0;
      end
      OP_SUSPEND: begin
        if (t_op[die] != OP_ERASE) violation($sformatf("suspend of die %0d with no erase under way", die));
        else if (t_done_at[die] - cycle > 50) begin
          t_suspended[die] = 1;
          t_suspended_row[die] = t_row[die];
          t_suspended_left[die] = t_done_at[die] - cycle;
          t_status[die] = 3;
          t_done_at[die] = cycle + 50;
        end
        return;
      end
      OP_RESUME: begin
        if (!t_suspended[die]) violation($sformatf("resume of die %0d with no erase suspended", die));
        t_suspended[die] = 0;
        row = t_suspended_row[die];
        t_status[die] = erase_status.exists(row_key(die, row)) ? erase_status[row_key(die, row)] : 0;
        t_done_at[die] = cycle + t_suspended_left[die];
        op = OP_ERASE;
      end
      default: violation($sformatf("op %0d to die %0d", op, die));
    endcase
    t_op[die] = op;
    t_row[die] = row;
    t_slot[die] = slot;
  endfunction

  function automatic void operation_done(int die);
    int c = die % 8;
    int op = t_op[die];
    if (op == OP_READ && t_status[die] == 0 && t_slot[die] < SLOTS) fill_read(die, t_fill_row[die], t_slot[die]);
    if (op == OP_READ && t_slot[die] < SLOTS) slot_read_failed[t_slot[die]] = t_status[die] != 0;
    if (op == OP_ERASE && t_status[die] == 0) begin
      int block = t_row[die] / 64;
      for (int page = 0; page < 64; page++) flash.delete(row_key(die, block * 64 + page));
      highest_page.delete(die * 4096 + block);
    end
    if (op == OP_RESET && t_status[die] != 2) begin
      t_need_recover[die] = 0;
      t_need_reset[die] = 0;
      t_timed_out[die] = 0;
      t_stale_row[die] = -1;
    end
    // a status read ends the recovery of a channel reset, never that of a time-out
    if (op == OP_STATUS && t_status[die] != 2 && !t_timed_out[die]) t_need_recover[die] = 0;
    cq_target[c].push_back(die / 8);
    cq_status[c].push_back(t_status[die]);
    t_completing[die] = 1;
  endfunction

  function automatic void channels_step();
    for (int c = 0; c < 8; c++) begin
      if (channel_reset[c]) begin
        if (!prev_reset[c])
          for (int t = 0; t < 4; t++) begin
            int die = t * 8 + c;
            if (t_op[die] == OP_READ && !t_completing[die]) reads_cut++;
            // a program cut off leaves its page unknown, so it counts as written
            t_op[die] = -1;
            t_completing[die] = 0;
            t_need_recover[die] = 1;
            t_timed_out[die] = 0;
          end
        cq_target[c].delete();
        cq_status[c].delete();
        cmd_ready[c] <= 0;
        cpl_valid[c] <= 0;
        continue;
      end

      if (cmd_valid[c] && cmd_ready[c]) command_taken(c);
      if (cpl_valid[c] && cpl_ready[c]) begin
        int die = cq_target[c][0] * 8 + c;
        if (t_op[die] == OP_READ && t_slot[die] < SLOTS) slot_read_done[t_slot[die]] = cycle;
        if (t_op[die] == OP_READ) read_completions++;
        if (t_op[die] == OP_PROGRAM && t_status[die] == 0 && t_slot[die] < SLOTS) slot_programmed[t_slot[die]] = 1;
        // status 2 stands for a time-out, after which the target's state is unknown
        if (t_op[die] != OP_RESET && cq_status[c][0] == 2) begin
          t_need_recover[die] = 1;
          t_timed_out[die] = 1;
          if (t_op[die] == OP_READ) t_stale_row[die] = t_row[die];
        end
        t_op[die] = -1;
        t_completing[die] = 0;
        void'(cq_target[c].pop_front());
        void'(cq_status[c].pop_front());
      end else if (cpl_ready[c] && !cpl_valid[c]) violation($sformatf("cpl_ready of channel %0d without a completion", c));

      for (int t = 0; t < 4; t++) begin
        int die = t * 8 + c;
        if (t_op[die] >= 0 && !t_completing[die] && cycle >= t_done_at[die]) operation_done(die);
      end
      cpl_valid[c] <= cq_target[c].size() > 0;
      if (cq_target[c].size() > 0) begin
        cpl_target[2*c +: 2] <= 2'(cq_target[c][0]);
        cpl_status[2*c +: 2] <= 2'(cq_status[c][0]);
      end
      cmd_ready[c] <= ($urandom % 100) < cmd_ready_percent;
    end
    prev_reset = channel_reset;
  endfunction

  // decoders

  typedef struct {
    int slot;
    longint due;
  } decode_t;

  decode_t decoding[$];
  int decode_time_min = 100;
  int decode_time_max = 600;
  int dec_ready_percent = 70;
  int decoder_limit = 2;
  bit [5:0] result_slots[$];
  bit [31:0] result_values[$];
  int decodes;
  int spurious_sent;

  function automatic bit [31:0] decode_slot(int slot);
    bit [7:0] strength = 0;
    bit undecided = 0;
    bit [31:0] result = 0;
    bit [3:0] lost = 0;
    int total = 0;
    int highest = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      int ones = 0;
      for (int b = 0; b < 8; b++) ones += pool_spare[slot][30][8 * b + bit_index];
      if (ones == 4) undecided = 1;
      strength[bit_index] = ones >= 5;
    end
    if (!undecided && strength == 8'hFF) return 32'h1;
    if (undecided || strength != 8'h18) return 32'h2;
    for (int i = 0; i < 4; i++) begin
      int ones = 0;
      for (int b = 0; b < 8; b++) ones += pool_spare[slot][31][8 * b + i];
      lost[i] = ones >= 4;
    end
    for (int sector = 0; sector < 4; sector++) begin
      int count = slot_read_flips[slot] / 4 + (sector < slot_read_flips[slot] % 4 ? 1 : 0);
      if (slot_read_past[slot][sector]) continue;
      for (int i = 0; i < count; i++) pool_data[slot][128 * sector + i][i % 64] ^= 1'b1;
      total += count;
      if (count > highest) highest = count;
    end
    slot_decoded[slot] = 1;
    result[7:4] = slot_read_past[slot];
    result[11:8] = lost;
    result[23:16] = 8'(total);
    result[31:24] = 8'(highest);
    return result;
  endfunction

  function automatic void decoders_step();
    if (dec_valid && dec_ready) begin
      decode_t d;
      decodes++;
      if (dec_slot >= SLOTS || owner[dec_slot] != ENGINE) error($sformatf("decode of slot %0d, not held by the engine", dec_slot));
      else if (slot_read_failed[dec_slot]) error($sformatf("decode of slot %0d, whose read failed", dec_slot));
      else if (cycle - slot_read_done[dec_slot] < 21)
        error($sformatf("decode of slot %0d %0d cycles after its read completed, the pool needs 21", dec_slot, cycle - slot_read_done[dec_slot]));
      foreach (decoding[i]) if (decoding[i].slot == dec_slot) error($sformatf("slot %0d sent to the decoders twice", dec_slot));
      d.slot = dec_slot;
      d.due = cycle + random_range(decode_time_min, decode_time_max);
      decoding.push_back(d);
    end
    for (int i = 0; i < decoding.size(); i++)
      if (decoding[i].due <= cycle) begin
        int slot = decoding[i].slot;
        result_slots.push_back(slot);
        result_values.push_back(decode_slot(slot));
        decoding.delete(i);
        break;
      end
    if (res_valid && res_ready) begin
      void'(result_slots.pop_front());
      void'(result_values.pop_front());
    end else if (res_ready && !res_valid) error("res_ready without a result");
    res_valid <= result_slots.size() > 0;
    if (result_slots.size() > 0) begin
      res_slot <= result_slots[0];
      res_status <= result_values[0];
    end
    dec_ready <= decoding.size() < decoder_limit && ($urandom % 100) < dec_ready_percent;
  endfunction

  // read clients

  typedef struct {
    int sb;
    int page;
    int tag;
  } read_t;

  read_t client_queue[2][$];
  read_t in_flight[2][16];
  bit tag_busy[2][16];
  int held[2];
  int share[2] = '{6, 2};
  int peak_held[2];
  int results[2];
  int failed_results[2];
  int erased_results[2];
  int unread_results[2];
  longint last_take[2];
  int hold_min = 20;
  int hold_max = 400;
  int done_ready_percent = 70;
  bit keep_slots[2];
  int returned_from[SLOTS];
  int kept_slots[2][$];

  typedef struct {
    int slot;
    longint at;
  } return_t;

  return_t returns[2][$];
  bit [31:0] last_status[2];
  int last_slot[2];

  function automatic void client_result(int k, int tag, int slot, int die, int block_page, bit [31:0] status);
    read_t q;
    int expected_die, expected_row, word;
    string name = k == 0 ? "playback" : "scrub";
    results[k]++;
    if (!tag_busy[k][tag]) begin
      error($sformatf("%s result with tag %0d, which no request of it holds", name, tag));
      return;
    end
    q = in_flight[k][tag];
    tag_busy[k][tag] = 0;
    if (slot >= SLOTS || owner[slot] != ENGINE) begin
      error($sformatf("%s result in slot %0d, which the engine does not hold", name, slot));
      return;
    end
    owner[slot] = k == 0 ? PLAYBACK : SCRUB;
    last_status[k] = status;
    last_slot[k] = slot;
    if (!slot_read_issued[slot] || slot_read_done[slot] == 1 << 40) begin
      unread_results[k]++;
      check(status == 32'h3, $sformatf("%s result 0x%08h for superblock %0d page %0d, whose read never completed", name, status, q.sb, q.page));
      if (keep_slots[k]) kept_slots[k].push_back(slot);
      else returns[k].push_back('{slot, cycle + random_range(hold_min, hold_max)});
      return;
    end
    expected_die = die_of(q.sb, q.page);
    expected_row = remap_block(q.sb, expected_die, q.page / 32) * 64 + q.page / 32;
    check(die == expected_die && block_page == q.page / 32,
          $sformatf("%s result of superblock %0d page %0d gives die %0d page %0d, expected die %0d page %0d",
                    name, q.sb, q.page, die, block_page, expected_die, q.page / 32));
    check(slot_read_die[slot] == expected_die && slot_read_row[slot] == expected_row,
          $sformatf("%s superblock %0d page %0d read from die %0d row %0d (block %0d), expected die %0d row %0d (block %0d)",
                    name, q.sb, q.page, slot_read_die[slot], slot_read_row[slot], slot_read_row[slot] / 64,
                    expected_die, expected_row, expected_row / 64));
    if (slot_read_failed[slot]) begin
      failed_results[k]++;
      check(status == 32'h3, $sformatf("%s result of a failed read is 0x%08h", name, status));
    end else begin
      check(slot_decoded[slot] || status == 32'h1 || status == 32'h2, $sformatf("%s result of slot %0d, which was never decoded", name, slot));
      check(status == slot_result[slot], $sformatf("%s result 0x%08h, the decoder gave 0x%08h", name, status, slot_result[slot]));
      if (status[1:0] == 1) erased_results[k]++;
      if (status[1:0] == 0 && !slot_matches(slot, 1, word))
        error($sformatf("%s superblock %0d page %0d: slot %0d word %0d is not the page", name, q.sb, q.page, slot, word));
    end
    if (keep_slots[k]) kept_slots[k].push_back(slot);
    else returns[k].push_back('{slot, cycle + random_range(hold_min, hold_max)});
  endfunction

  function automatic void clients_step();
    // requests
    for (int k = 0; k < 2; k++) begin
      bit valid = k == 0 ? pb_rd_valid : sc_rd_valid;
      bit ready = k == 0 ? pb_rd_ready : sc_rd_ready;
      if (valid && ready) begin
        read_t q = client_queue[k][0];
        void'(client_queue[k].pop_front());
        in_flight[k][q.tag] = q;
        last_take[k] = cycle;
        tag_busy[k][q.tag] = 1;
        held[k]++;
        if (held[k] > peak_held[k]) peak_held[k] = held[k];
        if (held[k] > share[k]) error($sformatf("client %0d has %0d requests or slots, its share is %0d", k, held[k], share[k]));
      end else if (ready && !valid) error($sformatf("rd_ready of client %0d without a request", k));
    end
    if (pb_done_valid && pb_done_ready) client_result(0, pb_done_tag, pb_done_slot, pb_done_die, pb_done_block_page, pb_done_status);
    if (sc_done_valid && sc_done_ready) client_result(1, sc_done_tag, sc_done_slot, sc_done_die, sc_done_block_page, sc_done_status);

    // returns
    if (pb_ret_valid && pb_ret_ready) client_return(0, pb_ret_slot);
    if (sc_ret_valid && sc_ret_ready) client_return(1, sc_ret_slot);

    // drive
    for (int k = 0; k < 2; k++) begin
      bit valid = k == 0 ? pb_rd_valid : sc_rd_valid;
      bit ready = k == 0 ? pb_rd_ready : sc_rd_ready;
      bit ret_busy = k == 0 ? pb_ret_valid && !pb_ret_ready : sc_ret_valid && !sc_ret_ready;
      bit next_valid = client_queue[k].size() > 0 && !tag_busy[k][client_queue[k][0].tag];
      bit next_ret = returns[k].size() > 0 && returns[k][0].at <= cycle;
      if (k == 0) begin
        if (!(valid && !ready)) begin
          pb_rd_valid <= next_valid;
          if (next_valid) begin
            pb_rd_superblock <= 12'(client_queue[0][0].sb);
            pb_rd_page <= 11'(client_queue[0][0].page);
            pb_rd_tag <= 4'(client_queue[0][0].tag);
          end
        end
        if (!ret_busy) begin
          pb_ret_valid <= next_ret;
          if (next_ret) begin
            pb_ret_slot <= 6'(returns[0][0].slot);
            void'(returns[0].pop_front());
          end
        end
        pb_done_ready <= ($urandom % 100) < done_ready_percent;
      end else begin
        if (!(valid && !ready)) begin
          sc_rd_valid <= next_valid;
          if (next_valid) begin
            sc_rd_superblock <= 12'(client_queue[1][0].sb);
            sc_rd_page <= 11'(client_queue[1][0].page);
            sc_rd_tag <= 4'(client_queue[1][0].tag);
          end
        end
        if (!ret_busy) begin
          sc_ret_valid <= next_ret;
          if (next_ret) begin
            sc_ret_slot <= 6'(returns[1][0].slot);
            void'(returns[1].pop_front());
          end
        end
        sc_done_ready <= ($urandom % 100) < done_ready_percent;
      end
    end
  endfunction

  function automatic void client_return(int k, int slot);
    if (slot < SLOTS && owner[slot] == (k == 0 ? PLAYBACK : SCRUB)) begin
      owner[slot] = ENGINE;
      returned_from[slot] = k;
    end else if (verbose) $display("%0d client %0d returns slot %0d, which it does not hold", cycle, k, slot);
  endfunction

  // recording pages

  int offered_slot = -1;
  int page_queue_stream[$];
  int record_slots[$];

  function automatic void pages_step();
    if (page_valid && page_ready) begin
      owner[page_slot] = ENGINE;
      slot_recording[page_slot] = 1;
      slot_programmed[page_slot] = 0;
      record_slots.push_back(page_slot);
      page_valid <= 0;
      offered_slot = -1;
    end else if (page_ready && !page_valid) error("page_ready without a page");
    if (offered_slot < 0 && page_queue_stream.size() > 0 && !(page_valid && !page_ready)) begin
      int slot = random_free_slot();
      if (slot >= 0) begin
        owner[slot] = OFFERED;
        for (int w = 0; w < 512; w++) pool_data[slot][w] = pattern(99, slot, w + 1000 * grants);
        offered_slot = slot;
        page_valid <= 1;
        page_slot <= 6'(slot);
        page_stream <= 4'(page_queue_stream.pop_front());
        page_words <= 11'd1024;
      end
    end
    close_ready <= close_valid && !close_ready;
  endfunction

  // relocation port, driven by the tests

  bit rl_taken;
  bit rl_finished;
  bit [1:0] rl_result;

  // one cycle

  bit reg_done;
  bit [32:0] reg_answer;
  bit hold_alloc, hold_free, hold_req, hold_dec;
  bit [5:0] held_free, held_dec;
  bit [80:0] held_req;
  bit [7:0] hold_cmd;
  bit [28:0] held_cmd[8];

  function automatic void step();
    cycle++;
    if (rst) begin
      if (cycle > 3) begin
        if (page_ready || close_valid || free_valid || alloc_valid || req_valid || pb_rd_ready || pb_done_valid ||
            pb_ret_ready || sc_rd_ready || sc_done_valid || sc_ret_ready || dec_valid || res_ready || rl_ready ||
            rl_done_valid || cmd_valid != 0 || cpl_ready != 0)
          error("a ready or valid output is high while the engine is in reset");
      end
      alloc_ready <= 0;
      free_ready <= 0;
      req_ready <= 0;
      rsp_valid <= 0;
      cmd_ready <= 0;
      cpl_valid <= 0;
      dec_ready <= 0;
      res_valid <= 0;
      page_valid <= 0;
      pb_rd_valid <= 0;
      sc_rd_valid <= 0;
      pb_ret_valid <= 0;
      sc_ret_valid <= 0;
      pb_done_ready <= 0;
      sc_done_ready <= 0;
      close_ready <= 0;
      hold_alloc = 0;
      hold_free = 0;
      hold_req = 0;
      hold_dec = 0;
      hold_cmd = 0;
      return;
    end

    // held outputs
    if (hold_alloc && !alloc_valid) error("alloc_valid dropped before alloc_ready");
    if (hold_free && !(free_valid && free_slot == held_free)) error("free request changed before free_ready");
    if (hold_req && !(req_valid && {req_write, req_spare, req_slot, req_word, req_wdata} == held_req))
      error($sformatf("client request changed before req_ready: write %0d spare %0d slot %0d word %0d data %h, now valid %0d write %0d spare %0d slot %0d word %0d data %h",
                      held_req[80], held_req[79], held_req[78:73], held_req[72:64], held_req[63:0], req_valid, req_write, req_spare,
                      req_slot, req_word, req_wdata));
    if (hold_dec && !(dec_valid && dec_slot == held_dec)) error("decode request changed before dec_ready");
    for (int c = 0; c < 8; c++) begin
      bit [28:0] command = {cmd_op[3*c +: 3], cmd_target[2*c +: 2], cmd_row[18*c +: 18], cmd_slot[6*c +: 6]};
      if (hold_cmd[c] && !channel_reset[c] && !(cmd_valid[c] && command == held_cmd[c]))
        error($sformatf("command of channel %0d changed before cmd_ready", c));
      hold_cmd[c] = cmd_valid[c] && !cmd_ready[c] && !channel_reset[c];
      held_cmd[c] = command;
    end
    hold_alloc = alloc_valid && !alloc_ready;
    hold_free = free_valid && !free_ready;
    held_free = free_slot;
    hold_req = req_valid && !req_ready;
    held_req = {req_write, req_spare, req_slot, req_word, req_wdata};
    hold_dec = dec_valid && !dec_ready;
    held_dec = dec_slot;

    if (reg_valid && reg_ready) begin
      reg_done = 1;
      reg_answer = reg_response;
    end else if (reg_ready) error("reg_ready without a request");

    if (rl_valid && rl_ready) begin
      rl_taken = 1;
      if (rl_op == 1 && rl_slot < SLOTS && owner[rl_slot] == SCRUB) begin
        owner[rl_slot] = ENGINE;
        returned_from[rl_slot] = 1;
      end
    end
    if (rl_done_valid) begin
      if (!rl_taken && !(rl_valid && rl_ready)) error("rl_done_valid with no operation taken");
      rl_finished = 1;
      rl_result = rl_done_status;
    end
    if (rl_ready && rl_taken && !(rl_valid && rl_ready)) error("rl_ready between an operation's take and its done");

    // allocator; a slot is set aside when its grant is driven
    if (alloc_valid && alloc_ready) begin
      owner[alloc_slot] = ENGINE;
      slot_read_issued[alloc_slot] = 0;
      grants++;
      alloc_ready <= 0;
    end else if (alloc_ready) begin
      error("alloc_valid low in the cycle of alloc_ready");
      owner[alloc_slot] = FREE;
      alloc_ready <= 0;
    end else if (alloc_valid && ($urandom % 100) < alloc_percent) begin
      int slot = random_free_slot();
      if (slot >= 0) begin
        owner[slot] = RESERVED;
        alloc_slot <= 6'(slot);
        alloc_ready <= 1;
      end
    end

    // slot returns to the free list
    if (free_valid && free_ready) begin
      if (free_slot >= SLOTS || owner[free_slot] != ENGINE)
        error($sformatf("free of slot %0d, which the engine does not hold (owner %0d)", free_slot, free_slot < SLOTS ? owner[free_slot] : -1));
      else begin
        if (slot_recording[free_slot] && !slot_programmed[free_slot]) pages_lost_seen++;
        slot_recording[free_slot] = 0;
        slot_programmed[free_slot] = 0;
        owner[free_slot] = FREE;
        if (returned_from[free_slot] >= 0) held[returned_from[free_slot]]--;
        returned_from[free_slot] = -1;
      end
    end
    free_ready <= ($urandom % 100) < free_ready_percent;

    // client port
    if (req_valid && req_ready) client_request();
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      rsp_valid <= 1;
      rsp_data <= responses[0].data;
      rsp_error <= responses[0].error;
      void'(responses.pop_front());
    end else begin
      rsp_valid <= 0;
      rsp_error <= 0;
    end
    req_ready <= ($urandom % 100) < req_ready_percent;

    channels_step();
    if (res_valid && res_ready && res_slot < SLOTS) slot_result[res_slot] = res_status;
    decoders_step();
    clients_step();
    pages_step();
  endfunction

  initial for (int s = 0; s < SLOTS; s++) returned_from[s] = -1;

  always @(posedge clk) step();

  // the switch, channels and decoders are reset with the engine
  function automatic void standins_reset();
    for (int s = 0; s < SLOTS; s++) begin
      owner[s] = FREE;
      returned_from[s] = -1;
    end
    responses.delete();
    for (int d = 0; d < DIES; d++) begin
      t_op[d] = -1;
      t_completing[d] = 0;
      t_need_recover[d] = 0;
      t_timed_out[d] = 0;
      t_stale_row[d] = -1;
    end
    for (int c = 0; c < 8; c++) begin
      cq_target[c].delete();
      cq_status[c].delete();
    end
    decoding.delete();
    result_slots.delete();
    result_values.delete();
    for (int k = 0; k < 2; k++) begin
      client_queue[k].delete();
      returns[k].delete();
      kept_slots[k].delete();
      held[k] = 0;
      for (int t = 0; t < 16; t++) tag_busy[k][t] = 0;
    end
    page_queue_stream.delete();
    offered_slot = -1;
    for (int d = 0; d < DIES; d++) rm_count[d] = 0;
    map_offset.delete();
  endfunction

  // The test class writes drive_* and this process passes them to the unit 1 ns after the falling
  // edge, because Verilator does not update logic that depends on a variable a class method writes.
  bit drive_reg_valid;
  bit [48:0] drive_reg_request;
  bit drive_rst = 1;
  bit [7:0] drive_channel_reset;
  bit drive_rl_valid;
  bit [1:0] drive_rl_op;
  bit [4:0] drive_rl_die;
  bit [11:0] drive_rl_superblock;
  bit [5:0] drive_rl_block_page;
  bit [5:0] drive_rl_slot;
  bit [3:0] drive_rl_lost;

  always @(negedge clk) begin
    #1;
    reg_valid = drive_reg_valid;
    reg_request = drive_reg_request;
    rst = drive_rst;
    channel_reset = drive_channel_reset;
    rl_valid = drive_rl_valid;
    rl_op = drive_rl_op;
    rl_die = drive_rl_die;
    rl_superblock = drive_rl_superblock;
    rl_block_page = drive_rl_block_page;
    rl_slot = drive_rl_slot;
    rl_lost = drive_rl_lost;
  end

  // the test side is a class, whose tasks Verilator keeps out of line, which keeps the C++ of
  // the bench small enough to compile in seconds
  class Bench;

  // register and relocation access from the tests

  task automatic reg_access(bit write, int address, bit [31:0] data, output bit failed, output bit [31:0] rdata);
    longint start = cycle;
    @(negedge clk);
    drive_reg_request = {write, 16'(address), data};
    drive_reg_valid = 1;
    reg_done = 0;
    while (!reg_done && cycle - start < 20000) @(negedge clk);
    drive_reg_valid = 0;
    if (!reg_done) begin
      error($sformatf("no answer to the %s of 0x%04h", write ? "write" : "read", address));
      failed = 1;
      rdata = 0;
      return;
    end
    failed = reg_answer[32];
    rdata = reg_answer[31:0];
  endtask

  task automatic reg_write(int offset, bit [31:0] data);
    bit failed;
    bit [31:0] rdata;
    reg_access(1, BASE + offset, data, failed, rdata);
    check(!failed, $sformatf("write of 0x%08h to offset 0x%02h answered with an error", data, offset));
  endtask

  task automatic reg_read(int offset, output bit [31:0] data);
    bit failed;
    reg_access(0, BASE + offset, 0, failed, data);
    check(!failed, $sformatf("read of offset 0x%02h answered with an error", offset));
  endtask

  task automatic reg_expect(int offset, bit [31:0] expected_value, bit [31:0] mask, string name);
    bit [31:0] data;
    reg_read(offset, data);
    check((data & mask) == (expected_value & mask),
          $sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected_value, mask));
  endtask

  task automatic reg_expect_error(bit write, int offset, bit [31:0] data, string name);
    bit failed;
    bit [31:0] rdata;
    reg_access(write, BASE + offset, data, failed, rdata);
    check(failed, $sformatf("%s of offset 0x%02h answered without an error", name, offset));
  endtask

  task automatic relocate(int op, int die, int sb, int k, int slot, bit [3:0] lost, output int status);
    longint start = cycle;
    @(negedge clk);
    drive_rl_op = 2'(op);
    drive_rl_die = 5'(die);
    drive_rl_superblock = 12'(sb);
    drive_rl_block_page = 6'(k);
    drive_rl_slot = 6'(slot);
    drive_rl_lost = lost;
    drive_rl_valid = 1;
    rl_taken = 0;
    rl_finished = 0;
    while (!rl_taken && !rl_finished && cycle - start < 200000) @(negedge clk);
    drive_rl_valid = 0;
    while (!rl_finished && cycle - start < 400000) @(negedge clk);
    if (!rl_finished) begin
      error($sformatf("relocation op %0d of die %0d superblock %0d not finished", op, die, sb));
      status = -1;
    end else status = rl_result;
    rl_taken = 0;
    if (verbose) $display("%0d relocation op %0d die %0d superblock %0d page %0d: status %0d", cycle, op, die, sb, k, status);
  endtask

  // waits, tables and requests of the tests

  task automatic wait_recovered(longint limit);
    bit [31:0] status;
    longint start = cycle;
    forever begin
      reg_read(STATUS, status);
      if (!status[11]) break;
      if (cycle - start > limit) begin
        error($sformatf("STATUS bit 11 still set after %0d cycles", limit));
        break;
      end
      repeat (200) @(posedge clk);
    end
  endtask

  task automatic table_write(int table_number, int index, bit [31:0] data);
    reg_write(TABLE_ADDRESS, (table_number << 12) | index);
    reg_write(TABLE_DATA, data);
  endtask

  task automatic table_read(int table_number, int index, output bit [31:0] data);
    reg_write(TABLE_ADDRESS, (table_number << 12) | index);
    reg_read(TABLE_DATA, data);
  endtask

  task automatic map_superblock(int sb, int offset, int file);
    map_offset[sb] = offset;
    table_write(0, sb, (1 << 31) | (offset << 16) | file);
  endtask

  task automatic remap_entry(int die, int r, int sb, int from);
    rm_sb[die][r] = sb;
    rm_from[die][r] = from;
    table_write(1, die * 64 + r, (from << 12) | sb);
  endtask

  task automatic replacement_count(int die, int count);
    rm_count[die] = count > 64 ? 64 : count;
    table_write(2, die, count);
  endtask

  int tag_next[2];

  function automatic void request(int k, int sb, int page);
    read_t q;
    q.sb = sb;
    q.page = page;
    q.tag = k == 0 ? tag_next[0] % 8 : tag_next[1] % 2;
    tag_next[k]++;
    client_queue[k].push_back(q);
  endfunction

  function automatic bit clients_idle();
    for (int k = 0; k < 2; k++) begin
      if (client_queue[k].size() > 0 || returns[k].size() > 0) return 0;
      for (int t = 0; t < 16; t++) if (tag_busy[k][t]) return 0;
    end
    return !pb_rd_valid && !sc_rd_valid && !pb_ret_valid && !sc_ret_valid;
  endfunction

  function automatic int engine_slots();
    int count = 0;
    for (int s = 0; s < SLOTS; s++) if (owner[s] == ENGINE) count++;
    return count;
  endfunction

  task automatic wait_clients(longint limit);
    longint start = cycle;
    while (!(clients_idle() && engine_slots() == 0) && cycle - start < limit) @(posedge clk);
    if (!clients_idle() || engine_slots() != 0)
      error($sformatf("reads not finished after %0d cycles: queued %0d + %0d, %0d slots with the engine",
                      limit, client_queue[0].size(), client_queue[1].size(), engine_slots()));
    repeat (50) @(posedge clk);
  endtask

  function automatic int count_ops_any_row(int op, int die, longint since);
    int count = 0;
    foreach (op_log[i]) if (op_log[i].op == op && op_log[i].die == die && op_log[i].at >= since) count++;
    return count;
  endfunction

  function automatic int count_ops(int op, int die, int row, longint since);
    int count = 0;
    foreach (op_log[i]) if (op_log[i].op == op && op_log[i].die == die && op_log[i].row == row && op_log[i].at >= since) count++;
    return count;
  endfunction

  task automatic check_no_slots();
    for (int s = 0; s < SLOTS; s++)
      if (owner[s] != FREE) error($sformatf("slot %0d still held at the end (owner %0d)", s, owner[s]));
    check(violations == 0, $sformatf("%0d channel contract violations", violations));
  endtask

  function automatic void summary();
    $display("figure %0d cycles, %0d + %0d results (%0d + %0d failed reads, %0d + %0d ended unread, %0d + %0d erased), %0d decodes, %0d slot grants, peak slots playback %0d scrub %0d",
             cycle, results[0], results[1], failed_results[0], failed_results[1], unread_results[0], unread_results[1],
             erased_results[0], erased_results[1],
             decodes, grants, peak_held[0], peak_held[1]);
  endfunction

  `include "tests.svh"
  endclass

  Bench bench = new();

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "reads";
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    drive_rst = 0;
    repeat (5) @(posedge clk);
    bench.run_test(test_name);
    bench.summary();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $display("FAIL %s", test_name);
      $fatal(1, "test failed");
    end
  end

  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 8000000;
    wait (cycle >= limit);
    $display("FAIL %s (time-out after %0d cycles)", test_name, limit);
    $fatal(1, "time-out");
  end
endmodule
