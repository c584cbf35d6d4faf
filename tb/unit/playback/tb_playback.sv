`timescale 1ns/1ps

module tb_playback;

  localparam int BASE = 'h5000;
  localparam int CONTROL = 'h00;
  localparam int STATUS = 'h04;
  localparam int EXTENT_SUPERBLOCK = 'h08;
  localparam int EXTENT_PAGES = 'h0C;
  localparam int EXTENT_TARGET = 'h10;
  localparam int EXTENT_PUSH = 'h14;
  localparam int PAGES_SENT = 'h18;
  localparam int WORDS_SENT = 'h1C;
  localparam int SECTORS_LOST = 'h20;
  localparam int PAGES_UNREADABLE = 'h24;
  localparam int EXTENTS_ENDED_ERASED = 'h28;
  localparam int EXTENTS_DONE = 'h2C;

  localparam int SLOTS = 48;
  localparam int SERIALS = 16384;
  localparam int READ_AHEAD = 6;

  // what a port reset met when it was asserted
  localparam int HIT_MID_FRAME = 0;
  localparam int HIT_OFFERED = 1;
  localparam int HIT_BEFORE_RELEASE = 2;
  localparam int HIT_BETWEEN_FRAMES = 3;
  localparam int HIT_IN_FLIGHT = 4;
  localparam int HIT_IDLE = 5;
  localparam int HIT_CLASSES = 6;

  string hit_name[HIT_CLASSES] = '{"in the middle of a frame", "frame offered, no word taken",
                                   "page taken whole, slot not released", "between two frames of a page",
                                   "reads in flight, nothing on the link", "idle"};

  bit sys_clk, p0_clk, p1_clk;
  bit sys_rst = 1;
  bit device_reset_hold = 1;
  bit p0_rst = 1, p1_rst = 1, p0_hard_rst = 1, p1_hard_rst = 1;
  wire [1:0] word_rst = {p1_rst, p0_rst};
  wire [1:0] word_hard_rst = {p1_hard_rst, p0_hard_rst};
  always #5 sys_clk = ~sys_clk;
  always #4 p0_clk = ~p0_clk;
  always #4.07 p1_clk = ~p1_clk;

  // engine and senders
  bit         reg_valid;
  bit  [48:0] reg_request;
  wire        reg_ready;
  wire [32:0] reg_response;
  wire        rd_valid;
  bit         rd_ready;
  wire [11:0] rd_superblock;
  wire [10:0] rd_page;
  wire [3:0]  rd_tag;
  bit         done_valid;
  wire        done_ready;
  bit  [3:0]  done_tag;
  bit  [5:0]  done_slot;
  bit  [4:0]  done_die;
  bit  [5:0]  done_block_page;
  bit  [31:0] done_status;
  wire        ret_valid;
  bit         ret_ready;
  wire [5:0]  ret_slot;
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
  wire [1:0]  push_valid;
  wire [1:0]  push_ready;
  wire [68:0] push_data;
  wire [31:0] taken_words;
  wire [1:0]  reset_event;
  wire [1:0]  hard_event;
  wire [1:0]  in_reset;

  wire [1:0]  src_valid;
  wire [1:0]  src_ready;
  wire [5:0]  src_vc;
  wire [17:0] src_length;
  wire [63:0] src_data;
  wire [1:0]  src_last;

  playback_engine engine (
    .clk(sys_clk), .rst(sys_rst),
    .reg_valid, .reg_request, .reg_ready, .reg_response,
    .rd_valid, .rd_ready, .rd_superblock, .rd_page, .rd_tag,
    .done_valid, .done_ready, .done_tag, .done_slot, .done_die, .done_block_page, .done_status,
    .ret_valid, .ret_ready, .ret_slot,
    .req_valid, .req_ready, .req_write, .req_spare, .req_slot, .req_word, .req_wdata,
    .rsp_valid, .rsp_data, .rsp_error,
    .push_valid, .push_ready, .push_data, .taken_words, .reset_event, .hard_event, .in_reset);

  playback_sender sender0 (
    .sys_clk, .sys_rst, .push_valid(push_valid[0]), .push_ready(push_ready[0]), .push_data,
    .taken_words(taken_words[15:0]), .reset_event(reset_event[0]), .hard_event(hard_event[0]),
    .in_reset(in_reset[0]),
    .word_clk(p0_clk), .word_rst(word_rst[0]), .word_hard_rst(word_hard_rst[0]),
    .src_valid(src_valid[0]), .src_ready(src_ready[0]), .src_vc(src_vc[2:0]),
    .src_length(src_length[8:0]), .src_data(src_data[31:0]), .src_last(src_last[0]));

  playback_sender sender1 (
    .sys_clk, .sys_rst, .push_valid(push_valid[1]), .push_ready(push_ready[1]), .push_data,
    .taken_words(taken_words[31:16]), .reset_event(reset_event[1]), .hard_event(hard_event[1]),
    .in_reset(in_reset[1]),
    .word_clk(p1_clk), .word_rst(word_rst[1]), .word_hard_rst(word_hard_rst[1]),
    .src_valid(src_valid[1]), .src_ready(src_ready[1]), .src_vc(src_vc[5:3]),
    .src_length(src_length[17:9]), .src_data(src_data[63:32]), .src_last(src_last[1]));

  longint cycle;
  longint wcycle[2];
  int errors;
  int checks;
  bit verbose;
  string fault;
  int seed;
  string test_name;
  string cases_dir;

  function automatic void error(string message);
    errors++;
    if (errors <= 30) $display("%0d ERROR %s", cycle, message);
    if (errors == 30) $display("%0d further errors are counted, not printed", cycle);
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

  // page image of the flash, key superblock x 2048 + page

  typedef struct {
    int kind;
    int bytes;
    bit last;
    bit [3:0] past;
    bit [3:0] lost;
  } page_info_t;

  page_info_t image[int];

  function automatic page_info_t page_at(int sb, int page);
    page_info_t info;
    if (image.exists(sb * 2048 + page)) return image[sb * 2048 + page];
    info.kind = 0;
    info.bytes = 4096;
    info.last = 0;
    info.past = 0;
    info.lost = 0;
    return info;
  endfunction

  function automatic void set_page(int sb, int page, int kind, int bytes, bit last, bit [3:0] past, bit [3:0] lost);
    page_info_t info;
    info.kind = kind;
    info.bytes = bytes;
    info.last = last;
    info.past = past;
    info.lost = lost;
    image[sb * 2048 + page] = info;
  endfunction

  function automatic int words_of(int bytes);
    if (bytes < 1 || bytes > 4096) bytes = 4096;
    return (bytes + 3) / 4;
  endfunction

  // link word: delivery serial, word index and a check byte

  function automatic bit [7:0] check_byte(bit [13:0] serial, bit [9:0] index);
    bit [31:0] x = {8'h00, serial, index} * 32'h9E3779B1;
    return x[31:24] ^ x[15:8] ^ 8'hA5;
  endfunction

  function automatic bit [31:0] link_word(int serial, int index);
    return {14'(serial), 10'(index), check_byte(14'(serial), 10'(index))};
  endfunction

  // reference of the extent rules

  typedef struct {
    int sb;
    int page;
    int first;
    int length;
    int vc;
    int frame;
    int frames;
    int generation;
  } frame_t;

  typedef struct {
    int sb;
    int first;
    int count;
    int port;
    bit stop;
    int end_page;
    bit abandoned;
  } extent_t;

  frame_t expected[2][$];
  int expected_next[2];
  int skip_generation[2] = '{-1, -1};
  extent_t extents[$];
  int generation;

  int ref_pages_sent, ref_sectors_lost, ref_unreadable, ref_ended_erased, ref_extents_done;
  int completed_pages[int];
  int completed_lost[int];
  longint words_received;
  int pages_received;

  function automatic void reference_push(int sb, int first, int count, int port, int vc, bit stop);
    extent_t e;
    bit ended = 0;
    e.sb = sb;
    e.first = first;
    e.count = count;
    e.port = port;
    e.stop = stop;
    e.end_page = first + count - 1;
    e.abandoned = 0;
    for (int page = first; page < first + count; page++) begin
      page_info_t info = page_at(sb, page);
      int words = words_of(info.bytes);
      int frames = (words + 255) / 256;
      if (info.kind == 1) begin
        ref_ended_erased++;
        e.end_page = page;
        ended = 1;
        break;
      end
      if (info.kind >= 2) begin
        ref_unreadable++;
        continue;
      end
      for (int f = 0; f < frames; f++) begin
        frame_t x;
        x.sb = sb;
        x.page = page;
        x.first = 256 * f;
        x.length = words - 256 * f > 256 ? 256 : words - 256 * f;
        x.vc = vc;
        x.frame = f;
        x.frames = frames;
        x.generation = generation;
        expected[port].push_back(x);
      end
      ref_pages_sent++;
      ref_sectors_lost += $countones(info.past | info.lost);
      if (stop && info.last) begin
        e.end_page = page;
        break;
      end
    end
    if (!ended) ref_extents_done++;
    extents.push_back(e);
  endfunction

  // an abandon keeps only the pages that were sent whole, which the link tells
  function automatic void reference_abandon();
    foreach (extents[i]) extents[i].abandoned = 1;
    generation++;
    ref_pages_sent = 0;
    ref_sectors_lost = 0;
    ref_unreadable = 0;
    ref_ended_erased = 0;
    ref_extents_done = 0;
  endfunction

  function automatic int old_pages();
    int total = 0;
    foreach (completed_pages[g]) if (g < generation) total += completed_pages[g];
    return total;
  endfunction

  function automatic int old_lost();
    int total = 0;
    foreach (completed_lost[g]) if (g < generation) total += completed_lost[g];
    return total;
  endfunction

  // read side of the file engine

  int lat_min = 300;
  int lat_max = 1500;
  int rd_ready_percent = 80;
  int ret_ready_percent = 80;
  int req_ready_percent = 85;
  int rsp_error_percent = 0;

  int serial_count;
  int d_sb[SERIALS], d_page[SERIALS], d_tag[SERIALS], d_slot[SERIALS];
  int d_words[SERIALS], d_port[SERIALS], d_extent[SERIALS];
  bit d_send[SERIALS], d_delivered[SERIALS], d_returned[SERIALS], d_read[SERIALS];
  int d_taken[SERIALS];
  longint d_due[SERIALS];
  int waiting[$];
  int slot_owner[SLOTS];
  int tag_owner[8] = '{default: -1};
  int last_tag = -1;
  int in_flight, peak_in_flight;
  int out_of_order;
  int last_delivered = -1;
  int request_extent, request_page;
  longint last_rd_rise = -10;
  bit control_enabled;
  longint control_cleared_at;

  bit [63:0] pool_data[SLOTS][512];
  bit [63:0] pool_spare[SLOTS][32];

  initial for (int s = 0; s < SLOTS; s++) slot_owner[s] = -1;

  function automatic bit [31:0] status_of(int serial);
    page_info_t info = page_at(d_sb[serial], d_page[serial]);
    bit [31:0] status = 0;
    status[1:0] = 2'(info.kind);
    if (info.kind == 0) begin
      status[7:4] = info.past;
      status[11:8] = info.lost;
      status[23:16] = info.past != 0 ? 8'd72 : 8'd6;
      status[31:24] = info.past != 0 ? 8'd24 : 8'd3;
    end
    return status;
  endfunction

  function automatic void fill_slot(int slot, int serial);
    page_info_t info = page_at(d_sb[serial], d_page[serial]);
    for (int w = 0; w < 512; w++)
      if (info.kind == 3) pool_data[slot][w] = {$urandom, $urandom};
      else pool_data[slot][w] = {link_word(serial, 2 * w + 1), link_word(serial, 2 * w)};
    for (int w = 0; w < 32; w++) pool_spare[slot][w] = {$urandom, $urandom};
    if (info.kind != 3) begin
      pool_spare[slot][28] = {4'h0, 12'(d_sb[serial]), 32'(d_page[serial]), 16'h0042};
      pool_spare[slot][29] = {8'h00, 7'h00, info.last, 16'(info.bytes), 32'(serial)};
      pool_spare[slot][30] = info.kind == 2 ? 64'h2222222222222222 : 64'h1818181818181818;
      pool_spare[slot][31] = {8{~info.lost, info.lost}};
    end
  endfunction

  function automatic int any_free_slot();
    int free[$];
    for (int s = 0; s < SLOTS; s++) if (slot_owner[s] < 0) free.push_back(s);
    if (free.size() == 0) return -1;
    return free[$urandom % free.size()];
  endfunction

  // pages of each extent in order; the tail after a decided end may be left out
  function automatic void request_taken(int serial, int sb, int page);
    d_port[serial] = -1;
    d_extent[serial] = -1;
    d_send[serial] = 0;
    while (request_extent < extents.size()) begin
      extent_t e = extents[request_extent];
      if (request_page < e.first) request_page = e.first;
      if (request_page < e.first + e.count && sb == e.sb && page == request_page) begin
        d_port[serial] = e.port;
        d_extent[serial] = request_extent;
        d_send[serial] = !e.abandoned && page <= e.end_page && page_at(sb, page).kind == 0;
        request_page++;
        return;
      end
      if (request_page > e.end_page || e.abandoned) begin
        request_extent++;
        request_page = 0;
        continue;
      end
      break;
    end
    if (request_extent < extents.size())
      error($sformatf("read of superblock %0d page %0d, expected superblock %0d page %0d",
                      sb, page, extents[request_extent].sb, request_page));
    else
      error($sformatf("read of superblock %0d page %0d with no extent left to read", sb, page));
  endfunction

  // switch client port

  typedef struct {
    longint due;
    bit [63:0] data;
    bit error;
  } response_t;

  response_t responses[$];
  longint last_due;
  int corrupted;

  function automatic void pool_request();
    int serial = req_slot < SLOTS ? slot_owner[req_slot] : -1;
    response_t r;
    if (req_write || req_wdata != 0) error("pool request with req_write or req_wdata set");
    r.data = 0;
    if (serial < 0 || !d_delivered[serial] || d_returned[serial])
      error($sformatf("pool read of slot %0d, which playback does not hold", req_slot));
    else if (req_spare) begin
      if (req_word >= 32) error($sformatf("spare read of word %0d", req_word));
      r.data = pool_spare[req_slot][req_word[4:0]];
    end else begin
      r.data = pool_data[req_slot][req_word];
      if (!d_send[serial])
        error($sformatf("data read of superblock %0d page %0d, which is not to be sent", d_sb[serial], d_page[serial]));
      d_read[serial] = 1;
      if (fault == "corrupt" && corrupted == 0 && req_word == 77) begin
        r.data[40] = ~r.data[40];
        corrupted++;
      end
    end
    r.error = ($urandom % 100) < rsp_error_percent;
    r.due = cycle + 14 + ($urandom % 8);
    if (r.due <= last_due) r.due = last_due + 1;
    last_due = r.due;
    responses.push_back(r);
  endfunction

  // register port

  bit reg_done;
  bit [32:0] reg_answer;
  bit [31:0] staged_superblock, staged_pages, staged_target;

  function automatic void register_taken();
    bit write = reg_request[48];
    int offset = int'(reg_request[47:32]) - BASE;
    bit [31:0] data = reg_request[31:0];
    reg_done = 1;
    reg_answer = reg_response;
    if (reg_response[32] || !write) return;
    case (offset)
      CONTROL: begin
        if (data[1]) reference_abandon();
        if (control_enabled && !data[0]) control_cleared_at = cycle;
        control_enabled = data[0];
      end
      EXTENT_SUPERBLOCK: staged_superblock = data;
      EXTENT_PAGES: staged_pages = data;
      EXTENT_TARGET: staged_target = data;
      EXTENT_PUSH: reference_push(staged_superblock[11:0], staged_pages[10:0], staged_pages[27:16],
                                  staged_target[0], staged_target[6:4], staged_target[8]);
      default: ;
    endcase
  endfunction

  // stand-ins cleared by the external reset, as the switch and file engine are
  function automatic void standins_reset();
    waiting.delete();
    responses.delete();
    for (int s = 0; s < SLOTS; s++) slot_owner[s] = -1;
    for (int t = 0; t < 8; t++) tag_owner[t] = -1;
    last_tag = -1;
    for (int s = 0; s < serial_count; s++) d_returned[s] = 1;
    in_flight = 0;
    last_due = 0;
    last_delivered = serial_count;
    for (int p = 0; p < 2; p++) begin
      expected[p].delete();
      expected_next[p] = 0;
      skip_generation[p] = -1;
    end
    extents.delete();
    request_extent = 0;
    request_page = 0;
    generation++;
    reference_abandon();
    completed_pages.delete();
    completed_lost.delete();
    words_received = 0;
    control_enabled = 0;
    control_cleared_at = cycle;
    staged_superblock = 0;
    staged_pages = 0;
    staged_target = 0;
  endfunction

  // one sys_clk cycle of the file engine's read side and the switch

  bit hold_rd, hold_ret, hold_req;
  bit [26:0] held_rd;
  bit [5:0] held_ret;
  bit [15:0] held_req;
  bit rd_pending;

  function automatic void sys_step();
    cycle++;
    if (sys_rst) begin
      if (cycle > 2 && done_ready) error("done_ready high while the engine is in reset");
      if (cycle > 2 && push_ready != 0) error("push_ready high while sys_clk is in reset");
      done_valid <= 0;
      rsp_valid <= 0;
      rsp_error <= 0;
      rd_ready <= 0;
      ret_ready <= 0;
      req_ready <= 0;
      hold_rd = 0;
      hold_ret = 0;
      hold_req = 0;
      rd_pending = 0;
    end else begin
      // held requests
      if (hold_rd && !(rd_valid && {rd_superblock, rd_page, rd_tag} == held_rd)) error("read request changed before rd_ready");
      if (hold_ret && !(ret_valid && ret_slot == held_ret)) error("slot return changed before ret_ready");
      if (hold_req && !(req_valid && {req_spare, req_slot, req_word} == held_req)) error("pool read changed before req_ready");
      hold_rd = rd_valid && !rd_ready;
      held_rd = {rd_superblock, rd_page, rd_tag};
      hold_ret = ret_valid && !ret_ready;
      held_ret = ret_slot;
      hold_req = req_valid && !req_ready;
      held_req = {req_spare, req_slot, req_word};

      if (reg_valid && reg_ready) register_taken();
      else if (reg_ready) error("reg_ready without a request");

      // read requests
      if (rd_valid && !rd_pending) begin
        if (!control_enabled && cycle - control_cleared_at > 2) error("read request raised while CONTROL bit 0 is clear");
        if (cycle - last_rd_rise < 2) error("read requests raised in consecutive cycles");
        last_rd_rise = cycle;
      end
      rd_pending = rd_valid && !rd_ready;
      if (rd_valid && rd_ready) begin
        int serial = serial_count++;
        if (serial >= SERIALS) $fatal(1, "more reads than the bench can follow");
        check(rd_tag[3] == 0, $sformatf("read tag %0d has bit 3 set", rd_tag));
        // the tag is the entry, and entries are taken in turn modulo eight
        if (last_tag >= 0)
          check(int'(rd_tag) == (last_tag + 1) % 8, $sformatf("read tag %0d after tag %0d", rd_tag, last_tag));
        last_tag = int'(rd_tag);
        if (tag_owner[rd_tag[2:0]] >= 0)
          error($sformatf("tag %0d reused while superblock %0d page %0d still holds it",
                          rd_tag, d_sb[tag_owner[rd_tag[2:0]]], d_page[tag_owner[rd_tag[2:0]]]));
        tag_owner[rd_tag[2:0]] = serial;
        d_sb[serial] = rd_superblock;
        d_page[serial] = rd_page;
        d_tag[serial] = rd_tag;
        d_delivered[serial] = 0;
        d_returned[serial] = 0;
        d_read[serial] = 0;
        d_taken[serial] = 0;
        d_due[serial] = cycle + random_range(lat_min, lat_max);
        if (verbose) $display("%0d read %0d: superblock %0d page %0d tag %0d", cycle, serial, rd_superblock, rd_page, rd_tag);
        request_taken(serial, rd_superblock, rd_page);
        waiting.push_back(serial);
        in_flight++;
        if (in_flight > peak_in_flight) peak_in_flight = in_flight;
        if (in_flight > READ_AHEAD) error($sformatf("%0d reads in flight, the limit is %0d", in_flight, READ_AHEAD));
      end

      // results
      if (!done_ready) error("done_ready low while the engine is out of reset");
      if (done_valid && done_ready) begin
        int serial = slot_owner[done_slot];
        d_delivered[serial] = 1;
        if (verbose) $display("%0d result %0d in slot %0d", cycle, serial, done_slot);
        if (serial < last_delivered) out_of_order++;
        last_delivered = serial;
      end
      if (!done_valid || done_ready) begin
        int ready[$];
        foreach (waiting[i]) if (d_due[waiting[i]] <= cycle) ready.push_back(i);
        if (ready.size() > 0) begin
          int pick = ready[$urandom % ready.size()];
          int serial = waiting[pick];
          int slot = any_free_slot();
          waiting.delete(pick);
          slot_owner[slot] = serial;
          d_slot[serial] = slot;
          d_words[serial] = words_of(page_at(d_sb[serial], d_page[serial]).bytes);
          fill_slot(slot, serial);
          done_valid <= 1;
          done_tag <= 4'(d_tag[serial]);
          done_slot <= 6'(slot);
          done_die <= 5'($urandom);
          done_block_page <= 6'(d_page[serial] / 32);
          done_status <= status_of(serial);
        end else done_valid <= 0;
      end

      // slot returns; a page that was sent keeps its slot until its last frame is taken
      if (ret_valid && ret_ready) begin
        int serial = ret_slot < SLOTS ? slot_owner[ret_slot] : -1;
        if (serial < 0 || !d_delivered[serial] || d_returned[serial])
          error($sformatf("return of slot %0d, which playback does not hold", ret_slot));
        else begin
          bit sent = d_read[serial];
          if (d_send[serial] && d_extent[serial] >= 0 && d_extent[serial] < extents.size())
            sent |= !extents[d_extent[serial]].abandoned;
          if (sent)
            check(d_taken[serial] >= d_words[serial],
                  $sformatf("slot of superblock %0d page %0d returned with %0d of its %0d words taken",
                            d_sb[serial], d_page[serial], d_taken[serial], d_words[serial]));
          d_returned[serial] = 1;
          if (verbose) $display("%0d return %0d from slot %0d, %0d of %0d words taken", cycle, serial, ret_slot, d_taken[serial], d_words[serial]);
          slot_owner[ret_slot] = -1;
          tag_owner[d_tag[serial] % 8] = -1;
          in_flight--;
        end
      end

      // pool reads, answered in order
      if (req_valid && req_ready) pool_request();
      if (responses.size() > 0 && responses[0].due <= cycle) begin
        rsp_valid <= 1;
        rsp_data <= responses[0].data;
        rsp_error <= responses[0].error;
        void'(responses.pop_front());
      end else begin
        rsp_valid <= 0;
        rsp_error <= 0;
      end

      rd_ready <= ($urandom % 100) < rd_ready_percent;
      ret_ready <= ($urandom % 100) < ret_ready_percent;
      req_ready <= ($urandom % 100) < req_ready_percent;
    end
  endfunction

  always @(posedge sys_clk) sys_step();

  // data-link transmit source of each port

  bit p0_ready, p1_ready;
  bit ready_next[2], rst_next[2], hard_next[2];
  int dl_state[2];
  longint dl_offer_at[2];
  longint dl_take_at[2];
  int dl_vc[2], dl_length[2], dl_count[2];
  bit [31:0] dl_first[2];
  bit [31:0] dl_words[2][256];
  int stall_percent = 20;
  int stall_max = 30;
  bit link_down[2];
  int links_down;
  int taken_at_three;
  int frames_taken[2];
  int frames_abandoned[2];

  assign src_ready = {p1_ready & ~word_rst[1], p0_ready & ~word_rst[0]};

  // resets of one port, random ones from the test and targeted ones from the link
  bit resets_enabled;
  longint reset_at[2] = '{-1, -1};
  int reset_length[2];
  bit reset_hard[2];
  longint reset_until[2] = '{-1, -1};
  int hits[2][HIT_CLASSES];
  int resets_done[2];
  int hard_resets_done;
  int release_percent;
  int mid_percent;
  int boundary_percent;
  int offer_percent;
  int hard_percent;
  longint last_reset[2];
  int min_reset_gap = 1500;
  int restarts_inside_page;
  bit after_reset[2];
  bit hard_pending[2];
  int hard_checked;

  function automatic int classify(int p);
    bit between = 0;
    if (dl_state[p] == 2) return HIT_MID_FRAME;
    if (dl_state[p] == 1) return HIT_OFFERED;
    for (int s = 0; s < serial_count; s++)
      if (d_port[s] == p && d_delivered[s] && !d_returned[s] && d_read[s] && d_taken[s] >= d_words[s])
        return HIT_BEFORE_RELEASE;
    for (int s = 0; s < serial_count; s++)
      if (d_port[s] == p && d_delivered[s] && !d_returned[s] && d_taken[s] > 0) between = 1;
    if (between) return HIT_BETWEEN_FRAMES;
    if (in_flight > 0) return HIT_IN_FLIGHT;
    return HIT_IDLE;
  endfunction

  function automatic void schedule_reset(int p, int delay, int length, bit hard);
    if (reset_at[p] >= 0 || reset_until[p] >= 0) return;
    reset_at[p] = wcycle[p] + delay;
    reset_length[p] = length;
    reset_hard[p] = hard;
  endfunction

  // after an external reset of the port, playback starts again at the oldest page not released
  function automatic void restart_after_hard(int p, int serial, int index);
    int oldest = -1;
    hard_pending[p] = 0;
    hard_checked++;
    for (int s = 0; s < serial_count; s++)
      if (d_port[s] == p && d_send[s] && !d_returned[s]) begin
        oldest = s;
        break;
      end
    check(index == 0 && serial == oldest,
          $sformatf("port %0d starts again at superblock %0d page %0d word %0d after the external reset, expected page %0d word 0",
                    p, d_sb[serial], d_page[serial], index, oldest >= 0 ? d_page[oldest] : -1));
    if (d_taken[serial] > 0)
      for (int i = expected_next[p] - 1; i >= 0; i--)
        if (expected[p][i].sb == d_sb[serial] && expected[p][i].page == d_page[serial] && expected[p][i].frame == 0) begin
          expected_next[p] = i;
          break;
        end
    for (int s = serial; s < serial_count; s++) if (d_port[s] == p) d_taken[s] = 0;
  endfunction

  bit late_planted;

  function automatic void frame_taken(int p);
    int serial = dl_words[p][0][31:18];
    int index = dl_words[p][0][17:8];
    int length = dl_count[p];
    frame_t e;
    bit found = 0;

    frames_taken[p]++;
    if (verbose) $display("%0d port %0d frame of %0d words, read %0d word %0d", cycle, p, length, serial, index);
    for (int i = 0; i < length; i++) begin
      bit [31:0] w = dl_words[p][i];
      if (w[7:0] != check_byte(w[31:18], w[17:8]) || w[31:18] != 14'(serial) || w[17:8] != 10'(index + i)) begin
        error($sformatf("port %0d frame %0d word %0d is %h, expected %h", p, frames_taken[p], i, w,
                        link_word(serial, index + i)));
        return;
      end
    end
    if (serial >= serial_count || !d_delivered[serial] || d_returned[serial]) begin
      error($sformatf("port %0d frame of read %0d, whose slot playback does not hold", p, serial));
      return;
    end
    if (hard_pending[p]) restart_after_hard(p, serial, index);

    // pages of an abandoned generation may be left out, whole, and then all that follow them
    while (expected_next[p] < expected[p].size()) begin
      e = expected[p][expected_next[p]];
      if (e.generation < generation) begin
        bit same_frame = e.sb == d_sb[serial] && e.page == d_page[serial] && e.first == index;
        if (e.generation < skip_generation[p] || (!same_frame && e.frame == 0)) begin
          if (skip_generation[p] <= e.generation) skip_generation[p] = generation;
          expected_next[p] += e.frames;
          continue;
        end
      end
      found = 1;
      break;
    end
    if (!found) begin
      error($sformatf("port %0d frame of superblock %0d page %0d word %0d, none expected", p, d_sb[serial], d_page[serial], index));
      return;
    end
    if (after_reset[p]) begin
      after_reset[p] = 0;
      if (index != 0) restarts_inside_page++;
    end
    check(e.sb == d_sb[serial] && e.page == d_page[serial] && e.first == index && e.length == length && e.vc == dl_vc[p],
          $sformatf("port %0d frame: superblock %0d page %0d words %0d+%0d vc %0d, expected superblock %0d page %0d words %0d+%0d vc %0d",
                    p, d_sb[serial], d_page[serial], index, length, dl_vc[p], e.sb, e.page, e.first, e.length, e.vc));
    check(d_port[serial] == p, $sformatf("superblock %0d page %0d sent on port %0d", d_sb[serial], d_page[serial], p));
    expected_next[p]++;
    if (fault == "late_count" && e.frame == e.frames - 1 && e.frames > 1 && !late_planted) late_planted = 1;
    else d_taken[serial] += length;
    words_received += length;
    if (e.frame == e.frames - 1) begin
      page_info_t info = page_at(e.sb, e.page);
      pages_received++;
      if (!completed_pages.exists(e.generation)) begin
        completed_pages[e.generation] = 0;
        completed_lost[e.generation] = 0;
      end
      completed_pages[e.generation]++;
      completed_lost[e.generation] += $countones(info.past | info.lost);
      if (resets_enabled && ($urandom % 100) < release_percent && wcycle[p] - last_reset[p] > min_reset_gap)
        schedule_reset(p, $urandom % 300, random_range(1, 60), hard_percent > 0 && ($urandom % 100) < hard_percent);
    end else if (resets_enabled && ($urandom % 100) < boundary_percent && wcycle[p] - last_reset[p] > min_reset_gap)
      schedule_reset(p, $urandom % 3, random_range(1, 60), hard_percent > 0 && ($urandom % 100) < hard_percent);
  endfunction

  bit partial_planted;

  function automatic void link_step(int p);
    bit taken = src_valid[p] && src_ready[p];
    bit [2:0] vc = src_vc[3*p +: 3];
    int length = src_length[9*p +: 9];
    bit [31:0] data = src_data[32*p +: 32];
    bit last = src_last[p];
    wcycle[p]++;

    // resets of this port; this block is their only driver
    if (reset_until[p] >= 0 && wcycle[p] >= reset_until[p]) begin
      reset_until[p] = -1;
      last_reset[p] = wcycle[p];
    end
    if (reset_at[p] >= 0 && wcycle[p] >= reset_at[p] && !device_reset_hold) begin
      hits[p][classify(p)]++;
      if (verbose) $display("%0d port %0d %s reset for %0d cycles: %s", cycle, p, reset_hard[p] ? "external" : "port",
                            reset_length[p], hit_name[classify(p)]);
      resets_done[p]++;
      if (reset_hard[p]) begin
        hard_pending[p] = 1;
        hard_resets_done++;
      end
      reset_until[p] = wcycle[p] + reset_length[p];
      reset_at[p] = -1;
      after_reset[p] = 1;
      last_reset[p] = wcycle[p];
    end
    rst_next[p] = device_reset_hold || reset_until[p] >= 0;
    hard_next[p] = device_reset_hold || (reset_until[p] >= 0 && reset_hard[p]);

    if (word_rst[p]) begin
      if (dl_state[p] == 2) frames_abandoned[p]++;
      if (dl_state[p] == 2 && fault == "keep_partial" && !partial_planted) begin
        partial_planted = 1;
        dl_length[p] = dl_count[p];
        frame_taken(p);
      end
      dl_state[p] = 0;
      ready_next[p] = 0;
      return;
    end

    case (dl_state[p])
      0: if (src_valid[p]) begin
        check(length >= 1 && length <= 256, $sformatf("port %0d frame offered with length %0d", p, length));
        dl_state[p] = 1;
        dl_offer_at[p] = wcycle[p];
        dl_vc[p] = vc;
        dl_length[p] = length;
        dl_first[p] = data;
        dl_count[p] = 0;
        dl_take_at[p] = wcycle[p] + 3;
        if (($urandom % 100) < stall_percent) dl_take_at[p] += random_range(1, stall_max);
        if (resets_enabled && ($urandom % 100) < offer_percent && wcycle[p] - last_reset[p] > min_reset_gap)
          schedule_reset(p, random_range(0, int'(dl_take_at[p] - wcycle[p]) - 1), random_range(1, 60), 0);
        else if (resets_enabled && length > 2 && ($urandom % 100) < mid_percent && wcycle[p] - last_reset[p] > min_reset_gap)
          schedule_reset(p, int'(dl_take_at[p] - wcycle[p]) + random_range(1, length - 2), random_range(1, 60),
                         hard_percent > 0 && ($urandom % 100) < hard_percent);
      end
      1: begin
        if (!(src_valid[p] && vc == dl_vc[p] && length == dl_length[p] && data == dl_first[p]))
          error($sformatf("port %0d frame offer changed before its first word was taken", p));
        if (taken) begin
          if (wcycle[p] - dl_offer_at[p] == 3) taken_at_three++;
          if (wcycle[p] - dl_offer_at[p] < 3)
            error($sformatf("port %0d first word taken %0d cycles after the offer", p, wcycle[p] - dl_offer_at[p]));
          dl_words[p][0] = data;
          dl_count[p] = 1;
          dl_state[p] = 2;
        end
      end
      2: begin
        if (!taken) begin
          error($sformatf("port %0d word %0d of a frame not offered in its cycle", p, dl_count[p]));
          dl_state[p] = 0;
        end else begin
          if (dl_count[p] < 256) dl_words[p][dl_count[p]] = data;
          dl_count[p]++;
        end
      end
      default: ;
    endcase

    // a frame ends at src_last, which must fall on the offered length
    if (dl_state[p] == 2 && taken && (last || dl_count[p] == dl_length[p])) begin
      check(last && dl_count[p] == dl_length[p],
            $sformatf("port %0d frame ends at word %0d with src_last %0d and length %0d", p, dl_count[p], last, dl_length[p]));
      dl_state[p] = 0;
      ready_next[p] = 0;
      frame_taken(p);
      return;
    end

    if (dl_state[p] == 1) ready_next[p] = !link_down[p] && wcycle[p] + 1 >= dl_take_at[p];
    else ready_next[p] = dl_state[p] == 2;
  endfunction

  always @(posedge p0_clk) begin
    ready_next[0] = p0_ready;
    link_step(0);
    p0_ready <= ready_next[0];
    p0_rst <= rst_next[0];
    p0_hard_rst <= hard_next[0];
  end

  always @(posedge p1_clk) begin
    ready_next[1] = p1_ready;
    link_step(1);
    p1_ready <= ready_next[1];
    p1_rst <= rst_next[1];
    p1_hard_rst <= hard_next[1];
  end

  // The test class writes drive_* and this process passes them to the unit 1 ns after the falling
  // edge, because Verilator does not update logic that depends on a variable a class method writes.
  bit drive_reg_valid;
  bit [48:0] drive_reg_request;
  bit drive_sys_rst = 1;

  always @(negedge sys_clk) begin
    #1;
    reg_valid = drive_reg_valid;
    reg_request = drive_reg_request;
    sys_rst = drive_sys_rst;
  end

  // the test side is a class, whose tasks Verilator keeps out of line, which keeps the C++ of
  // the bench small enough to compile in seconds
  class Bench;

  // register access from the test, driven on the falling edge
  task automatic reg_access(bit write, int address, bit [31:0] data, output bit failed, output bit [31:0] rdata);
    longint start = cycle;
    @(negedge sys_clk);
    drive_reg_request = {write, 16'(address), data};
    drive_reg_valid = 1;
    reg_done = 0;
    while (!reg_done && cycle - start < 3000) @(negedge sys_clk);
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

  task automatic reg_expect_error(bit write, int address, bit [31:0] data, string name);
    bit failed;
    bit [31:0] rdata;
    reg_access(write, address, data, failed, rdata);
    check(failed, $sformatf("%s of 0x%04h answered without an error", name, address));
  endtask

  // extents

  task automatic wait_room();
    bit [31:0] status;
    longint start = cycle;
    forever begin
      reg_read(STATUS, status);
      if (status[7:4] < 4) break;
      if (cycle - start > 3000000) begin
        error("extent queue stayed full");
        break;
      end
      repeat (100) @(posedge sys_clk);
    end
  endtask

  task automatic stage(int sb, int first, int count, int port, int vc, bit stop);
    reg_write(EXTENT_SUPERBLOCK, sb);
    reg_write(EXTENT_PAGES, (count << 16) | first);
    reg_write(EXTENT_TARGET, port | (vc << 4) | (int'(stop) << 8));
  endtask

  task automatic push(int sb, int first, int count, int port, int vc, bit stop);
    bit failed;
    bit [31:0] rdata;
    if (control_enabled) wait_room();
    stage(sb, first, count, port, vc, stop);
    reg_access(1, BASE + EXTENT_PUSH, 0, failed, rdata);
    check(!failed, $sformatf("push of superblock %0d pages %0d+%0d refused", sb, first, count));
  endtask

  task automatic push_refused(int sb, int first, int count, int port, int vc, bit stop, string why);
    bit failed;
    bit [31:0] queued_before, queued_after, rdata;
    reg_read(STATUS, queued_before);
    stage(sb, first, count, port, vc, stop);
    reg_access(1, BASE + EXTENT_PUSH, 0, failed, rdata);
    check(failed, $sformatf("push of superblock %0d pages %0d+%0d (%s) taken, expected a refusal", sb, first, count, why));
    reg_read(STATUS, queued_after);
    check(queued_after[7:4] == queued_before[7:4], $sformatf("refused push (%s) changed the queue from %0d to %0d", why, queued_before[7:4], queued_after[7:4]));
  endtask

  function automatic bit all_sent();
    for (int p = 0; p < 2; p++)
      for (int i = expected_next[p]; i < expected[p].size(); i++)
        if (expected[p][i].generation == generation) return 0;
    return 1;
  endfunction

  task automatic drain(longint limit);
    bit [31:0] status;
    longint start = cycle;
    forever begin
      repeat (200) @(posedge sys_clk);
      if (all_sent() && in_flight == 0 && waiting.size() == 0 && reset_at[0] < 0 && reset_at[1] < 0) begin
        reg_read(STATUS, status);
        if (status == 0) break;
      end
      if (cycle - start > limit) begin
        error($sformatf("not drained after %0d cycles: %0d reads in flight, port 0 frame %0d of %0d, port 1 frame %0d of %0d",
                        limit, in_flight, expected_next[0], expected[0].size(), expected_next[1], expected[1].size()));
        break;
      end
    end
  endtask

  // words that an external reset of a port can take out of WORDS_SENT
  int words_slack;

  task automatic check_counters();
    int sectors = ref_sectors_lost + old_lost();
    if (fault == "lost_mask") sectors = ref_sectors_lost + old_lost() - 1;
    reg_expect(PAGES_SENT, ref_pages_sent + old_pages(), '1, "PAGES_SENT");
    if (words_slack == 0) reg_expect(WORDS_SENT, 32'(words_received), '1, "WORDS_SENT");
    else begin
      bit [31:0] words;
      reg_read(WORDS_SENT, words);
      check(words <= words_received && words + words_slack >= words_received,
            $sformatf("WORDS_SENT reads %0d, expected %0d less at most %0d", words, words_received, words_slack));
    end
    reg_expect(SECTORS_LOST, sectors, '1, "SECTORS_LOST");
    reg_expect(PAGES_UNREADABLE, ref_unreadable, '1, "PAGES_UNREADABLE");
    reg_expect(EXTENTS_ENDED_ERASED, ref_ended_erased, '1, "EXTENTS_ENDED_ERASED");
    reg_expect(EXTENTS_DONE, ref_extents_done, '1, "EXTENTS_DONE");
  endtask

  task automatic check_end();
    check_counters();
    reg_expect(STATUS, 0, '1, "STATUS at the end");
    for (int s = 0; s < SLOTS; s++)
      if (slot_owner[s] >= 0)
        error($sformatf("slot %0d still held at the end (superblock %0d page %0d)", s, d_sb[slot_owner[s]], d_page[slot_owner[s]]));
    for (int p = 0; p < 2; p++) begin
      for (int i = expected_next[p]; i < expected[p].size(); i++)
        if (expected[p][i].generation == generation || expected[p][i].frame != 0) begin
          error($sformatf("port %0d: %0d expected frames never sent, first superblock %0d page %0d word %0d",
                          p, expected[p].size() - i, expected[p][i].sb, expected[p][i].page, expected[p][i].first));
          break;
        end
      check(dl_state[p] == 0, $sformatf("port %0d has a frame offered at the end", p));
    end
    check(waiting.size() == 0 && responses.size() == 0, "reads or pool responses left at the end");
  endtask

  function automatic void summary();
    $display("figure %0d sys_clk cycles, %0d reads, peak %0d in flight, %0d results out of order, frames %0d + %0d (%0d taken 3 cycles after the offer), %0d words, %0d frames cut by a reset",
             cycle, serial_count, peak_in_flight, out_of_order, frames_taken[0], frames_taken[1], taken_at_three, words_received,
             frames_abandoned[0] + frames_abandoned[1]);
  endfunction

  // case files: one command a line, # starts a comment
  task automatic run_case(string name);
    int file;
    string path = {cases_dir, "/", name, ".txt"};
    string line, command;
    int number = 0;
    int commands = 0;
    int a[8];
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("case file %s not found", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      int fields;
      number++;
      command = "";
      for (int i = 0; i < 8; i++) a[i] = 0;
      // the trailing dot ends the numbers, because $sscanf answers -1 when the line runs out first
      fields = $sscanf({line, " ."}, "%s %d %d %d %d %d %d %d %d", command, a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7]);
      if (fields <= 0 || command == "." || command.substr(0, 0) == "#") continue;
      commands++;
      if (command == "page" && fields == 8) set_page(a[0], a[1], a[2], a[3], a[4], 4'(a[5]), 4'(a[6]));
      else if (command == "pages" && fields == 9) begin
        for (int page = a[1]; page < a[1] + a[2]; page++) set_page(a[0], page, a[3], a[4], a[5], 4'(a[6]), 4'(a[7]));
      end
      else if (command == "enable" && fields == 2) reg_write(CONTROL, a[0]);
      else if (command == "push" && fields == 7) push(a[0], a[1], a[2], a[3], a[4], a[5]);
      else if (command == "refuse" && fields == 7) push_refused(a[0], a[1], a[2], a[3], a[4], a[5], $sformatf("line %0d", number));
      else if (command == "latency" && fields == 3) begin
        lat_min = a[0];
        lat_max = a[1];
      end
      else if (command == "stall" && fields == 3) begin
        stall_percent = a[0];
        stall_max = a[1];
      end
      else if (command == "queued" && fields == 2)
        reg_expect(STATUS, a[0] << 4, 'hF0, $sformatf("STATUS extents queued at line %0d", number));
      else if (command == "drain" && fields == 1) drain(4000000);
      else error($sformatf("%s line %0d not understood: %s", path, number, line));
    end
    $fclose(file);
    if (commands == 0) error($sformatf("case file %s holds no command", path));
  endtask

  `include "tests.svh"
  endclass

  Bench bench = new();

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "extents";
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases/playback";
    void'($urandom(seed));
    repeat (6) @(negedge sys_clk);
    drive_sys_rst = 0;
    device_reset_hold = 0;
    repeat (5) @(posedge sys_clk);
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
    if (!$value$plusargs("cycles=%d", limit)) limit = 6000000;
    wait (cycle >= limit);
    $display("FAIL %s (time-out after %0d cycles)", test_name, limit);
    $fatal(1, "time-out");
  end
endmodule
