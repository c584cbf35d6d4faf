`timescale 1ns/1ps

module tb_file_engine;
  import standins::*;

  parameter ERASE_SUSPEND = 0;
  parameter ERASE_AHEAD = 0;

  localparam int BASE = 'h2000;
  localparam int CONTROL = 'h00;
  localparam int STATUS = 'h04;
  localparam int STREAM = 'h10;
  localparam int CLOSE = 'h60;
  localparam int PAGES_PROGRAMMED = 'h64;
  localparam int PROGRAM_FAILURES = 'h68;
  localparam int ERASE_FAILURES = 'h6C;
  localparam int WRITE_COUNT = 'h70;
  localparam int NEXT_SUPERBLOCK = 'h74;
  localparam int PEAK_QUEUED = 'h78;
  localparam int CLOSING = 'h7C;
  localparam int PAGES_DROPPED = 'h80;
  localparam int TABLE_ADDRESS = 'h84;
  localparam int TABLE_DATA = 'h88;
  localparam int DIES_STOPPED = 'h8C;
  localparam int DIES_FAILED = 'hC4;

  bit clk;
  bit rst = 1;
  always #5 clk = ~clk;

  // engine ports
  bit         page_valid;
  bit [3:0]   page_stream;
  bit [5:0]   page_slot;
  bit [10:0]  page_words;
  wire        page_ready;
  wire        close_valid;
  bit         close_ready;
  wire [3:0]  close_stream;
  wire        free_valid;
  bit         free_ready;
  wire [5:0]  free_slot;
  wire        req_valid;
  bit         req_ready;
  wire        req_write;
  wire        req_spare;
  wire [5:0]  req_slot;
  wire [8:0]  req_word;
  wire [63:0] req_wdata;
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

  // read part, tied idle
  wire        alloc_valid;
  bit         alloc_ready;
  bit  [5:0]  alloc_slot;
  bit         rsp_valid;
  bit  [63:0] rsp_data;
  bit         rsp_error;
  bit         pb_rd_valid, sc_rd_valid;
  wire        pb_rd_ready, sc_rd_ready;
  bit  [11:0] pb_rd_superblock, sc_rd_superblock;
  bit  [10:0] pb_rd_page, sc_rd_page;
  bit  [3:0]  pb_rd_tag, sc_rd_tag;
  wire        pb_done_valid, sc_done_valid;
  bit         pb_done_ready, sc_done_ready;
  wire [3:0]  pb_done_tag, sc_done_tag;
  wire [5:0]  pb_done_slot, sc_done_slot;
  wire [4:0]  pb_done_die, sc_done_die;
  wire [5:0]  pb_done_block_page, sc_done_block_page;
  wire [31:0] pb_done_status, sc_done_status;
  bit         pb_ret_valid, sc_ret_valid;
  wire        pb_ret_ready, sc_ret_ready;
  bit  [5:0]  pb_ret_slot, sc_ret_slot;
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
  bit  [5:0]  rl_block_page, rl_slot;
  bit  [3:0]  rl_lost;
  wire        rl_done_valid;
  wire [1:0]  rl_done_status;

  file_engine #(.ERASE_SUSPEND(ERASE_SUSPEND), .ERASE_AHEAD(ERASE_AHEAD)) dut (.*);

  SlotPool pool = new();
  ChannelSet chans = new();
  longint cycle;
  int fault;
  string test_name;

  // reference model of placement

  typedef struct {
    int stream, file, seq, sb, n, offset, die, words;
    bit last, dropped, done;
    longint taken_at, done_at;
    bit [63:0] word[4];
  } page_t;

  page_t pages[$];
  int slot_page[SLOTS];
  bit slot_inflight[SLOTS];

  bit m_record[STREAMS];
  int m_file[STREAMS];
  bit m_open[STREAMS];
  int m_sb[STREAMS];
  int m_offset[STREAMS];
  int m_n[STREAMS];
  int m_seq[STREAMS];
  bit m_closing[STREAMS];
  int last_stream = 0;
  int last_sb = -1;
  int last_n = 0;
  int last_offset = 0;
  int m_next_sb = 4;
  int m_write_count = 0;
  int m_programmed, m_program_failures, m_erase_failures, m_dropped;
  int m_table_address;
  bit m_control;
  int peak_engine_slots;
  bit [31:0] m_dies_stopped;
  int opens;
  int sb_offset[int];
  int sb_file[int];
  bit [31:0] sb_used[int];
  int erase_passes_of_block[int];

  // erases ahead: superblocks whose block of a die is erased and not yet programmed
  bit ahead_erased[DIES][int];
  int ahead_pending[DIES] = '{default: -1};
  int ahead_erases, ahead_failures, ahead_first_pages, queued_erases;

  int rm_sb[DIES][64];
  int rm_from[DIES][64];
  int rm_count[DIES];

  // commands taken and completions, in order
  typedef struct {
    int kind, die, op, row, status;
    longint at;
  } channel_record_t;

  channel_record_t channel_log[$];

  initial for (int s = 0; s < SLOTS; s++) slot_page[s] = -1;

  function automatic int next_die_of_last();
    if (last_sb >= 0 && m_open[last_stream] && m_sb[last_stream] == last_sb)
      return (m_n[last_stream] + m_offset[last_stream]) % 32;
    return (last_n + last_offset) % 32;
  endfunction

  function automatic void close_superblock(int s);
    if (!m_open[s]) return;
    m_open[s] = 0;
    if (m_sb[s] == last_sb) last_n = m_n[s];
  endfunction

  function automatic void open_superblock(int s);
    bit [31:0] used = 0;
    int from = next_die_of_last();
    int offset = -1;
    for (int t = 0; t < STREAMS; t++)
      if (m_open[t]) used[(m_n[t] + m_offset[t]) % 32] = 1;
    for (int k = 1; k <= 32; k++) begin
      int die = (from + k) % 32;
      if (!used[die]) begin
        offset = die;
        break;
      end
    end
    if (offset < 0) error("model: no free offset");
    m_open[s] = 1;
    m_sb[s] = m_next_sb;
    m_offset[s] = offset;
    m_n[s] = 0;
    sb_offset[m_next_sb] = offset;
    sb_file[m_next_sb] = m_file[s];
    sb_used[m_next_sb] = used;
    last_stream = s;
    last_sb = m_next_sb;
    last_offset = offset;
    m_next_sb++;
    opens++;
  endfunction

  function automatic int remap_block(int sb, int die, int page);
    int block = sb;
    for (int r = 0; r < rm_count[die]; r++)
      if (rm_sb[die][r] == sb && rm_from[die][r] <= page) block = 4032 + r;
    return block;
  endfunction

  function automatic void remap_add(int die, int sb, int page);
    if (rm_count[die] >= 64) begin
      m_dies_stopped[die] = 1;
      return;
    end
    rm_sb[die][rm_count[die]] = sb;
    rm_from[die][rm_count[die]] = page;
    rm_count[die]++;
  endfunction

  function automatic void take_page(int slot, int s, int words);
    page_t p;
    p.stream = s;
    p.words = words;
    p.file = m_file[s];
    p.taken_at = cycle;
    if (slot_page[slot] >= 0) error($sformatf("slot %0d taken while it still holds a page", slot));
    if (!m_record[s]) begin
      p.dropped = 1;
      m_dropped++;
      pages.push_back(p);
      slot_page[slot] = pages.size() - 1;
      return;
    end
    if (!m_open[s]) open_superblock(s);
    p.sb = m_sb[s];
    p.n = m_n[s];
    p.offset = m_offset[s];
    p.seq = m_seq[s];
    p.die = fault == 1 ? p.n % 32 : (p.n + p.offset) % 32;
    p.last = m_closing[s] && words < 1024;
    p.word[0] = {4'h0, 12'(p.sb), 32'(p.seq), 16'(p.file)};
    p.word[1] = {8'h00, 7'h00, p.last, 16'(words * 4), 32'(m_write_count)};
    p.word[2] = 64'h1818181818181818;
    p.word[3] = 64'hF0F0F0F0F0F0F0F0;
    for (int w = 0; w < 4; w++) begin
      if (!pool.written[slot][w])
        error($sformatf("stream %0d seq %0d taken before spare word %0d of slot %0d was written", s, p.seq, 28 + w, slot));
      else if (pool.spare[slot][w] != p.word[w])
        error($sformatf("stream %0d seq %0d spare word %0d is %h, expected %h", s, p.seq, 28 + w, pool.spare[slot][w], p.word[w]));
    end
    pages.push_back(p);
    slot_page[slot] = pages.size() - 1;
    m_write_count++;
    m_n[s]++;
    m_seq[s]++;
    if (p.last) begin
      close_superblock(s);
      m_seq[s] = 0;
      m_closing[s] = 0;
    end else if (m_n[s] == 2048) close_superblock(s);
  endfunction

  function automatic void free_page(int slot);
    int index = slot < SLOTS ? slot_page[slot] : -1;
    if (index < 0) begin
      error($sformatf("free of slot %0d which holds no page of the engine", slot));
      return;
    end
    if (slot_inflight[slot]) error($sformatf("slot %0d freed while its program is under way", slot));
    else if (!pages[index].dropped && !pages[index].done)
      error($sformatf("slot %0d (stream %0d seq %0d) freed before a program passed", slot, pages[index].stream, pages[index].seq));
    slot_page[slot] = -1;
  endfunction

  // lowest queued page of a die that lives in the given block
  function automatic int head_of_block(int die, int block);
    int best = -1;
    for (int s = 0; s < SLOTS; s++) begin
      int index = slot_page[s];
      if (index < 0) continue;
      if (pages[index].dropped || pages[index].done || pages[index].die != die) continue;
      if (remap_block(pages[index].sb, die, pages[index].n / 32) != block) continue;
      if (best < 0 || pages[index].n < pages[best].n) best = index;
    end
    return best;
  endfunction

  // superblock whose page 0 on the die lives in the block, -1 when none
  function automatic int superblock_of_block(int die, int block);
    int sb = block;
    if (block >= 4032) begin
      sb = rm_count[die] > block - 4032 ? rm_sb[die][block - 4032] : -1;
      if (sb >= 0 && rm_from[die][block - 4032] != 0) sb = -1;
    end
    if (sb < 4 || sb > 4031 || remap_block(sb, die, 0) != block) return -1;
    return sb;
  endfunction

  // an erase with no queued page in its block is an erase ahead of a superblock not yet in use
  function automatic void check_ahead_erase(int die, int block);
    int sb = superblock_of_block(die, block);
    ahead_erases++;
    ahead_pending[die] = sb;
    if (sb < 0) begin
      error($sformatf("erase ahead of die %0d block %0d, which is page 0 of no data superblock", die, block));
      return;
    end
    if (sb > m_next_sb + ERASE_AHEAD)
      error($sformatf("erase ahead of superblock %0d on die %0d with NEXT_SUPERBLOCK at %0d", sb, die, m_next_sb));
    if (ahead_erased[die].exists(sb))
      error($sformatf("second erase ahead of superblock %0d on die %0d", sb, die));
    foreach (pages[i])
      if (!pages[i].dropped && pages[i].done && pages[i].sb == sb && pages[i].die == die)
        error($sformatf("erase ahead of die %0d block %0d, which holds stream %0d seq %0d", die, block,
                        pages[i].stream, pages[i].seq));
  endfunction

  function automatic void channel_event(int kind, int die, int operation, int row, int slot, int status);
    int index;
    int block = row >> 6;
    int page = row & 63;
    if (kind != 2) channel_log.push_back('{kind, die, operation, row, status, cycle});
    if (kind == 0) begin
      if (m_dies_stopped[die]) error($sformatf("op %0d to stopped die %0d", operation, die));
      if (operation == OP_PROGRAM) begin
        index = slot < SLOTS ? slot_page[slot] : -1;
        if (index < 0 || pages[index].dropped) begin
          error($sformatf("program of slot %0d which holds no queued page", slot));
          return;
        end
        if (slot_inflight[slot]) error($sformatf("slot %0d programmed twice at once", slot));
        slot_inflight[slot] = 1;
        if (die != pages[index].die)
          error($sformatf("stream %0d n %0d (sb %0d offset %0d) programmed on die %0d, expected die %0d",
                          pages[index].stream, pages[index].n, pages[index].sb, pages[index].offset, die, pages[index].die));
        else if (row != remap_block(pages[index].sb, die, pages[index].n / 32) * 64 + pages[index].n / 32)
          error($sformatf("stream %0d n %0d on die %0d at row %0d (block %0d page %0d), expected block %0d page %0d",
                          pages[index].stream, pages[index].n, die, row, block, page,
                          remap_block(pages[index].sb, die, pages[index].n / 32), pages[index].n / 32));
        for (int w = 0; w < 4; w++)
          if (pool.spare[slot][w] != pages[index].word[w])
            error($sformatf("slot %0d spare word %0d changed before its program", slot, 28 + w));
      end
      if (operation == OP_ERASE) begin
        ahead_pending[die] = -1;
        if (head_of_block(die, block) >= 0) queued_erases++;
        else if (ERASE_AHEAD == 0) error($sformatf("erase of die %0d block %0d with no queued page in it", die, block));
        else check_ahead_erase(die, block);
      end
      if (operation == OP_PROGRAM && ERASE_AHEAD != 0 && index >= 0 && pages[index].n / 32 == 0 &&
          ahead_erased[die].exists(pages[index].sb)) begin
        ahead_erased[die].delete(pages[index].sb);
        ahead_first_pages++;
      end
      if ((operation == OP_SUSPEND || operation == OP_RESUME) && (row != 0 || slot != 0))
        error($sformatf("op %0d with row %0d slot %0d", operation, row, slot));
      return;
    end

    // completion taken, or cut off by a channel reset
    if (kind == 2 && operation != OP_PROGRAM) return;
    if (operation == OP_PROGRAM) begin
      index = slot < SLOTS ? slot_page[slot] : -1;
      if (index < 0) return;
      slot_inflight[slot] = 0;
      if (kind == 1 && status == 0) begin
        m_programmed++;
        pages[index].done = 1;
        pages[index].done_at = cycle;
      end else begin
        m_program_failures++;
        remap_add(die, pages[index].sb, pages[index].n / 32);
      end
    end
    if (operation == OP_ERASE) begin
      index = head_of_block(die, block);
      if (status == 0) begin
        if (!erase_passes_of_block.exists(block)) erase_passes_of_block[block] = 0;
        erase_passes_of_block[block]++;
        if (ahead_pending[die] >= 0) ahead_erased[die][ahead_pending[die]] = 1;
      end
      if (status == 1 || status == 2) begin
        m_erase_failures++;
        if (ahead_pending[die] >= 0) begin
          ahead_failures++;
          remap_add(die, ahead_pending[die], 0);
        end else if (index >= 0) remap_add(die, pages[index].sb, pages[index].n / 32);
        else error($sformatf("failed erase of die %0d block %0d has no queued page", die, block));
      end
    end
  endfunction

  function automatic void stream_write(int s, bit [31:0] data);
    if (m_closing[s]) begin
      close_superblock(s);
      m_seq[s] = 0;
      m_closing[s] = 0;
    end else if (data[31:16] != m_file[s]) begin
      close_superblock(s);
      m_seq[s] = 0;
    end
    m_file[s] = data[31:16];
    m_record[s] = data[0];
  endfunction

  function automatic void register_event(bit [48:0] request, bit [32:0] response);
    bit write = request[48];
    int address = request[47:32];
    bit [31:0] data = request[31:0];
    int offset = address - BASE;
    if (response[32]) return;
    if (write) begin
      if (offset >= STREAM && offset < STREAM + 64) stream_write((offset - STREAM) / 4, data);
      if (offset == CONTROL) m_control = data[0];
      if (offset == CLOSE) m_closing[data[3:0]] = 1;
      if (offset == WRITE_COUNT) m_write_count = data;
      if (offset == NEXT_SUPERBLOCK) m_next_sb = data;
      if (offset == TABLE_ADDRESS) m_table_address = data[13:0];
      if (offset == TABLE_DATA) begin
        int index = m_table_address & 'hFFF;
        if (m_table_address >> 12 == 1) begin
          rm_sb[index / 64][index % 64] = data[11:0];
          rm_from[index / 64][index % 64] = data[17:12];
        end
        if (m_table_address >> 12 == 2 && index < 32) rm_count[index] = data[6:0] > 64 ? 64 : data[6:0];
        m_table_address = (m_table_address & 'h3000) | ((index + 1) & 'hFFF);
      end
    end else if (offset == TABLE_DATA)
      m_table_address = (m_table_address & 'h3000) | (((m_table_address & 'hFFF) + 1) & 'hFFF);
  endfunction

  // handshake checks on the engine's outputs

  bit hold_close, hold_free, hold_req;
  bit [3:0] held_close;
  bit [5:0] held_free;
  bit [78:0] held_req;
  bit [7:0] hold_cmd;
  bit [28:0] held_cmd[8];
  bit reg_done;
  bit [32:0] reg_answer;

  function automatic void check_holds();
    if (hold_close && (!close_valid || close_stream != held_close)) error("close_valid or close_stream changed before close_ready");
    if (hold_free && (!free_valid || free_slot != held_free)) error("free_valid or free_slot changed before free_ready");
    if (hold_req && (!req_valid || {req_slot, req_word, req_wdata} != held_req)) error("client request changed before req_ready");
    hold_close = close_valid && !pool.close_ready;
    held_close = close_stream;
    hold_free = free_valid && !pool.free_ready;
    held_free = free_slot;
    hold_req = req_valid && !pool.req_ready;
    held_req = {req_slot, req_word, req_wdata};
    for (int c = 0; c < 8; c++) begin
      bit [28:0] command = {cmd_op[3*c +: 3], cmd_target[2*c +: 2], cmd_row[18*c +: 18], cmd_slot[6*c +: 6]};
      if (hold_cmd[c] && !channel_reset[c] && (!cmd_valid[c] || command != held_cmd[c]))
        error($sformatf("command of channel %0d changed before cmd_ready", c));
      hold_cmd[c] = cmd_valid[c] && !chans.cmd_ready[c] && !channel_reset[c];
      held_cmd[c] = command;
      if (cmd_strength[c]) error($sformatf("cmd_strength of channel %0d is 1", c));
    end
    if (req_write !== 1'b1 || req_spare !== 1'b1) error("req_write or req_spare not 1");
  endfunction

  // one clock of the stand-ins

  int cmd_op_now[8], cmd_target_now[8], cmd_row_now[8], cmd_slot_now[8];

  initial chans.pool = pool;

  always @(posedge clk) begin
    cycle++;
    standins::now = cycle;
    if (!rst) begin
      check_holds();

      for (int c = 0; c < 8; c++) begin
        cmd_op_now[c] = cmd_op[3*c +: 3];
        cmd_target_now[c] = cmd_target[2*c +: 2];
        cmd_row_now[c] = cmd_row[18*c +: 18];
        cmd_slot_now[c] = cmd_slot[6*c +: 6];
      end
      chans.step(cmd_valid, cmd_op_now, cmd_target_now, cmd_row_now, cmd_slot_now, cpl_ready, channel_reset);
      while (chans.ev_kind.size() > 0)
        channel_event(chans.ev_kind.pop_front(), chans.ev_die.pop_front(), chans.ev_op.pop_front(),
                      chans.ev_row.pop_front(), chans.ev_slot.pop_front(), chans.ev_status.pop_front());

      if (reg_ready && !reg_valid) error("reg_ready without a request");
      if (reg_valid && reg_ready) begin
        register_event(reg_request, reg_response);
        reg_done = 1;
        reg_answer = reg_response;
      end

      pool.step(page_ready, close_valid, close_stream, free_valid, free_slot,
                req_valid, req_write, req_spare, req_slot, req_word, req_wdata);
      if (pool.took && !m_control) error("page taken while CONTROL bit 0 is clear");
      if (pool.freed && !(pool.took && pool.freed_slot == pool.took_slot)) free_page(pool.freed_slot);
      if (pool.took) take_page(pool.took_slot, pool.took_stream, pool.took_words);
      if (pool.freed && pool.took && pool.freed_slot == pool.took_slot) free_page(pool.freed_slot);
      if (pool.engine_slots() > peak_engine_slots) peak_engine_slots = pool.engine_slots();
    end

    page_valid <= !rst && pool.page_valid;
    page_slot <= pool.page_slot;
    page_stream <= pool.page_stream;
    page_words <= pool.page_words;
    close_ready <= !rst && pool.close_ready;
    free_ready <= !rst && pool.free_ready;
    req_ready <= !rst && pool.req_ready;
    for (int c = 0; c < 8; c++) begin
      cmd_ready[c] <= !rst && chans.cmd_ready[c];
      cpl_valid[c] <= !rst && chans.cpl_valid[c];
      cpl_target[2*c +: 2] <= chans.cpl_target[c];
      cpl_status[2*c +: 2] <= chans.cpl_status[c];
    end
  end

  // register port

  // the driver works on the falling edge, so the engine and the clocked checks see the same values
  task automatic reg_access(bit write, int address, bit [31:0] data, output bit failed, output bit [31:0] rdata);
    longint start = cycle;
    @(negedge clk);
    reg_request = {write, 16'(address), data};
    reg_valid = 1;
    reg_done = 0;
    while (!reg_done && cycle - start < 2000) @(negedge clk);
    reg_valid = 0;
    if (!reg_done) begin
      error($sformatf("no answer to %s of 0x%04h", write ? "write" : "read", address));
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
    if (failed) error($sformatf("write of 0x%08h to 0x%02h answered with an error", data, offset));
  endtask

  task automatic reg_read(int offset, output bit [31:0] data);
    bit failed;
    reg_access(0, BASE + offset, 0, failed, data);
    if (failed) error($sformatf("read of 0x%02h answered with an error", offset));
  endtask

  task automatic reg_expect(int offset, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] data;
    reg_read(offset, data);
    if ((data & mask) != (expected & mask))
      error($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
  endtask

  task automatic reg_expect_error(bit write, int address, bit [31:0] data, string name);
    bit failed;
    bit [31:0] rdata;
    reg_access(write, address, data, failed, rdata);
    if (!failed) error($sformatf("%s of 0x%04h answered without an error", name, address));
  endtask

  // traffic helpers

  task automatic record(int s, int file);
    reg_write(STREAM + 4 * s, {16'(file), 15'h0, 1'b1});
  endtask

  function automatic void send(int s, int count, int interval);
    pool.to_send[s] += count;
    pool.interval[s] = interval;
    if (pool.next_fill[s] < cycle) pool.next_fill[s] = cycle;
  endfunction

  task automatic drain(longint limit);
    longint start = cycle;
    while (cycle - start < limit) begin
      repeat (64) @(posedge clk);
      if (pool.pending_pages() == 0 && pool.engine_slots() == 0 && chans.idle_all() && !page_valid) break;
    end
    if (cycle - start >= limit)
      error($sformatf("not drained after %0d cycles: %0d pages waiting, %0d slots with the engine",
                      limit, pool.pending_pages(), pool.engine_slots()));
    repeat (100) @(posedge clk);
  endtask

  task automatic wait_pages_taken(int count, longint limit);
    longint start = cycle;
    while (pages.size() < count && cycle - start < limit) @(posedge clk);
    if (pages.size() < count) error($sformatf("only %0d of %0d pages taken", pages.size(), count));
  endtask

  // end-of-test checks against the model

  function automatic void check_flash();
    int missing = 0;
    for (int i = 0; i < pages.size(); i++) begin
      page_t p = pages[i];
      int block, page;
      FlashBlock fb;
      if (p.dropped) continue;
      page = p.n / 32;
      block = remap_block(p.sb, p.die, page);
      fb = chans.flash.at(p.die, block);
      if (!fb.good[page] || fb.meta[page] != {p.word[1], p.word[0]}) begin
        missing++;
        if (missing <= 5)
          error($sformatf("stream %0d seq %0d not found at die %0d block %0d page %0d", p.stream, p.seq, p.die, block, page));
      end
    end
    if (missing > 0) error($sformatf("%0d pages not in flash where the model places them", missing));
  endfunction

  task automatic check_end();
    bit [31:0] data;
    bit [31:0] closing = 0;
    int programmed = 0;

    pool.check_end();
    check_flash();
    foreach (pages[i]) if (!pages[i].dropped) programmed++;
    if (m_programmed != programmed) error($sformatf("%0d passing programs for %0d pages", m_programmed, programmed));
    if (chans.violations != 0) error($sformatf("%0d channel contract violations", chans.violations));

    reg_expect(STATUS, 0, 'h3FF, "STATUS pages queued and flags");
    reg_expect(PAGES_PROGRAMMED, m_programmed, '1, "PAGES_PROGRAMMED");
    reg_expect(PROGRAM_FAILURES, m_program_failures, '1, "PROGRAM_FAILURES");
    reg_expect(ERASE_FAILURES, m_erase_failures, '1, "ERASE_FAILURES");
    reg_expect(PAGES_DROPPED, m_dropped, '1, "PAGES_DROPPED");
    reg_expect(WRITE_COUNT, m_write_count, '1, "WRITE_COUNT");
    reg_expect(NEXT_SUPERBLOCK, m_next_sb, '1, "NEXT_SUPERBLOCK");
    for (int s = 0; s < STREAMS; s++) closing[s] = m_closing[s];
    reg_expect(CLOSING, closing, 'hFFFF, "CLOSING");
    reg_expect(DIES_STOPPED, m_dies_stopped, '1, "DIES_STOPPED");

    // superblock map and the offset rule at each open
    foreach (sb_offset[sb]) begin
      reg_write(TABLE_ADDRESS, sb);
      reg_read(TABLE_DATA, data);
      if (!data[31] || data[20:16] != sb_offset[sb] || data[15:0] != 16'(sb_file[sb]))
        error($sformatf("map entry %0d is 0x%08h, expected opened, offset %0d, file 0x%04h",
                        sb, data, sb_offset[sb], sb_file[sb]));
      if (sb_used[sb][data[20:16]])
        error($sformatf("superblock %0d opened with offset %0d, the next die of another open superblock", sb, data[20:16]));
    end

    // remap lists
    reg_write(TABLE_ADDRESS, 'h2000);
    for (int d = 0; d < DIES; d++) begin
      reg_read(TABLE_DATA, data);
      if (data[6:0] != rm_count[d]) error($sformatf("die %0d has %0d replacements, expected %0d", d, data[6:0], rm_count[d]));
    end
    for (int d = 0; d < DIES; d++) begin
      if (rm_count[d] == 0) continue;
      reg_write(TABLE_ADDRESS, 'h1000 + d * 64);
      for (int r = 0; r < rm_count[d]; r++) begin
        reg_read(TABLE_DATA, data);
        if (data[11:0] != rm_sb[d][r] || data[17:12] != rm_from[d][r])
          error($sformatf("remap entry %0d of die %0d is 0x%05h, expected superblock %0d from page %0d",
                          r, d, data[17:0], rm_sb[d][r], rm_from[d][r]));
      end
    end
  endtask

  function automatic void summary();
    int done = 0;
    foreach (pages[i]) if (!pages[i].dropped) done++;
    $display("%0d cycles, %0d pages (%0d dropped), %0d superblocks opened, %0d program failures, %0d erase failures",
             cycle, pages.size(), m_dropped, opens, m_program_failures, m_erase_failures);
  endfunction

  `include "tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "placement";
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    void'($urandom(7));
    prepare_test(test_name);
    repeat (5) @(negedge clk);
    rst = 0;
    repeat (5) @(posedge clk);
    run_test(test_name);
    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $display("FAIL %s (%0d errors)", test_name, errors);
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
