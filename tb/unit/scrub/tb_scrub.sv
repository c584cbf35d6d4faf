`timescale 1ns/1ps

module tb_scrub;

  localparam int BASE = 'h2100;
  localparam int CONTROL = 'h00;
  localparam int STATUS = 'h04;
  localparam int INTERVAL = 'h08;
  localparam int THRESHOLD = 'h0C;
  localparam int RANGE = 'h10;
  localparam int POSITION = 'h14;
  localparam int PAGES_READ = 'h18;
  localparam int BITS_CORRECTED = 'h1C;
  localparam int SECTORS_UNCORRECTABLE = 'h20;
  localparam int RELOCATIONS = 'h24;
  localparam int RELOCATION_FAILURES = 'h28;
  localparam int PAGES_UNKNOWN = 'h2C;
  localparam int LAST_RELOCATION = 'h30;

  localparam int SLOTS = 48;
  localparam int IN_FLIGHT = 2;

  localparam int OP_START = 0;
  localparam int OP_PROGRAM = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_ABANDON = 3;

  bit clk;
  bit rst = 1;
  always #5 clk = ~clk;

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
  wire        rl_valid;
  bit         rl_ready;
  wire [1:0]  rl_op;
  wire [4:0]  rl_die;
  wire [11:0] rl_superblock;
  wire [5:0]  rl_block_page;
  wire [5:0]  rl_slot;
  wire [3:0]  rl_lost;
  bit         rl_done_valid;
  bit  [1:0]  rl_done_status;

  scrub_engine dut (.*);

  longint cycle;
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

  // flash image: page n of superblock s lies on die (n + offset) mod 32 at block page n div 32

  typedef struct {
    int kind;
    int bits;
    bit [3:0] past;
    bit [3:0] lost;
    int die_delta;
  } result_t;

  int sb_offset[int];
  int sb_written[int];
  result_t special[int];
  result_t override[int];

  function automatic int page_key(int sb, int page);
    return sb * 2048 + page;
  endfunction

  function automatic int block_key(int die, int sb);
    return die * 4096 + sb;
  endfunction

  function automatic int offset_of(int sb);
    return sb_offset.exists(sb) ? sb_offset[sb] : 0;
  endfunction

  function automatic int written_of(int sb);
    return sb_written.exists(sb) ? sb_written[sb] : 0;
  endfunction

  function automatic int die_of(int sb, int page);
    return (page + offset_of(sb)) % 32;
  endfunction

  // page n of superblock s at block page k of die d
  function automatic int page_of(int sb, int die, int k);
    return 32 * k + (die - offset_of(sb) + 32) % 32;
  endfunction

  // copies made by committed relocations: pages copied and the lost mask of each
  typedef struct {
    int pages[int];
    bit [3:0] lost[int];
  } copies_t;

  copies_t flash_copies;
  copies_t model_copies;

  // result of a read; a copy read of a relocation sees the override of its page
  function automatic result_t result_of(int sb, int page, bit copy, bit model);
    result_t r;
    int die = die_of(sb, page);
    int k = page / 32;
    int key = block_key(die, sb);
    int copied = model ? (model_copies.pages.exists(key) ? model_copies.pages[key] : -1)
                       : (flash_copies.pages.exists(key) ? flash_copies.pages[key] : -1);
    r.kind = 0;
    r.bits = (sb * 7 + page * 13) % 10;
    r.past = 0;
    r.lost = 0;
    r.die_delta = 0;
    if (copied >= 0) begin
      r.bits = 0;
      if (k < copied) r.lost = model ? model_copies.lost[key * 64 + k] : flash_copies.lost[key * 64 + k];
      else r.kind = 1;
      return r;
    end
    if (page >= written_of(sb)) begin
      r.kind = 1;
      r.bits = 0;
      return r;
    end
    if (special.exists(page_key(sb, page))) r = special[page_key(sb, page)];
    if (copy && override.exists(page_key(sb, page))) r = override[page_key(sb, page)];
    if (fault == "unknown_hidden" && !model && r.kind == 2) r = '{0, 90, 4'h0, 4'h0, 0};
    if (r.kind != 0) begin
      r.bits = 0;
      r.past = 0;
      r.lost = 0;
    end
    return r;
  endfunction

  function automatic bit [31:0] status_word(result_t r);
    bit [31:0] status = 0;
    status[1:0] = 2'(r.kind);
    if (r.kind == 0) begin
      status[7:4] = r.past;
      status[11:8] = r.lost;
      status[23:16] = 8'(r.bits);
      status[31:24] = 8'((r.bits + 3) / 4);
    end
    return status;
  endfunction

  // rl_done_status of each operation, key op, die, superblock, block page
  int op_status[longint];

  function automatic longint op_key(int op, int die, int sb, int k);
    return ((longint'(op) * 32 + die) * 4096 + sb) * 64 + k;
  endfunction

  function automatic int status_of_op(int op, int die, int sb, int k);
    longint key = op_key(op, die, sb, k);
    return op_status.exists(key) ? op_status[key] : 0;
  endfunction

  // reference of the walk and relocation rules

  typedef struct {
    int sb;
    int page;
  } read_t;

  typedef struct {
    int op;
    int die;
    int sb;
    int k;
    bit [3:0] lost;
  } operation_t;

  read_t model_reads[$];
  int model_read_next;
  operation_t model_ops[$];
  int model_op_next;
  int threshold = 48;

  int m_pages_read, m_bits, m_sectors, m_relocations, m_failures, m_unknown;
  bit [31:0] m_last_relocation;
  int m_triggers, m_commits, m_abandons;

  function automatic result_t model_read(int sb, int page, bit copy);
    result_t r = result_of(sb, page, copy, 1);
    model_reads.push_back('{sb, page});
    m_pages_read++;
    if (r.kind == 0) begin
      m_bits += r.bits;
      m_sectors += $countones(r.past);
    end
    if (r.kind == 2) m_unknown++;
    return r;
  endfunction

  function automatic void model_op(int op, int die, int sb, int k, bit [3:0] lost);
    model_ops.push_back('{op, die, sb, k, lost});
  endfunction

  function automatic void model_relocate(int sb, int page, ref bit [31:0] marked);
    int die = die_of(sb, page);
    int b = page / 32;
    int status = status_of_op(OP_START, die, sb, 0);
    int programmed = 0;
    bit commit = 0;
    m_triggers++;
    model_op(OP_START, die, sb, 0, 0);
    if (status == 1) begin
      m_failures++;
      return;
    end
    if (status == 0) begin
      for (int k = 0; k < 64; k++) begin
        result_t r = model_read(sb, page_of(sb, die, k), 1);
        if (r.kind == 2) marked[die] = 1;
        if (r.kind == 1) begin
          commit = k > b;
          break;
        end
        if (r.kind != 0 || r.die_delta != 0) break;
        model_op(OP_PROGRAM, die, sb, k, fault == "lost" ? r.lost : r.lost | r.past);
        if (status_of_op(OP_PROGRAM, die, sb, k) != 0) break;
        programmed++;
        if (k == 63) commit = 1;
      end
    end
    if (commit) begin
      model_op(OP_COMMIT, die, sb, 0, 0);
      if (status_of_op(OP_COMMIT, die, sb, 0) == 0) begin
        m_relocations++;
        m_commits++;
        m_last_relocation = {11'h0, 5'(die), 4'h0, 12'(sb)};
        model_copies.pages[block_key(die, sb)] = programmed;
        for (int i = model_ops.size() - 1; i >= 0 && model_ops[i].op != OP_START; i--)
          if (model_ops[i].op == OP_PROGRAM) model_copies.lost[block_key(die, sb) * 64 + model_ops[i].k] = model_ops[i].lost;
        return;
      end
    end
    model_op(OP_ABANDON, die, sb, 0, 0);
    m_failures++;
    m_abandons++;
  endfunction

  // walk of a range, stopped after limit results when limit is not negative
  function automatic void model_walk(int first, int last, int limit);
    int stop_at = limit < 0 ? -1 : m_pages_read + limit;
    if (last < first) last = first;
    for (int sb = first; sb <= last; sb++) begin
      bit [31:0] marked = 0;
      for (int page = 0; page < 2048; page++) begin
        result_t r;
        if (stop_at >= 0 && m_pages_read >= stop_at) return;
        r = model_read(sb, page, 0);
        if (r.kind == 1) break;
        if (r.kind == 2) marked[die_of(sb, page)] = 1;
        if (r.kind == 0 && r.bits >= threshold && !marked[die_of(sb, page)]) model_relocate(sb, page, marked);
      end
    end
  endfunction

  // read side of the file engine

  int lat_min = 200;
  int lat_max = 2000;
  int rd_ready_percent = 80;
  int ret_ready_percent = 80;
  bit hold_results;

  typedef struct {
    int sb;
    int page;
    int tag;
    longint due;
    result_t result;
  } request_t;

  request_t waiting[$];
  longint rise_cycle;
  longint server_started_at = -1;
  int slot_owner_sb[SLOTS], slot_owner_page[SLOTS];
  bit slot_held[SLOTS];
  result_t slot_result[SLOTS];
  bit tag_busy[2];
  int outstanding;
  int peak_outstanding;
  int out_of_order;
  read_t last_request;
  int requests_taken;
  int results_given;

  // pacing
  longint last_rise = -1000000;
  int interval_value = 25600;
  longint interval_written_at = -100;
  int gap_interval;
  longint gap_least, gap_most;
  longint waited, held_waited;
  int raised_open;
  int raised_tags[$];
  bit raised_answered[2];
  bit pace_quiet, pace_quiet_before;
  longint late_most, late_most_cycle;

  // A read stays in flight until its result is used, and results are used in
  // request order. The chapter gives no time from a result's handshake to its
  // use, so the engine's own count of cycles waited may differ by this much.
  localparam int PACE_SKEW = 5;
  longint rises;
  longint first_rise, latest_rise;
  longint gap_sum;
  longint gap_min = 1 << 40;
  bit rd_pending;
  bit control_enabled;
  longint control_changed_at;

  // relocation server
  bit server_active;
  int server_die, server_sb, server_next_k;
  int server_programs;
  bit server_busy;
  longint server_done_at = -1;
  int server_status;
  int server_op;
  bit [3:0] server_lost[64];
  int same_cycle_dones;
  bit relocation_seen_active;

  initial for (int s = 0; s < SLOTS; s++) slot_held[s] = 0;

  function automatic bit model_read_is(int index, int sb, int page);
    return index >= 0 && index < model_reads.size() && model_reads[index].sb == sb && model_reads[index].page == page;
  endfunction

  // a request that is not the next expected read is one whose result will be dropped, at most
  // two in a row, each the next page or block page after the request before it. A dropped read
  // can look like the next expected one, so every way of matching is followed as a state
  // (expected read x 4 + dropped reads in a row).
  int match_states[$] = '{0};

  function automatic void request_taken(int sb, int page);
    bit natural = sb == last_request.sb && (page == last_request.page + 1 || page == last_request.page + 32) && page < 2048;
    int next_states[$];
    int lowest = 1 << 30;
    foreach (match_states[i]) begin
      int j = match_states[i] / 4;
      int run = match_states[i] % 4;
      if (model_read_is(j, sb, page)) next_states.push_back((j + 1) * 4);
      if (natural && run < IN_FLIGHT) next_states.push_back(j * 4 + run + 1);
      if (j < lowest) lowest = j;
    end
    next_states = next_states.unique();
    if (next_states.size() == 0) begin
      if (lowest < model_reads.size())
        error($sformatf("read of superblock %0d page %0d, expected superblock %0d page %0d",
                        sb, page, model_reads[lowest].sb, model_reads[lowest].page));
      else
        error($sformatf("read of superblock %0d page %0d after the last expected read", sb, page));
      next_states.push_back(lowest * 4);
    end
    match_states = next_states;
    lowest = 1 << 30;
    foreach (match_states[i]) if (match_states[i] / 4 < lowest) lowest = match_states[i] / 4;
    model_read_next = lowest;
    last_request = '{sb, page};
  endfunction

  function automatic bit all_reads_made();
    foreach (match_states[i]) if (match_states[i] / 4 >= model_reads.size()) return 1;
    return 0;
  endfunction

  function automatic void restart_matching(int index);
    match_states.delete();
    match_states.push_back(index * 4);
    model_read_next = index;
  endfunction

  function automatic int any_free_slot();
    int free[$];
    for (int s = 0; s < SLOTS; s++) if (!slot_held[s]) free.push_back(s);
    return free[$urandom % free.size()];
  endfunction

  function automatic void server_take();
    int op = rl_op;
    if (verbose) $display("%0d rl op %0d die %0d superblock %0d page %0d slot %0d lost %h", cycle, rl_op, rl_die, rl_superblock,
                          rl_block_page, rl_slot, rl_lost);

    // against the reference
    if (model_op_next >= model_ops.size())
      error($sformatf("relocation op %0d (die %0d superblock %0d page %0d) with none expected", op, rl_die, rl_superblock, rl_block_page));
    else begin
      operation_t m = model_ops[model_op_next++];
      if (m.op == OP_PROGRAM)
        check(op == m.op && rl_die == m.die && rl_superblock == m.sb && rl_block_page == m.k && rl_lost == m.lost,
              $sformatf("relocation op %0d die %0d superblock %0d page %0d lost 0x%h, expected op %0d die %0d superblock %0d page %0d lost 0x%h",
                        op, rl_die, rl_superblock, rl_block_page, rl_lost, m.op, m.die, m.sb, m.k, m.lost));
      else
        check(op == m.op && rl_die == m.die && rl_superblock == m.sb,
              $sformatf("relocation op %0d die %0d superblock %0d, expected op %0d die %0d superblock %0d",
                        op, rl_die, rl_superblock, m.op, m.die, m.sb));
    end

    // rules of the relocation port
    case (op)
      OP_START: begin
        if (server_active) error("relocation start while one is under way");
        server_active = 1;
        server_die = rl_die;
        server_sb = rl_superblock;
        server_next_k = 0;
        server_programs = 0;
        server_status = status_of_op(OP_START, rl_die, rl_superblock, 0);
        server_started_at = -1;
        if (server_status != 0) server_active = server_status == 2;
      end
      OP_PROGRAM: begin
        int page = page_of(server_sb, server_die, rl_block_page);
        if (!server_active) error("relocation program with no relocation under way");
        if (rl_die != server_die || rl_superblock != server_sb) error("relocation program for another block");
        check(rl_block_page == server_next_k, $sformatf("program of block page %0d, expected %0d", rl_block_page, server_next_k));
        if (!slot_held[rl_slot] || slot_owner_sb[rl_slot] != server_sb || slot_owner_page[rl_slot] != page)
          error($sformatf("program from slot %0d, which does not hold superblock %0d page %0d", rl_slot, server_sb, page));
        else begin
          result_t r = slot_result[rl_slot];
          check(r.kind == 0, $sformatf("program of a page of kind %0d", r.kind));
          check(rl_lost == (fault == "lost" ? r.lost : r.lost | r.past), $sformatf("program lost mask 0x%h, the read had lost 0x%h past 0x%h", rl_lost, r.lost, r.past));
        end
        slot_held[rl_slot] = 0;
        server_lost[rl_block_page] = rl_lost;
        server_next_k = rl_block_page + 1;
        server_status = status_of_op(OP_PROGRAM, server_die, server_sb, rl_block_page);
        if (server_status == 0) server_programs++;
      end
      OP_COMMIT: begin
        int old_pages = 0;
        bit unknown = 0;
        if (!server_active) error("relocation commit with no relocation under way");
        for (int k = 0; k < 64; k++) begin
          int page = page_of(server_sb, server_die, k);
          if (page < written_of(server_sb)) begin
            old_pages++;
            if (special.exists(page_key(server_sb, page)) && special[page_key(server_sb, page)].kind == 2) unknown = 1;
          end
        end
        check(!unknown, $sformatf("commit of die %0d superblock %0d, whose block holds a page of unknown strength", server_die, server_sb));
        check(server_programs == old_pages,
              $sformatf("commit of die %0d superblock %0d after %0d programs, the block holds %0d pages", server_die, server_sb,
                        server_programs, old_pages));
        server_status = status_of_op(OP_COMMIT, server_die, server_sb, 0);
        if (server_status == 0) begin
          flash_copies.pages[block_key(server_die, server_sb)] = server_programs;
          for (int k = 0; k < server_programs; k++) flash_copies.lost[block_key(server_die, server_sb) * 64 + k] = server_lost[k];
          server_active = 0;
        end
      end
      OP_ABANDON: begin
        if (!server_active) error("relocation abandon with no relocation under way");
        server_active = 0;
        server_status = 0;
      end
      default: ;
    endcase
    server_op = op;
  endfunction

  // register port

  bit reg_done;
  bit [32:0] reg_answer;

  function automatic void register_taken();
    bit write = reg_request[48];
    int offset = int'(reg_request[47:32]) - BASE;
    bit [31:0] data = reg_request[31:0];
    reg_done = 1;
    reg_answer = reg_response;
    if (reg_response[32] || !write) return;
    if (offset == INTERVAL) begin
      interval_value = data;
      interval_written_at = cycle;
    end
    if (offset == INTERVAL || offset == RANGE || offset == CONTROL) pace_quiet = 0;
    if (offset == THRESHOLD) threshold = data[7:0];
    if (offset == CONTROL) begin
      if (control_enabled != data[0]) control_changed_at = cycle;
      control_enabled = data[0];
    end
  endfunction

  function automatic void standins_reset();
    waiting.delete();
    for (int s = 0; s < SLOTS; s++) slot_held[s] = 0;
    tag_busy = '{0, 0};
    outstanding = 0;
    raised_open = 0;
    raised_tags.delete();
    pace_quiet = 0;
    server_active = 0;
    server_busy = 0;
    server_done_at = -1;
    model_reads.delete();
    model_read_next = 0;
    model_ops.delete();
    model_op_next = 0;
    m_pages_read = 0;
    m_bits = 0;
    m_sectors = 0;
    m_relocations = 0;
    m_failures = 0;
    m_unknown = 0;
    m_last_relocation = 0;
    m_triggers = 0;
    m_commits = 0;
    m_abandons = 0;
    threshold = 48;
    interval_value = 25600;
    control_enabled = 0;
    control_changed_at = cycle;
    restart_matching(0);
    last_request = '{-1, -1};
  endfunction

  // one cycle of the file engine's read side and relocation server

  bit hold_rd, hold_ret, hold_rl;
  bit [26:0] held_rd;
  bit [5:0] held_ret;
  bit [35:0] held_rl;
  bit rl_pending;

  function automatic void step();
    cycle++;
    if (rst) begin
      if (cycle > 2 && done_ready) error("done_ready high while the engine is in reset");
      done_valid <= 0;
      rd_ready <= 0;
      ret_ready <= 0;
      rl_ready <= 0;
      rl_done_valid <= 0;
      hold_rd = 0;
      hold_ret = 0;
      hold_rl = 0;
      rd_pending = 0;
      rl_pending = 0;
      raised_open = 0;
      raised_tags.delete();
      pace_quiet = 0;
      pace_quiet_before = 0;
      return;
    end

    if (hold_rd && !(rd_valid && {rd_superblock, rd_page, rd_tag} == held_rd)) error("read request changed before rd_ready");
    if (hold_ret && !(ret_valid && ret_slot == held_ret)) error("slot return changed before ret_ready");
    if (hold_rl && !(rl_valid && {rl_op, rl_die, rl_superblock, rl_block_page, rl_slot, rl_lost} == held_rl))
      error("relocation op changed before rl_ready");
    hold_rd = rd_valid && !rd_ready;
    held_rd = {rd_superblock, rd_page, rd_tag};
    hold_ret = ret_valid && !ret_ready;
    held_ret = ret_slot;
    hold_rl = rl_valid && !rl_ready;
    held_rl = {rl_op, rl_die, rl_superblock, rl_block_page, rl_slot, rl_lost};

    if (reg_valid && reg_ready) register_taken();
    else if (reg_ready) error("reg_ready without a request");

    // pacing of read requests
    // A read due while two reads are in flight waits, and the cycles that it
    // waits, up to INTERVAL, come off the next gap, never below two cycles.
    // Every gap must lie between the pace with the longest make-up that the
    // wait allows and, where nothing but the two reads in flight held the
    // walk back, the pace with the shortest make-up plus the wait.
    if (server_active || relocation_seen_active || rl_valid || !control_enabled || all_reads_made()) pace_quiet = 0;
    if (rises > 0 && cycle >= last_rise + gap_least && !(rd_valid && !rd_pending)) begin
      if (raised_open >= IN_FLIGHT) waited++;
      else if (rd_pending) held_waited++;
    end
    if (rd_valid && !rd_pending) begin
      longint gap = cycle - last_rise;
      longint late = gap - gap_least;
      longint credit_most, credit_least;
      bit written = interval_written_at >= last_rise - 2 && interval_written_at <= last_rise + 2;
      if (rises > 0 && gap < gap_least && !written)
        error($sformatf("read raised %0d cycles after the previous one, INTERVAL is %0d, %0d allowed", gap, gap_interval,
                        gap_least));
      if (rises > 0 && pace_quiet && pace_quiet_before && !written && gap > gap_most + waited + held_waited + PACE_SKEW)
        error($sformatf("read raised %0d cycles after the previous one, INTERVAL is %0d, due after %0d and held %0d",
                        gap, gap_interval, gap_most, waited + held_waited));
      if (rises > 0 && pace_quiet && pace_quiet_before && !written && gap - gap_most - waited - held_waited > late_most) begin
        late_most = gap - gap_most - waited - held_waited;
        late_most_cycle = cycle;
      end
      gap_interval = fault == "interval" ? interval_value + 5 :
                     fault == "interval_short" && interval_value > 40 ? interval_value - 20 : interval_value;
      if (late < 0 || rises == 0) late = 0;
      credit_most = waited + PACE_SKEW;
      if (credit_most > late) credit_most = late;
      if (credit_most > gap_interval) credit_most = gap_interval;
      credit_least = waited - (gap_most - gap_least);
      if (credit_least < 0 || rises == 0) credit_least = 0;
      if (credit_least > gap_interval) credit_least = gap_interval;
      gap_least = gap_interval - credit_most < 2 ? 2 : gap_interval - credit_most;
      gap_most = gap_interval - credit_least < 2 ? 2 : gap_interval - credit_least;
      if (verbose) $display("%0d read raised, gap %0d, waited %0d and held %0d, next gap %0d to %0d", cycle, gap, waited,
                            held_waited, gap_least, gap_most);
      waited = 0;
      held_waited = 0;
      pace_quiet_before = pace_quiet && rises > 0;
      pace_quiet = 1;
      if (rises > 0) begin
        gap_sum += gap;
        if (gap < gap_min) gap_min = gap;
      end
      if (rises == 0) first_rise = cycle;
      latest_rise = cycle;
      rises++;
      if (!control_enabled && !server_active && !relocation_seen_active && cycle - control_changed_at > 3)
        error($sformatf("read of superblock %0d page %0d raised while CONTROL bit 0 is clear", rd_superblock, rd_page));
      last_rise = cycle;
      rise_cycle = cycle;
      raised_tags.push_back(rd_tag[0]);
      raised_answered[rd_tag[0]] = 0;
      raised_open = raised_tags.size();
    end
    rd_pending = rd_valid && !rd_ready;
    relocation_seen_active = server_active;

    // read requests
    if (rd_valid && rd_ready) begin
      request_t q;
      bit copy = server_active && server_started_at >= 0 && rise_cycle > server_started_at &&
                 rd_superblock == server_sb && die_of(rd_superblock, rd_page) == server_die;
      if (verbose) $display("%0d read superblock %0d page %0d tag %0d", cycle, rd_superblock, rd_page, rd_tag);
      check(rd_tag[3:1] == 0, $sformatf("read tag %0d has bits 3:1 set", rd_tag));
      if (tag_busy[rd_tag[0]]) error($sformatf("tag %0d reused while its read is in flight", rd_tag));
      tag_busy[rd_tag[0]] = 1;
      q.sb = rd_superblock;
      q.page = rd_page;
      q.tag = rd_tag;
      q.due = cycle + random_range(lat_min, lat_max);
      q.result = result_of(rd_superblock, rd_page, copy, 0);
      requests_taken++;
      request_taken(rd_superblock, rd_page);
      waiting.push_back(q);
      outstanding++;
      if (outstanding > peak_outstanding) peak_outstanding = outstanding;
      if (outstanding > IN_FLIGHT) error($sformatf("%0d reads in flight, the limit is %0d", outstanding, IN_FLIGHT));
    end

    // results
    if (!done_ready) error("done_ready low while the engine is out of reset");
    if (done_valid && done_ready) begin
      tag_busy[done_tag[0]] = 0;
      outstanding--;
      raised_answered[done_tag[0]] = 1;
      while (raised_tags.size() > 0 && raised_answered[raised_tags[0]]) void'(raised_tags.pop_front());
      raised_open = raised_tags.size();
      results_given++;
    end
    if (!done_valid || done_ready) begin
      int ready[$];
      foreach (waiting[i]) if (waiting[i].due <= cycle && !hold_results) ready.push_back(i);
      if (ready.size() > 0) begin
        int pick = ready[$urandom % ready.size()];
        request_t q = waiting[pick];
        int slot = any_free_slot();
        if (pick != 0) out_of_order++;
        waiting.delete(pick);
        slot_held[slot] = 1;
        slot_owner_sb[slot] = q.sb;
        slot_owner_page[slot] = q.page;
        slot_result[slot] = q.result;
        done_valid <= 1;
        done_tag <= 4'(q.tag);
        done_slot <= 6'(slot);
        done_die <= 5'(die_of(q.sb, q.page) + q.result.die_delta);
        done_block_page <= 6'(q.page / 32);
        done_status <= status_word(q.result);
        if (verbose) $display("%0d result superblock %0d page %0d kind %0d bits %0d in slot %0d", cycle, q.sb, q.page,
                              q.result.kind, q.result.bits, slot);
      end else done_valid <= 0;
    end

    // slot returns
    if (ret_valid && ret_ready) begin
      if (ret_slot >= SLOTS || !slot_held[ret_slot]) error($sformatf("return of slot %0d, which scrub does not hold", ret_slot));
      else slot_held[ret_slot] = 0;
    end

    // relocation port, one operation at a time; the op is judged when it is accepted
    rl_done_valid <= 0;
    if (rl_valid && !rl_pending && server_busy) error("relocation op raised before the previous one finished");
    rl_pending = rl_valid && !rl_ready;
    if (rl_ready && !rl_valid) error("relocation op dropped before rl_ready");
    if (server_busy && server_done_at == cycle + 1) begin
      rl_done_valid <= 1;
      rl_done_status <= 2'(server_status);
      server_busy = 0;
      if (server_op == OP_START) server_started_at = cycle + 1;
    end
    rl_ready <= 0;
    if (rl_valid && !rl_ready && !server_busy && ($urandom % 100) < 70) begin
      int delay;
      case (rl_op)
        OP_START: delay = random_range(1, 3000);
        OP_PROGRAM: delay = random_range(1, 1500);
        default: delay = random_range(1, 20);
      endcase
      if ($urandom % 100 < 15) delay = 0;
      server_take();
      rl_ready <= 1;
      if (delay == 0) begin
        rl_done_valid <= 1;
        rl_done_status <= 2'(server_status);
        same_cycle_dones++;
        if (server_op == OP_START) server_started_at = cycle + 1;
      end else begin
        server_busy = 1;
        server_done_at = cycle + 1 + delay;
      end
    end

    rd_ready <= ($urandom % 100) < rd_ready_percent;
    ret_ready <= ($urandom % 100) < ret_ready_percent;
  endfunction

  always @(posedge clk) step();

  // The test class writes drive_* and this process passes them to the unit 1 ns after the falling
  // edge, because Verilator does not update logic that depends on a variable a class method writes.
  bit drive_reg_valid;
  bit [48:0] drive_reg_request;
  bit drive_rst = 1;

  always @(negedge clk) begin
    #1;
    reg_valid = drive_reg_valid;
    reg_request = drive_reg_request;
    rst = drive_rst;
  end

  // the test side is a class, whose tasks Verilator keeps out of line, which keeps the C++ of
  // the bench small enough to compile in seconds
  class Bench;

  // register access from the test, driven on the falling edge
  task automatic reg_access(bit write, int address, bit [31:0] data, output bit failed, output bit [31:0] rdata);
    longint start = cycle;
    @(negedge clk);
    drive_reg_request = {write, 16'(address), data};
    drive_reg_valid = 1;
    reg_done = 0;
    while (!reg_done && cycle - start < 3000) @(negedge clk);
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

  // walks

  function automatic bit settled();
    return all_reads_made() && model_op_next >= model_ops.size() && outstanding == 0 &&
           waiting.size() == 0 && !server_busy && !server_active && !rd_valid && !rl_valid && !done_valid;
  endfunction

  task automatic wait_done(longint limit);
    bit [31:0] status;
    longint start = cycle;
    forever begin
      repeat (100) @(posedge clk);
      if (settled()) begin
        reg_read(STATUS, status);
        if (status[1:0] == 2'b10) break;
      end
      if (cycle - start > limit) begin
        error($sformatf("walk not done after %0d cycles: read %0d of %0d, op %0d of %0d, %0d in flight",
                        limit, model_read_next, model_reads.size(), model_op_next, model_ops.size(), outstanding));
        break;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check_counters();
    int read_count = m_pages_read;
    if (fault == "count") read_count = m_pages_read + 1;
    reg_expect(PAGES_READ, read_count, '1, "PAGES_READ");
    reg_expect(BITS_CORRECTED, m_bits, '1, "BITS_CORRECTED");
    reg_expect(SECTORS_UNCORRECTABLE, m_sectors, '1, "SECTORS_UNCORRECTABLE");
    reg_expect(RELOCATIONS, m_relocations, '1, "RELOCATIONS");
    reg_expect(RELOCATION_FAILURES, m_failures, '1, "RELOCATION_FAILURES");
    reg_expect(PAGES_UNKNOWN, m_unknown, '1, "PAGES_UNKNOWN");
    reg_expect(LAST_RELOCATION, m_last_relocation, 'h001F_0FFF, "LAST_RELOCATION");
  endtask

  task automatic check_slots();
    for (int s = 0; s < SLOTS; s++)
      if (slot_held[s]) error($sformatf("slot %0d (superblock %0d page %0d) never given back", s, slot_owner_sb[s], slot_owner_page[s]));
  endtask

  // a walk of RANGE first to last, checked against the reference when it is done
  task automatic walk(int first, int last);
    model_walk(first, last, -1);
    reg_write(RANGE, (last << 16) | first);
    if (!control_enabled) reg_write(CONTROL, 1);
    wait_done(20000000);
    check_counters();
    check_slots();
    reg_expect(POSITION, first, '1, "POSITION after the walk");
  endtask

  function automatic void summary();
    $display("figure %0d cycles, %0d reads taken, peak %0d in flight, %0d results out of order, %0d relocations started, %0d committed, %0d abandoned, %0d dones in the cycle of rl_ready",
             cycle, requests_taken, peak_outstanding, out_of_order, m_triggers, m_commits, m_abandons, same_cycle_dones);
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
      if (command == "superblock" && fields == 4) begin
        sb_offset[a[0]] = a[1];
        sb_written[a[0]] = a[2];
      end
      else if (command == "page" && fields == 7) special[page_key(a[0], a[1])] = '{a[2], a[3], 4'(a[4]), 4'(a[5]), 0};
      else if (command == "reread" && fields == 8) override[page_key(a[0], a[1])] = '{a[2], a[3], 4'(a[4]), 4'(a[5]), a[6]};
      else if (command == "status" && fields == 6) op_status[op_key(a[0], a[1], a[2], a[3])] = a[4];
      else if (command == "threshold" && fields == 2) reg_write(THRESHOLD, a[0]);
      else if (command == "interval" && fields == 2) reg_write(INTERVAL, a[0]);
      else if (command == "latency" && fields == 3) begin
        lat_min = a[0];
        lat_max = a[1];
      end
      else if (command == "walk" && fields == 3) walk(a[0], a[1]);
      else if (command == "expect" && fields == 4) begin
        check(m_commits == a[0] && m_abandons == a[1] && m_triggers == a[2],
              $sformatf("%s line %0d: the reference has %0d commits, %0d abandons and %0d starts, the case expects %0d, %0d and %0d",
                        path, number, m_commits, m_abandons, m_triggers, a[0], a[1], a[2]));
      end
      else error($sformatf("%s line %0d not understood: %s", path, number, line));
    end
    $fclose(file);
    if (commands == 0) error($sformatf("case file %s holds no command", path));
  endtask

  `include "tests.svh"
  endclass

  Bench bench = new();

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "walk";
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases/scrub";
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    last_request = '{-1, -1};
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
    if (!$value$plusargs("cycles=%d", limit)) limit = 30000000;
    wait (cycle >= limit);
    $display("FAIL %s (time-out after %0d cycles)", test_name, limit);
    $fatal(1, "time-out");
  end
endmodule
