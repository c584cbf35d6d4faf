package standins;

  localparam int SLOTS = 48;
  localparam int STREAMS = 16;
  localparam int DIES = 32;

  localparam int OP_PROGRAM = 0;
  localparam int OP_ERASE = 2;
  localparam int OP_STATUS = 3;
  localparam int OP_RESET = 4;
  localparam int OP_SUSPEND = 5;
  localparam int OP_RESUME = 6;

  int errors;
  longint now;

  function automatic void error(string message);
    errors++;
    if (errors <= 25) $display("%0d ERROR %s", now, message);
    if (errors == 25) $display("%0d further errors are counted, not printed", now);
  endfunction

  // switch: page pool, stream pages and client port

  typedef enum int {FREE, OPEN, WAITING, ENGINE} slot_state_t;

  class SlotPool;
    slot_state_t state[SLOTS];
    int owner[SLOTS];
    bit [63:0] spare[SLOTS][4];
    bit [3:0] written[SLOTS];
    int free_list[$];

    int open_slot[STREAMS];
    int open_words[STREAMS];
    int to_send[STREAMS];
    int interval[STREAMS];
    longint next_fill[STREAMS];
    int words_per_page[STREAMS];
    longint stalled_cycles;

    int report_slot[$];
    int report_stream[$];
    int report_words[$];
    int delayed_stream[$];
    int delayed_slot[$];
    int delayed_words[$];
    longint delayed_time[$];

    int ready_percent = 75;
    int close_latency = 3;
    int close_report_delay = 0;
    int close_count;
    longint close_seen;

    // driven values
    bit page_valid;
    int page_slot, page_stream, page_words;
    bit close_ready, free_ready, req_ready;

    // events of the last step
    bit took;
    int took_slot, took_stream, took_words;
    bit freed;
    int freed_slot;
    bit early[SLOTS];
    bit closed;
    int closed_stream;

    function new();
      for (int s = 0; s < SLOTS; s++) begin
        state[s] = FREE;
        free_list.push_back(s);
      end
      for (int t = 0; t < STREAMS; t++) begin
        open_slot[t] = -1;
        words_per_page[t] = 1024;
      end
    endfunction

    function automatic int engine_slots();
      int count = 0;
      for (int s = 0; s < SLOTS; s++) if (state[s] == ENGINE) count++;
      return count;
    endfunction

    function automatic int pending_pages();
      int count = report_slot.size() + delayed_slot.size();
      for (int t = 0; t < STREAMS; t++) count += to_send[t];
      return count;
    endfunction

    function automatic void report(int stream, int slot, int words);
      state[slot] = WAITING;
      report_slot.push_back(slot);
      report_stream.push_back(stream);
      report_words.push_back(words);
    endfunction

    function automatic void step(bit page_ready_in, bit close_valid_in, int close_stream_in,
                                 bit free_valid_in, int free_slot_in,
                                 bit req_valid_in, bit req_write_in, bit req_spare_in,
                                 int req_slot_in, int req_word_in, bit [63:0] req_wdata_in);
      took = 0;
      freed = 0;
      closed = 0;

      // page handshake
      if (page_ready_in && !page_valid) error("page_ready without page_valid");
      if (page_valid && page_ready_in) begin
        took = 1;
        took_slot = page_slot;
        took_stream = page_stream;
        took_words = page_words;
        state[page_slot] = ENGINE;
        if (early[page_slot]) begin
          early[page_slot] = 0;
          state[page_slot] = FREE;
          written[page_slot] = 0;
          free_list.push_back(page_slot);
          freed = 1;
          freed_slot = page_slot;
        end
        void'(report_slot.pop_front());
        void'(report_stream.pop_front());
        void'(report_words.pop_front());
      end

      // client port, spare-word writes only
      if (req_valid_in && req_ready) begin
        if (!req_write_in || !req_spare_in)
          error($sformatf("client request write=%0d spare=%0d, expected a spare write", req_write_in, req_spare_in));
        else if (req_word_in < 28 || req_word_in > 31)
          error($sformatf("spare write to word %0d of slot %0d", req_word_in, req_slot_in));
        else if (req_slot_in >= SLOTS)
          error($sformatf("spare write to slot %0d", req_slot_in));
        else if (!(state[req_slot_in] == ENGINE ||
                   (state[req_slot_in] == WAITING && page_valid && page_slot == req_slot_in)))
          error($sformatf("spare write to slot %0d which the engine does not hold (state %s)",
                          req_slot_in, state[req_slot_in].name()));
        else begin
          spare[req_slot_in][req_word_in - 28] = req_wdata_in;
          written[req_slot_in][req_word_in - 28] = 1;
        end
      end

      // slot return
      if (free_valid_in && free_ready) begin
        if (free_slot_in >= SLOTS)
          error($sformatf("free of slot %0d", free_slot_in));
        else if (state[free_slot_in] == WAITING && page_valid && page_slot == free_slot_in && !early[free_slot_in]) begin
          // kept out of the free list until the page is taken, so the rest of the run stays meaningful
          error($sformatf("slot %0d freed before the engine took its page", free_slot_in));
          early[free_slot_in] = 1;
        end else if (state[free_slot_in] != ENGINE)
          error($sformatf("free of slot %0d in state %s", free_slot_in, state[free_slot_in].name()));
        else begin
          state[free_slot_in] = FREE;
          written[free_slot_in] = 0;
          free_list.push_back(free_slot_in);
          freed = 1;
          freed_slot = free_slot_in;
        end
      end

      // close
      if (close_valid_in && close_ready) begin
        closed = 1;
        closed_stream = close_stream_in;
        close_count++;
        if (open_slot[close_stream_in] >= 0 && open_words[close_stream_in] > 0) begin
          delayed_stream.push_back(close_stream_in);
          delayed_slot.push_back(open_slot[close_stream_in]);
          delayed_words.push_back(open_words[close_stream_in]);
          delayed_time.push_back(now + close_report_delay);
          state[open_slot[close_stream_in]] = WAITING;
          open_slot[close_stream_in] = -1;
          open_words[close_stream_in] = 0;
        end
      end
      if (close_valid_in && !close_ready) begin
        if (close_seen == 0) close_seen = now;
      end else close_seen = 0;
      close_ready = close_valid_in && !close_ready && close_seen != 0 && now - close_seen >= close_latency;

      while (delayed_time.size() > 0 && delayed_time[0] <= now) begin
        report(delayed_stream.pop_front(), delayed_slot.pop_front(), delayed_words.pop_front());
        void'(delayed_time.pop_front());
      end

      // streams take slots and fill pages
      for (int t = 0; t < STREAMS; t++) begin
        if (open_slot[t] < 0 && free_list.size() > 0) begin
          open_slot[t] = free_list.pop_front();
          state[open_slot[t]] = OPEN;
          owner[open_slot[t]] = t;
          written[open_slot[t]] = 0;
          open_words[t] = 0;
        end
        if (to_send[t] > 0 && now >= next_fill[t]) begin
          if (open_slot[t] < 0) stalled_cycles++;
          else begin
            report(t, open_slot[t], words_per_page[t]);
            open_slot[t] = -1;
            to_send[t]--;
            next_fill[t] = now + interval[t];
          end
        end
      end

      // drive
      page_valid = report_slot.size() > 0;
      if (page_valid) begin
        page_slot = report_slot[0];
        page_stream = report_stream[0];
        page_words = report_words[0];
      end
      free_ready = ($urandom % 100) < ready_percent;
      req_ready = ($urandom % 100) < ready_percent;
    endfunction

    // open page of a stream gets this many words, for a later close
    function automatic bit fill_partial(int stream, int words);
      if (open_slot[stream] < 0) return 0;
      open_words[stream] = words;
      return 1;
    endfunction

    function automatic void check_end();
      int open_count = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] == ENGINE || state[s] == WAITING)
          error($sformatf("slot %0d still %s at the end", s, state[s].name()));
        if (state[s] == OPEN) begin
          open_count++;
          if (open_slot[owner[s]] != s) error($sformatf("slot %0d open but not the open page of its stream", s));
        end
      end
      if (free_list.size() + open_count != SLOTS)
        error($sformatf("%0d free and %0d open slots at the end, expected 48 in all", free_list.size(), open_count));
    endfunction
  endclass

  // flash array of the 32 dies

  class FlashBlock;
    bit erased;
    bit bad;
    int last_page = 63;
    bit [127:0] meta[64];
    bit good[64];
  endclass

  class FlashArray;
    FlashBlock blocks[int];

    function automatic FlashBlock at(int die, int block);
      int key = die * 4096 + block;
      if (!blocks.exists(key)) blocks[key] = new();
      return blocks[key];
    endfunction
  endclass

  // eight channels of four targets, die d = target x 8 + channel

  class ChannelSet;
    FlashArray flash = new();
    SlotPool pool;

    int op[DIES];
    int row[DIES];
    int slot[DIES];
    bit [127:0] meta[DIES];
    longint datain_end[DIES];
    longint done_at[DIES];
    int status[DIES];
    bit finished[DIES];
    int previous_last[DIES];
    bit during_suspend[DIES];
    bit suspended[DIES];
    int suspend_row[DIES];
    longint suspend_left[DIES];
    int suspend_status[DIES];
    bit need_reset[DIES] = '{default: 1};
    int reset_failures[DIES];
    int queue[8][$];

    // timing in sys_clk cycles
    int t_datain = 300;
    int t_program = 2500;
    int t_program_slow = 7000;
    int program_slow_percent = 10;
    int t_erase = 8000;
    int t_erase_slow = 40000;
    int erase_slow_percent = 10;
    int t_status = 20;
    int t_suspend = 5000;
    int erase_time_of_block[int];

    // programs that run during a suspended erase and time out
    int timeouts_in_suspend;
    int timeout_die = -1;
    int timeout_row;

    // injected results, key die x 2^18 + row
    int program_result[longint];
    int erase_result[longint];

    int ready_percent = 70;
    bit hold;
    bit quiet[8];
    bit in_reset[8];
    longint reset_cycles[8];

    // driven values
    bit cmd_ready[8];
    bit cpl_valid[8];
    int cpl_target[8];
    int cpl_status[8];

    // events of the last step
    int ev_kind[$];   // 0 accepted, 1 completion taken, 2 aborted by reset
    int ev_die[$];
    int ev_op[$];
    int ev_row[$];
    int ev_slot[$];
    int ev_status[$];

    int suspends, resumes, suspended_completions, programs_in_suspend, erase_passes;
    int cut_in_datain, cut_in_tprog, status_reads, resets;
    int violations;

    function new();
      for (int d = 0; d < DIES; d++) op[d] = -1;
    endfunction

    function automatic void event_out(int kind, int die, int operation, int row_in, int slot_in, int status_in);
      ev_kind.push_back(kind);
      ev_die.push_back(die);
      ev_op.push_back(operation);
      ev_row.push_back(row_in);
      ev_slot.push_back(slot_in);
      ev_status.push_back(status_in);
    endfunction

    function automatic void violation(string message);
      violations++;
      error(message);
    endfunction

    function automatic bit busy(int die);
      return op[die] >= 0;
    endfunction

    function automatic bit idle_all();
      for (int d = 0; d < DIES; d++) if (op[d] >= 0 || suspended[d]) return 0;
      return 1;
    endfunction

    function automatic int draw(int typical, int slow, int percent);
      if (($urandom % 100) < percent) return typical + $urandom % (slow - typical + 1);
      return typical;
    endfunction

    // accepted command
    function automatic void accept(int channel, int operation, int target, int row_in, int slot_in,
                                   bit [127:0] meta_in);
      int die = target * 8 + channel;
      int block = row_in >> 6;
      int page = row_in & 63;
      longint key = longint'(die) * 262144 + row_in;
      FlashBlock fb;

      if (need_reset[die] && operation != OP_RESET)
        violation($sformatf("op %0d to die %0d before its reset", operation, die));

      if (operation == OP_SUSPEND) begin
        if (op[die] != OP_ERASE || suspended[die])
          violation($sformatf("erase suspend to die %0d with no erase under way", die));
        else begin
          suspends++;
          if (!finished[die] && done_at[die] - now > t_suspend) begin
            suspend_left[die] = done_at[die] - now;
            suspend_status[die] = status[die];
            suspend_row[die] = row[die];
            status[die] = 3;
            done_at[die] = now + t_suspend;
          end
        end
        event_out(0, die, operation, row_in, slot_in, 0);
        return;
      end

      if (op[die] >= 0) begin
        violation($sformatf("op %0d to die %0d while op %0d is under way", operation, die, op[die]));
        return;
      end

      op[die] = operation;
      row[die] = row_in;
      slot[die] = slot_in;
      finished[die] = 0;
      during_suspend[die] = suspended[die];
      event_out(0, die, operation, row_in, slot_in, 0);

      case (operation)
        OP_PROGRAM: begin
          if (block < 4 || block > 4095) violation($sformatf("program of die %0d block %0d", die, block));
          if (suspended[die] && block == (suspend_row[die] >> 6))
            violation($sformatf("program of die %0d block %0d while its erase is suspended", die, block));
          if (suspended[die]) programs_in_suspend++;
          fb = flash.at(die, block);
          if (!fb.erased) violation($sformatf("program of die %0d block %0d page %0d before the block was erased", die, block, page));
          else if (page <= fb.last_page)
            violation($sformatf("program of die %0d block %0d page %0d after page %0d", die, block, page, fb.last_page));
          previous_last[die] = fb.last_page;
          fb.last_page = page;
          meta[die] = meta_in;
          datain_end[die] = now + t_datain;
          done_at[die] = now + t_datain + draw(t_program, t_program_slow, program_slow_percent);
          status[die] = fb.bad ? 1 : program_result.exists(key) ? program_result[key] : 0;
          if (program_result.exists(key)) program_result.delete(key);
          if (suspended[die] && timeouts_in_suspend > 0) begin
            timeouts_in_suspend--;
            status[die] = 2;
            timeout_die = die;
            timeout_row = row_in;
          end
        end
        OP_ERASE: begin
          if (block < 4 || block > 4095) violation($sformatf("erase of die %0d block %0d", die, block));
          if (suspended[die]) violation($sformatf("erase of die %0d while an erase is suspended", die));
          fb = flash.at(die, block);
          done_at[die] = now + (erase_time_of_block.exists(block) ? erase_time_of_block[block]
                                                                  : draw(t_erase, t_erase_slow, erase_slow_percent));
          status[die] = fb.bad ? 1 : erase_result.exists(key) ? erase_result[key] : 0;
          if (erase_result.exists(key)) erase_result.delete(key);
        end
        OP_STATUS: begin
          status_reads++;
          done_at[die] = now + t_status;
          status[die] = 0;
        end
        OP_RESET: begin
          if (!need_reset[die]) violation($sformatf("reset of die %0d that needs none", die));
          resets++;
          // the reset forgets a suspended erase and leaves its block half erased
          if (suspended[die]) begin
            fb = flash.at(die, suspend_row[die] >> 6);
            fb.last_page = 63;
            for (int p = 0; p < 64; p++) fb.good[p] = 0;
            suspended[die] = 0;
          end
          done_at[die] = now + t_status;
          status[die] = 0;
          if (reset_failures[die] > 0) begin
            status[die] = 2;
            reset_failures[die]--;
          end
        end
        OP_RESUME: begin
          if (!suspended[die]) violation($sformatf("erase resume to die %0d with no suspended erase", die));
          else begin
            resumes++;
            suspended[die] = 0;
            row[die] = suspend_row[die];
            done_at[die] = now + suspend_left[die];
            status[die] = suspend_status[die];
            op[die] = OP_ERASE;
          end
        end
        default: violation($sformatf("unexpected op %0d to die %0d", operation, die));
      endcase
    endfunction

    // array effect of an operation that ran to its end
    function automatic void finish(int die);
      FlashBlock fb = flash.at(die, row[die] >> 6);
      int page = row[die] & 63;
      finished[die] = 1;
      if (op[die] == OP_PROGRAM) begin
        fb.good[page] = status[die] == 0;
        fb.meta[page] = meta[die];
        if (status[die] == 1) fb.bad = 1;
      end
      if (op[die] == OP_ERASE && status[die] == 3) begin
        suspended[die] = 1;
        suspended_completions++;
      end else if (op[die] == OP_ERASE) begin
        if (status[die] == 0) begin
          fb.erased = 1;
          fb.last_page = -1;
          for (int p = 0; p < 64; p++) fb.good[p] = 0;
          erase_passes++;
        end
        if (status[die] == 1) fb.bad = 1;
      end
      queue[die % 8].push_back(die);
    endfunction

    // a channel reset cuts off every operation of its four targets
    function automatic void reset_channel(int channel);
      for (int target = 0; target < 4; target++) begin
        int die = target * 8 + channel;
        FlashBlock fb;
        if (op[die] == OP_PROGRAM && !finished[die]) begin
          fb = flash.at(die, row[die] >> 6);
          if (now < datain_end[die]) begin
            fb.last_page = previous_last[die];
            cut_in_datain++;
          end else begin
            fb.good[row[die] & 63] = 0;
            cut_in_tprog++;
          end
        end
        if ((op[die] == OP_ERASE && !finished[die]) || suspended[die]) begin
          fb = flash.at(die, (suspended[die] ? suspend_row[die] : row[die]) >> 6);
          fb.last_page = 63;
          for (int p = 0; p < 64; p++) fb.good[p] = 0;
        end
        if (op[die] >= 0) event_out(2, die, op[die], row[die], slot[die], finished[die] ? status[die] : -1);
        op[die] = -1;
        finished[die] = 0;
        suspended[die] = 0;
        // the reset can leave the target inside any command sequence
        need_reset[die] = 1;
      end
      queue[channel].delete();
    endfunction

    function automatic void step(bit [7:0] cmd_valid_in, int cmd_op_in[8], int cmd_target_in[8],
                                 int cmd_row_in[8], int cmd_slot_in[8], bit [7:0] cpl_ready_in,
                                 bit [7:0] channel_reset_in);
      for (int c = 0; c < 8; c++) begin
        if (channel_reset_in[c]) begin
          if (!in_reset[c]) reset_channel(c);
          else if (cmd_valid_in[c])
            violation($sformatf("cmd_valid of channel %0d high in its reset", c));
          in_reset[c] = 1;
          reset_cycles[c]++;
          cmd_ready[c] = 0;
          cpl_valid[c] = 0;
          continue;
        end
        in_reset[c] = 0;

        // completion handshake
        if (cpl_valid[c] && cpl_ready_in[c]) begin
          int die = queue[c].pop_front();
          event_out(1, die, op[die], row[die], slot[die], status[die]);
          if (op[die] == OP_RESET && status[die] != 2) need_reset[die] = 0;
          // status 2 stands for a time-out, after which the target's state is unknown
          if (op[die] != OP_RESET && status[die] == 2) need_reset[die] = 1;
          op[die] = -1;
          finished[die] = 0;
        end

        // command handshake
        if (cmd_ready[c] && cmd_valid_in[c])
          accept(c, cmd_op_in[c], cmd_target_in[c], cmd_row_in[c], cmd_slot_in[c],
                 cmd_slot_in[c] < SLOTS ? {pool.spare[cmd_slot_in[c]][1], pool.spare[cmd_slot_in[c]][0]} : 128'b0);
      end

      // array time
      for (int d = 0; d < DIES; d++)
        if (op[d] >= 0 && !finished[d] && !in_reset[d % 8] && done_at[d] <= now) finish(d);

      // drive
      for (int c = 0; c < 8; c++) begin
        if (in_reset[c]) continue;
        cpl_valid[c] = queue[c].size() > 0;
        if (cpl_valid[c]) begin
          cpl_target[c] = queue[c][0] / 8;
          cpl_status[c] = status[queue[c][0]];
        end
        cmd_ready[c] = !hold && !quiet[c] && ($urandom % 100) < ready_percent;
      end
    endfunction
  endclass

endpackage
