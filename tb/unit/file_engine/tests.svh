  function automatic longint row_key(int die, int block, int page);
    return longint'(die) * 262144 + block * 64 + page;
  endfunction

  function automatic bit stream_idle(int s);
    if (pool.to_send[s] != 0) return 0;
    foreach (pool.report_stream[i]) if (pool.report_stream[i] == s) return 0;
    foreach (pool.delayed_stream[i]) if (pool.delayed_stream[i] == s) return 0;
    return 1;
  endfunction

  task automatic wait_idle(int s, longint limit);
    longint start = cycle;
    while (!stream_idle(s) && cycle - start < limit) @(posedge clk);
    if (!stream_idle(s)) error($sformatf("stream %0d still has pages after %0d cycles", s, limit));
  endtask

  // die of every program, block order, erases, offsets and metadata over 2,150 pages
  task automatic test_placement();
    int wraps = 0;
    reg_write(CONTROL, 1);
    for (int s = 0; s < STREAMS; s++) record(s, 'h100 + s);
    send(5, 2060, 60);
    for (int s = 0; s < STREAMS; s++) if (s != 5) send(s, 3, 9000 + 700 * s);
    for (int s = 0; s < STREAMS; s++) if (s != 5) wait_idle(s, 200000);

    // file change closes the superblocks of three streams
    for (int s = 1; s <= 3; s++) record(s, 'h200 + s);
    for (int s = 0; s < STREAMS; s++) if (s != 5) send(s, 3, 6000 + 500 * s);
    drain(4000000);
    check_end();

    foreach (pages[i]) if (pages[i].stream == 5 && pages[i].n == 0 && pages[i].seq > 0) wraps++;
    if (wraps == 0) error("stream 5 never opened a second superblock");
    if (opens < 20) error($sformatf("only %0d superblocks opened, expected 20", opens));
    summary();
  endtask

  // 16 streams that complete their pages in the same cycle, round after round
  task automatic test_aligned16();
    bit [31:0] peak;
    bit [31:0] first_dies = 0;
    reg_write(CONTROL, 1);
    for (int s = 0; s < STREAMS; s++) record(s, 'h300 + s);
    repeat (10) @(posedge clk);
    for (int s = 0; s < STREAMS; s++) begin
      pool.to_send[s] = 60;
      pool.interval[s] = 3500;
      pool.next_fill[s] = cycle + 100;
    end
    drain(2000000);
    check_end();
    // the streams started together must not queue on one die
    foreach (pages[i]) if (pages[i].n == 0) first_dies[pages[i].die] = 1;
    if ($countones(first_dies) != 16)
      error($sformatf("first pages of the 16 streams on %0d dies (mask 0x%08h)", $countones(first_dies), first_dies));
    reg_read(PEAK_QUEUED, peak);
    $display("960 pages offered over 210,000 cycles took %0d cycles, peak pages queued %0d, stream stall cycles %0d",
             cycle, peak, pool.stalled_cycles);
    summary();
  endtask

  task automatic test_program_failure();
    chans.program_result[row_key(7, 4, 1)] = 1;
    chans.program_result[row_key(12, 4, 2)] = 2;
    chans.program_result[row_key(20, 5, 0)] = 1;
    chans.program_result[row_key(7, 4032, 1)] = 1;
    chans.program_result[row_key(7, 4033, 2)] = 1;
    reg_write(CONTROL, 1);
    for (int s = 0; s < 4; s++) record(s, 'h400 + s);
    send(0, 100, 200);
    wait_pages_taken(1, 10000);
    send(1, 100, 200);
    send(2, 60, 300);
    send(3, 60, 300);
    drain(3000000);
    check_end();
    if (m_program_failures != 5) error($sformatf("%0d program failures seen, 5 planted", m_program_failures));
    if (rm_count[7] != 3 || rm_count[12] != 1 || rm_count[20] != 1)
      error($sformatf("replacement counts %0d %0d %0d on dies 7, 12, 20, expected 3 1 1", rm_count[7], rm_count[12], rm_count[20]));
    summary();
  endtask

  task automatic test_erase_failure();
    // a factory bad block on die 9 and a bad replacement on die 10, loaded before recording
    reg_write(TABLE_ADDRESS, 'h1000 + 9 * 64);
    reg_write(TABLE_DATA, {14'h0, 6'd0, 12'd5});
    reg_write(TABLE_ADDRESS, 'h1000 + 10 * 64);
    reg_write(TABLE_DATA, {14'h0, 6'd0, 12'd0});
    reg_write(TABLE_ADDRESS, 'h2000 + 9);
    reg_write(TABLE_DATA, 1);
    reg_write(TABLE_DATA, 1);
    chans.flash.at(9, 5).bad = 1;
    chans.flash.at(10, 4032).bad = 1;

    chans.erase_result[row_key(10, 4, 0)] = 1;
    chans.erase_result[row_key(3, 4, 0)] = 1;
    chans.erase_result[row_key(3, 4032, 0)] = 2;
    chans.erase_result[row_key(9, 4032, 0)] = 1;
    chans.program_result[row_key(15, 4, 1)] = 1;
    chans.erase_result[row_key(15, 4032, 0)] = 1;

    reg_write(CONTROL, 1);
    record(0, 'h500);
    record(1, 'h501);
    send(0, 70, 200);
    wait_pages_taken(1, 10000);
    send(1, 70, 200);
    drain(3000000);
    check_end();
    if (m_erase_failures != 5) error($sformatf("%0d erase failures seen, 5 planted", m_erase_failures));
    if (rm_count[3] != 2 || rm_count[9] != 2 || rm_count[10] != 2 || rm_count[15] != 2)
      error($sformatf("replacement counts %0d %0d %0d %0d on dies 3, 9, 10, 15, expected 2 each",
                      rm_count[3], rm_count[9], rm_count[10], rm_count[15]));
    summary();
  endtask

  // channel reset while programs are in tPROG or in data-in
  task automatic test_channel_reset(bit during_datain);
    int resets = 0;
    int power_up_resets;
    chans.t_datain = during_datain ? 1500 : 300;
    chans.t_program = 4000;
    reg_write(CONTROL, 1);
    power_up_resets = chans.resets;
    for (int s = 0; s < 4; s++) begin
      record(s, 'h600 + s);
      send(s, 150, 150);
    end
    for (int k = 0; k < 4; k++) begin
      int channel = (3 * k + 1) % 8;
      int found = -1;
      longint start;
      repeat (20000) @(posedge clk);
      if (k == 0) chans.reset_failures[channel + 8] = 1;
      start = cycle;
      while (found < 0 && cycle - start < 200000) begin
        @(posedge clk);
        for (int target = 0; target < 4; target++) begin
          int die = target * 8 + channel;
          if (chans.op[die] == OP_PROGRAM && !chans.finished[die] &&
              (during_datain ? cycle + 20 < chans.datain_end[die] : cycle > chans.datain_end[die] + 10))
            found = die;
        end
      end
      if (found < 0) begin
        error($sformatf("no program under way on channel %0d to reset", channel));
        continue;
      end
      chans.quiet[channel] = 1;
      repeat (2) @(negedge clk);
      channel_reset[channel] = 1;
      repeat (40) @(negedge clk);
      channel_reset[channel] = 0;
      chans.quiet[channel] = 0;
      resets++;
    end
    drain(3000000);
    check_end();
    $display("%0d channel resets, %0d programs cut off in data-in, %0d in tPROG, %0d target resets after them, %0d status reads",
             resets, chans.cut_in_datain, chans.cut_in_tprog, chans.resets - power_up_resets, chans.status_reads);
    if (during_datain && chans.cut_in_datain == 0) error("no program was cut off in data-in");
    if (!during_datain && chans.cut_in_tprog == 0) error("no program was cut off in tPROG");
    // four targets per channel reset, and one more for the reset answered with status 2
    if (chans.resets - power_up_resets != 4 * resets + 1)
      error($sformatf("%0d target resets after %0d channel resets", chans.resets - power_up_resets, resets));
    if (chans.status_reads != 0) error($sformatf("%0d status reads, recovery uses RESET only", chans.status_reads));
    foreach (chans.need_reset[d]) if (chans.need_reset[d]) error($sformatf("die %0d never reset after its channel reset", d));
    summary();
  endtask

  // a 10 ms erase with programs of another superblock due on the same die
  task automatic test_erase_suspend();
    longint worst = 0;
    int first;
    chans.t_datain = 800;
    chans.t_program = 2500;
    chans.program_slow_percent = 0;
    chans.t_erase = 20000;
    chans.erase_slow_percent = 0;
    reg_write(CONTROL, 1);
    record(1, 'h7B1);
    send(1, 96, 100);
    drain(1000000);

    chans.erase_time_of_block[5] = 1000000;
    record(0, 'h7A0);
    send(0, 4, 10);
    repeat (3000) @(posedge clk);
    first = pages.size();
    send(1, 400, 2000);
    drain(4000000);
    check_end();
    for (int i = first; i < pages.size(); i++)
      if (pages[i].stream == 1 && pages[i].done_at - pages[i].taken_at > worst) worst = pages[i].done_at - pages[i].taken_at;
    $display("ERASE_SUSPEND=%0d: %0d suspends, %0d suspended completions, %0d programs in a suspend, %0d resumes",
             ERASE_SUSPEND, chans.suspends, chans.suspended_completions, chans.programs_in_suspend, chans.resumes);
    $display("ERASE_SUSPEND=%0d: worst stream 1 page from taken to programmed %0d cycles, peak engine slots %0d, stream stall cycles %0d",
             ERASE_SUSPEND, worst, peak_engine_slots, pool.stalled_cycles);
    if (!erase_passes_of_block.exists(5) || erase_passes_of_block[5] != 4)
      error($sformatf("%0d passing erases of block 5, expected 4", erase_passes_of_block.exists(5) ? erase_passes_of_block[5] : 0));
    if (ERASE_SUSPEND) begin
      if (chans.suspended_completions == 0) error("no erase was suspended");
      if (chans.programs_in_suspend == 0) error("no program ran during a suspend");
      if (chans.resumes == 0) error("no erase was resumed");
      if (worst > 200000) error($sformatf("a page waited %0d cycles with erase suspend on", worst));
    end
    summary();
  endtask

  task automatic test_close();
    int earlier;
    int lasts = 0;
    reg_write(CONTROL, 1);

    // short page after CLOSE
    record(2, 'h821);
    send(2, 40, 100);
    drain(500000);
    pool.close_report_delay = 400;
    if (!pool.fill_partial(2, 100)) error("stream 2 has no open page");
    reg_write(CLOSE, 2);
    repeat (50) @(posedge clk);
    reg_expect(CLOSING, 1 << 2, 'hFFFF, "CLOSING while the close waits");
    repeat (800) @(posedge clk);
    reg_expect(CLOSING, 0, 'hFFFF, "CLOSING after the short page");
    pool.close_report_delay = 0;
    send(2, 5, 100);
    drain(500000);

    // close of an empty page, then a STREAM write
    record(3, 'h831);
    send(3, 33, 100);
    drain(500000);
    earlier = pages.size();
    reg_write(CLOSE, 3);
    repeat (500) @(posedge clk);
    if (pages.size() != earlier) error("a page appeared after closing an empty page");
    reg_expect(CLOSING, 1 << 3, 'hFFFF, "CLOSING after an empty close");
    record(3, 'h832);
    reg_expect(CLOSING, 0, 'hFFFF, "CLOSING after the STREAM write");
    send(3, 3, 100);
    drain(500000);

    // a second CLOSE waits for the switch to accept the first
    record(4, 'h841);
    record(5, 'h851);
    send(4, 2, 100);
    send(5, 2, 100);
    drain(500000);
    void'(pool.fill_partial(4, 10));
    void'(pool.fill_partial(5, 20));
    pool.close_latency = 400;
    reg_write(CLOSE, 4);
    reg_write(CLOSE, 5);
    if (pool.close_count < 1 + 2) error("second CLOSE answered earlier the switch accepted the first");
    pool.close_latency = 3;
    drain(500000);

    // a full page that arrives while the stream is closing
    record(6, 'h861);
    send(6, 3, 100);
    drain(500000);
    reg_write(CONTROL, 0);
    send(6, 1, 10);
    repeat (200) @(posedge clk);
    if (!pool.fill_partial(6, 50)) error("stream 6 has no open page");
    reg_write(CLOSE, 6);
    repeat (200) @(posedge clk);
    reg_write(CONTROL, 1);
    drain(500000);
    reg_expect(CLOSING, 0, 'hFFFF, "CLOSING after the full and short pages");

    // new file number without a close
    record(7, 'h871);
    send(7, 5, 100);
    drain(500000);
    record(7, 'h872);
    send(7, 2, 100);
    drain(500000);

    check_end();
    foreach (pages[i]) lasts += pages[i].last;
    if (lasts != 4) error($sformatf("%0d pages expected to be last, the test plans 4", lasts));
    if (opens != 9) error($sformatf("%0d superblocks opened, the test plans 9", opens));
    summary();
  endtask

  task automatic test_registers();
    bit failed;
    bit [31:0] data;
    int earlier;
    int unlisted[] = '{'h08, 'h0C, 'h50, 'h54, 'h58, 'h5C, 'hD0, 'hE0, 'hFC};
    int read_only[] = '{STATUS, PAGES_PROGRAMMED, PROGRAM_FAILURES, ERASE_FAILURES, CLOSING, PAGES_DROPPED, DIES_STOPPED};

    // values after reset
    reg_expect(CONTROL, 0, 1, "CONTROL");
    reg_expect(STATUS, ERASE_SUSPEND << 10, 'h7FF, "STATUS");
    reg_expect(NEXT_SUPERBLOCK, 4, '1, "NEXT_SUPERBLOCK");
    reg_expect(WRITE_COUNT, 0, '1, "WRITE_COUNT");
    reg_expect(PEAK_QUEUED, 0, '1, "PEAK_QUEUED");
    reg_expect(CLOSING, 0, '1, "CLOSING");
    reg_expect(DIES_STOPPED, 0, '1, "DIES_STOPPED");
    foreach (unlisted[i]) begin
      reg_expect_error(0, BASE + unlisted[i], 0, "read");
      reg_expect_error(1, BASE + unlisted[i], 0, "write");
    end
    reg_expect_error(0, BASE + 1, 0, "read");
    reg_expect_error(1, BASE + 'h66, 0, "write");
    reg_expect_error(0, BASE - 4, 0, "read");
    reg_expect_error(0, BASE + 'h100, 0, "read");
    reg_expect_error(1, 0, 0, "write");

    // read and write
    reg_write(CONTROL, 1);
    reg_expect(CONTROL, 1, 1, "CONTROL");
    reg_write(CONTROL, 0);
    reg_expect(CONTROL, 0, 1, "CONTROL");
    for (int s = 0; s < STREAMS; s++) reg_write(STREAM + 4 * s, {16'hA000 + 16'(s), 15'h0, 1'(s % 2)});
    for (int s = 0; s < STREAMS; s++) reg_expect(STREAM + 4 * s, {16'hA000 + 16'(s), 15'h0, 1'(s % 2)}, 'hFFFF0001, "STREAM");
    for (int s = 0; s < STREAMS; s++) reg_write(STREAM + 4 * s, 0);
    reg_expect(CLOSE, 0, '1, "CLOSE");
    foreach (read_only[i]) begin
      int offset = read_only[i];
      reg_write(offset, 'hFFFFFFFF);
      reg_expect(offset, offset == STATUS ? ERASE_SUSPEND << 10 : 0, offset == STATUS ? 'h7FF : '1, "read-only register after a write");
    end
    reg_write(WRITE_COUNT, 'h00ABCDEF);
    reg_expect(WRITE_COUNT, 'h00ABCDEF, '1, "WRITE_COUNT");
    reg_write(NEXT_SUPERBLOCK, 100);
    reg_expect(NEXT_SUPERBLOCK, 100, '1, "NEXT_SUPERBLOCK");
    reg_write(NEXT_SUPERBLOCK, 4032);
    reg_expect(NEXT_SUPERBLOCK, 4032, '1, "NEXT_SUPERBLOCK");
    reg_expect_error(1, BASE + NEXT_SUPERBLOCK, 3, "write of 3 to NEXT_SUPERBLOCK");
    reg_expect_error(1, BASE + NEXT_SUPERBLOCK, 4033, "write of 4,033 to NEXT_SUPERBLOCK");
    reg_expect(NEXT_SUPERBLOCK, 4032, '1, "NEXT_SUPERBLOCK after refused writes");
    reg_write(NEXT_SUPERBLOCK, 4);
    reg_write(TABLE_ADDRESS, 'h1FFF);
    reg_expect(TABLE_ADDRESS, 'h1FFF, 'h3FFF, "TABLE_ADDRESS");

    // tables
    reg_write(TABLE_ADDRESS, 'h1000 + 2 * 64);
    reg_write(TABLE_DATA, {6'd3, 12'd77});
    reg_write(TABLE_DATA, {6'd0, 12'd4031});
    reg_expect(TABLE_ADDRESS, 'h1000 + 2 * 64 + 2, 'h3FFF, "TABLE_ADDRESS after two TABLE_DATA writes");
    reg_write(TABLE_ADDRESS, 'h1000 + 2 * 64);
    reg_expect(TABLE_DATA, {6'd3, 12'd77}, 'h3FFFF, "remap entry 0 of die 2");
    reg_expect(TABLE_DATA, {6'd0, 12'd4031}, 'h3FFFF, "remap entry 1 of die 2");
    reg_write(TABLE_ADDRESS, 'h2000 + 2);
    reg_write(TABLE_DATA, 100);
    reg_write(TABLE_ADDRESS, 'h2000 + 2);
    reg_expect(TABLE_DATA, 64, 'h7F, "replacement count written as 100");
    reg_write(TABLE_ADDRESS, 'h2000 + 2);
    reg_write(TABLE_DATA, 0);
    reg_write(TABLE_ADDRESS, 200);
    reg_write(TABLE_DATA, 'h80051234);
    reg_write(TABLE_ADDRESS, 200);
    reg_expect(TABLE_DATA, 'h80051234, 'h801FFFFF, "map entry 200");
    reg_write(TABLE_ADDRESS, 'h3000);
    reg_expect_error(0, BASE + TABLE_DATA, 0, "read of table 3");
    reg_write(TABLE_ADDRESS, 'h3000);
    reg_expect_error(1, BASE + TABLE_DATA, 0, "write of table 3");

    // table writes refused while recording
    reg_write(CONTROL, 1);
    reg_write(TABLE_ADDRESS, 'h2000 + 5);
    reg_expect_error(1, BASE + TABLE_DATA, 7, "table write while CONTROL bit 0 is set");
    reg_write(TABLE_ADDRESS, 'h2000 + 5);
    reg_expect(TABLE_DATA, 0, 'h7F, "replacement count after a refused write");

    // pages queued and its peak, with the channels holding off
    chans.hold = 1;
    record(0, 'h900);
    send(0, 5, 50);
    wait_pages_taken(5, 20000);
    repeat (200) @(posedge clk);
    reg_expect(STATUS, 5, 'h3F, "STATUS pages queued");
    reg_expect(PEAK_QUEUED, 5, '1, "PEAK_QUEUED");
    reg_write(CONTROL, 0);
    reg_write(TABLE_ADDRESS, 'h2000 + 5);
    reg_expect_error(1, BASE + TABLE_DATA, 7, "table write while pages are queued");
    reg_write(CONTROL, 1);
    chans.hold = 0;
    drain(200000);
    reg_expect(PEAK_QUEUED, 5, '1, "PEAK_QUEUED after the queue emptied");
    reg_write(PEAK_QUEUED, 'h1234);
    reg_expect(PEAK_QUEUED, 0, '1, "PEAK_QUEUED after a write");

    // no pages taken while CONTROL bit 0 is clear
    reg_write(CONTROL, 0);
    earlier = pages.size();
    send(0, 2, 50);
    repeat (3000) @(posedge clk);
    if (pages.size() != earlier) error("page taken while CONTROL bit 0 is clear");
    reg_write(CONTROL, 1);
    drain(200000);

    // dropped pages
    reg_write(STREAM + 4 * 10, {16'h0A00, 16'h0});
    send(10, 3, 50);
    drain(200000);
    reg_expect(PAGES_DROPPED, 3, '1, "PAGES_DROPPED");

    // superblocks exhausted
    reg_write(NEXT_SUPERBLOCK, 4031);
    record(11, 'hB00);
    send(11, 1, 10);
    drain(200000);
    record(11, 'hB01);
    earlier = pages.size();
    send(11, 1, 10);
    repeat (3000) @(posedge clk);
    if (pages.size() != earlier) error("page taken with no superblock left");
    reg_expect(STATUS, 1 << 8, 1 << 8, "STATUS bit 8 with no superblock left");
    reg_write(NEXT_SUPERBLOCK, 300);
    drain(200000);
    if (pages.size() != earlier + 1) error("page not taken after NEXT_SUPERBLOCK was written");
    reg_read(STATUS, data);
    $display("STATUS after the superblock was found: 0x%08h", data);

    // CLOSE of an empty stream leaves CLOSING set until a STREAM write
    reg_write(CLOSE, 9);
    repeat (100) @(posedge clk);
    reg_expect(CLOSING, 1 << 9, 'hFFFF, "CLOSING");
    reg_write(STREAM + 4 * 9, 0);
    reg_expect(CLOSING, 0, 'hFFFF, "CLOSING after the STREAM write");

    check_end();
    summary();
  endtask

  // die 30 has used all 64 replacements when its program fails
  task automatic test_die_stopped();
    bit [31:0] data;
    reg_write(TABLE_ADDRESS, 'h2000 + 30);
    reg_write(TABLE_DATA, 64);
    reg_read(DIES_STOPPED, data);
    $display("DIES_STOPPED after loading 64 replacements for die 30: 0x%08h", data);
    chans.program_result[row_key(30, 4, 0)] = 1;
    reg_write(CONTROL, 1);
    record(0, 'hA00);
    send(0, 40, 200);
    wait_idle(0, 200000);
    // a slow erase before a block's first page takes up to 40,000 cycles
    repeat (100000) @(posedge clk);
    if (!m_dies_stopped[30]) error("the planted failure on die 30 was not seen");
    reg_expect(DIES_STOPPED, 1 << 30, '1, "DIES_STOPPED");
    reg_expect(STATUS, (1 << 9) | 1, 'h23F, "STATUS with die 30 stopped");
    reg_expect(PROGRAM_FAILURES, 1, '1, "PROGRAM_FAILURES");
    reg_expect(PAGES_PROGRAMMED, 39, '1, "PAGES_PROGRAMMED");
    if (pool.engine_slots() != 1) error($sformatf("%0d slots held by the engine, expected the one of die 30", pool.engine_slots()));
    summary();
  endtask

  // every die erased ahead up to the superblocks listed, and quiet
  task automatic wait_ahead(int first, int last, longint limit);
    longint start = cycle;
    bit done = 0;
    while (!done && cycle - start < limit) begin
      repeat (256) @(posedge clk);
      done = chans.idle_all();
      for (int d = 0; d < DIES && done; d++)
        for (int sb = first; sb <= last && done; sb++)
          if (!ahead_erased[d].exists(sb)) done = 0;
    end
    if (!done) error($sformatf("superblocks %0d to %0d not erased ahead on every die within %0d cycles", first, last, limit));
  endtask

  function automatic void expect_ahead(int first, int last, string when);
    for (int d = 0; d < DIES; d++) begin
      int extra = 0;
      for (int sb = first; sb <= last; sb++)
        if (!ahead_erased[d].exists(sb)) error($sformatf("%s: superblock %0d not erased ahead on die %0d", when, sb, d));
      foreach (ahead_erased[d][sb]) if (sb < first || sb > last) extra++;
      if (extra != 0) error($sformatf("%s: die %0d has %0d erased superblocks outside %0d to %0d", when, d, extra, first, last));
    end
  endfunction

  function automatic void forget_ahead();
    for (int d = 0; d < DIES; d++) ahead_erased[d].delete();
  endfunction

  function automatic longint worst_first_page(int from);
    longint worst = 0;
    for (int i = from; i < pages.size(); i++)
      if (!pages[i].dropped && pages[i].n < 32 && pages[i].done_at - pages[i].taken_at > worst)
        worst = pages[i].done_at - pages[i].taken_at;
    return worst;
  endfunction

  function automatic bit erase_under_way();
    for (int d = 0; d < DIES; d++) if (chans.op[d] == OP_ERASE && !chans.finished[d]) return 1;
    return 0;
  endfunction

  // 16 aligned streams whose first blocks were erased ahead, then the next round erased while they record
  task automatic test_erase_ahead();
    longint worst;
    int passes;
    repeat (20000) @(posedge clk);
    if (chans.erase_passes != 0) error($sformatf("%0d erases with CONTROL bit 0 clear", chans.erase_passes));
    reg_write(CONTROL, 1);
    for (int s = 0; s < STREAMS; s++) record(s, 'hC00 + s);
    wait_ahead(4, 4 + ERASE_AHEAD - 1, 2000000);
    repeat (20000) @(posedge clk);
    expect_ahead(4, 4 + ERASE_AHEAD - 1, "before recording");
    passes = chans.erase_passes;
    if (passes != ERASE_AHEAD * DIES) error($sformatf("%0d erases before recording, expected %0d", passes, ERASE_AHEAD * DIES));

    for (int s = 0; s < STREAMS; s++) begin
      pool.to_send[s] = 60;
      pool.interval[s] = 3500;
      pool.next_fill[s] = cycle + 100;
    end
    drain(3000000);
    wait_ahead(4 + STREAMS, 4 + STREAMS + ERASE_AHEAD - 1, 2000000);
    check_end();
    worst = worst_first_page(0);
    $display("first pages: %0d programmed into blocks erased ahead, %0d erases of queued pages, worst wait %0d cycles",
             ahead_first_pages, queued_erases, worst);
    $display("%0d erases ahead, %0d suspends, %0d programs in a suspend, stream stall cycles %0d",
             ahead_erases, chans.suspends, chans.programs_in_suspend, pool.stalled_cycles);
    if (ahead_first_pages != STREAMS * DIES) error($sformatf("%0d first pages found their block erased ahead, expected %0d",
                                                             ahead_first_pages, STREAMS * DIES));
    if (queued_erases != 0) error($sformatf("%0d pages waited for an erase of their own block", queued_erases));
    if (pool.stalled_cycles != 0) error($sformatf("streams stalled for %0d cycles", pool.stalled_cycles));
    // 16 superblocks were opened, so the dies erase the next 16 meanwhile
    expect_ahead(4 + STREAMS, 4 + STREAMS + ERASE_AHEAD - 1, "after recording");
    if (chans.erase_passes != passes + ERASE_AHEAD * DIES)
      error($sformatf("%0d erases after recording, expected %0d", chans.erase_passes, passes + ERASE_AHEAD * DIES));
    if (ERASE_SUSPEND && (chans.programs_in_suspend == 0 || chans.resumes == 0))
      error("no program ran during a suspended erase ahead");
    summary();
  endtask

  // grown bad blocks found ahead, a program failure in a block erased ahead, and the tables and NEXT_SUPERBLOCK
  // writes that make the engine forget what it erased
  task automatic test_erase_ahead_failure();
    int earlier;
    chans.erase_result[row_key(6, 7, 0)] = 1;
    chans.erase_result[row_key(20, 4, 0)] = 2;
    chans.erase_result[row_key(20, 4032, 0)] = 1;
    chans.program_result[row_key(11, 5, 0)] = 1;
    reg_write(CONTROL, 1);
    for (int s = 0; s < 4; s++) record(s, 'hD00 + s);
    wait_ahead(4, 4 + ERASE_AHEAD - 1, 2000000);
    if (ahead_failures != 3) error($sformatf("%0d erases ahead failed, 3 planted", ahead_failures));
    if (rm_count[6] != 1 || rm_count[20] != 2)
      error($sformatf("replacement counts %0d and %0d on dies 6 and 20, expected 1 and 2", rm_count[6], rm_count[20]));
    send(0, 70, 200);
    wait_pages_taken(1, 10000);
    for (int s = 1; s < 4; s++) send(s, 70, 200);
    drain(3000000);
    wait_ahead(8, 8 + ERASE_AHEAD - 1, 2000000);
    if (m_program_failures != 1) error($sformatf("%0d program failures, 1 planted", m_program_failures));

    // a remap entry loaded for superblock 12 of die 9, which is erased ahead in its old block
    reg_write(CONTROL, 0);
    reg_write(TABLE_ADDRESS, 'h1000 + 9 * 64);
    reg_write(TABLE_DATA, {14'h0, 6'd0, 12'd12});
    reg_write(TABLE_ADDRESS, 'h2000 + 9);
    reg_write(TABLE_DATA, 1);
    forget_ahead();
    earlier = queued_erases;
    reg_write(CONTROL, 1);
    for (int s = 4; s < 9; s++) begin
      record(s, 'hD00 + s);
      send(s, 40, 300);
    end
    drain(3000000);
    wait_ahead(13, 13 + ERASE_AHEAD - 1, 2000000);
    if (queued_erases == earlier) error("no page erased its own block after the tables were written");

    // a jump of NEXT_SUPERBLOCK
    forget_ahead();
    reg_write(NEXT_SUPERBLOCK, 300);
    wait_ahead(300, 300 + ERASE_AHEAD - 1, 2000000);
    expect_ahead(300, 300 + ERASE_AHEAD - 1, "after NEXT_SUPERBLOCK was written");
    earlier = ahead_first_pages;
    record(9, 'hD09);
    send(9, 40, 200);
    drain(3000000);
    wait_ahead(301, 301 + ERASE_AHEAD - 1, 2000000);
    if (ahead_first_pages != earlier + DIES)
      error($sformatf("%0d first pages of superblock 300 found their block erased ahead, expected %0d",
                      ahead_first_pages - earlier, DIES));

    // no erase ahead starts while CONTROL bit 0 is clear
    reg_write(CONTROL, 0);
    forget_ahead();
    reg_write(NEXT_SUPERBLOCK, 600);
    earlier = chans.erase_passes;
    repeat (100000) @(posedge clk);
    if (chans.erase_passes != earlier) error($sformatf("%0d erases with CONTROL bit 0 clear", chans.erase_passes - earlier));
    reg_write(NEXT_SUPERBLOCK, 301);
    reg_write(CONTROL, 1);
    wait_ahead(301, 301 + ERASE_AHEAD - 1, 2000000);

    // a table write is taken while erases ahead are still under way after recording is disabled
    reg_write(NEXT_SUPERBLOCK, 400);
    forget_ahead();
    while (!erase_under_way()) @(posedge clk);
    reg_write(CONTROL, 0);
    reg_write(TABLE_ADDRESS, 'h2000 + 31);
    reg_write(TABLE_DATA, 0);
    if (!erase_under_way()) error("no erase ahead was under way at the table write");
    forget_ahead();
    reg_write(NEXT_SUPERBLOCK, 301);
    reg_write(CONTROL, 1);
    wait_ahead(301, 301 + ERASE_AHEAD - 1, 2000000);

    check_end();
    $display("%0d erases ahead, %0d of them failed, %0d erases of queued pages, %0d first pages into blocks erased ahead",
             ahead_erases, ahead_failures, queued_erases, ahead_first_pages);
    summary();
  endtask

  // streams that start in the cycle recording is enabled, so no block of the first round is erased ahead
  task automatic test_ahead_first_round();
    longint later_start[DIES];
    int seen[DIES];
    int late = 0;
    int first_pages = 0;
    for (int d = 0; d < DIES; d++) begin
      later_start[d] = -1;
      seen[d] = -1;
    end
    for (int s = 0; s < STREAMS; s++) record(s, 'hE00 + s);
    for (int s = 0; s < STREAMS; s++) begin
      pool.to_send[s] = 40;
      pool.interval[s] = 8000;
      pool.next_fill[s] = cycle;
    end

    // first erase ahead of a superblock of the next round on every die
    fork
      forever begin
        @(posedge clk);
        for (int d = 0; d < DIES; d++)
          if (ahead_pending[d] != seen[d]) begin
            seen[d] = ahead_pending[d];
            if (seen[d] >= 4 + STREAMS && later_start[d] < 0) later_start[d] = cycle;
          end
      end
    join_none
    reg_write(CONTROL, 1);
    drain(4000000);
    wait_ahead(4 + STREAMS, 4 + STREAMS + ERASE_AHEAD - 1, 2000000);
    disable fork;
    check_end();

    // a first page of the round programmed after such an erase started on its die waited behind it
    foreach (pages[i])
      if (!pages[i].dropped && pages[i].n < 32 && pages[i].sb < 4 + STREAMS) begin
        first_pages++;
        if (later_start[pages[i].die] >= 0 && pages[i].done_at > later_start[pages[i].die]) begin
          late++;
          if (late <= 5)
            $display("stream %0d sb %0d on die %0d done at %0d, erase ahead of the next round started at %0d",
                     pages[i].stream, pages[i].sb, pages[i].die, pages[i].done_at, later_start[pages[i].die]);
        end
      end
    $display("%0d first pages, %0d after an erase ahead of the next round on their die, worst wait %0d cycles",
             first_pages, late, worst_first_page(0));
    $display("%0d erases ahead, %0d erases of queued pages, %0d suspends, stream stall cycles %0d",
             ahead_erases, queued_erases, chans.suspends, pool.stalled_cycles);
    if (first_pages != STREAMS * DIES) error($sformatf("%0d first pages, expected %0d", first_pages, STREAMS * DIES));
    if (late != 0) error($sformatf("%0d first pages waited behind an erase ahead of the next round", late));
    expect_ahead(4 + STREAMS, 4 + STREAMS + ERASE_AHEAD - 1, "after recording");
    summary();
  endtask

  // commands that a die took, as text

  function automatic string command_name(int operation, int row);
    case (operation)
      OP_PROGRAM: return $sformatf("program %0d.%0d", row >> 6, row & 63);
      1: return $sformatf("read %0d.%0d", row >> 6, row & 63);
      OP_ERASE: return $sformatf("erase %0d", row >> 6);
      OP_STATUS: return "status";
      OP_RESET: return "reset";
      OP_SUSPEND: return "suspend";
      OP_RESUME: return "resume";
      default: return $sformatf("op %0d", operation);
    endcase
  endfunction

  // the first commands that a die took from a cycle on, every one when limit is 0
  function automatic string commands_of(int die, longint since, int limit);
    string text = "";
    int count = 0;
    foreach (channel_log[i])
      if (channel_log[i].kind == 0 && channel_log[i].die == die && channel_log[i].at >= since &&
          (limit == 0 || count < limit)) begin
        text = {text, text == "" ? "" : ", ", command_name(channel_log[i].op, channel_log[i].row)};
        count++;
      end
    return text;
  endfunction

  function automatic longint command_at(int die, int operation, int row);
    foreach (channel_log[i])
      if (channel_log[i].kind == 0 && channel_log[i].die == die && channel_log[i].op == operation && channel_log[i].row == row)
        return channel_log[i].at;
    error($sformatf("die %0d never took %s", die, command_name(operation, row)));
    return cycle;
  endfunction

  function automatic void expect_commands(int die, longint since, int limit, string expected);
    string seen = commands_of(die, since, limit);
    if (seen != expected) error($sformatf("die %0d took: %s; expected: %s", die, seen, expected));
  endfunction

  // a time-out resets its own die and no other
  function automatic void expect_resets_only(int die, longint since);
    foreach (channel_log[i])
      if (channel_log[i].kind == 0 && channel_log[i].op == OP_RESET && channel_log[i].die != die && channel_log[i].at >= since)
        error($sformatf("reset of die %0d at cycle %0d, only die %0d timed out", channel_log[i].die, channel_log[i].at, die));
  endfunction

  // a program answered with status 2, whose recovery RESET is answered with status 2 as well
  task automatic test_program_timeout();
    longint start = cycle;
    chans.program_result[row_key(12, 4, 2)] = 2;
    chans.reset_failures[12] = 1;
    reg_write(CONTROL, 1);
    record(0, 'hF00);
    send(0, 120, 200);
    drain(3000000);
    check_end();
    expect_commands(12, command_at(12, OP_PROGRAM, 4 * 64 + 2), 0,
                    "program 4.2, reset, reset, erase 4032, program 4032.2, program 4032.3");
    expect_resets_only(12, start);
    if (m_program_failures != 1) error($sformatf("%0d program failures, 1 planted", m_program_failures));
    if (rm_count[12] != 1 || rm_sb[12][0] != 4 || rm_from[12][0] != 2)
      error($sformatf("die 12 has %0d replacements, expected one for superblock 4 from page 2", rm_count[12]));
    summary();
  endtask

  // an erase of a recording block answered with status 2
  task automatic test_erase_timeout();
    longint start = cycle;
    chans.erase_result[row_key(3, 4, 0)] = 2;
    reg_write(CONTROL, 1);
    record(0, 'hF10);
    send(0, 40, 200);
    drain(3000000);
    check_end();
    expect_commands(3, command_at(3, OP_ERASE, 4 * 64), 0, "erase 4, reset, erase 4032, program 4032.0, program 4032.1");
    expect_resets_only(3, start);
    if (m_erase_failures != 1) error($sformatf("%0d erase failures, 1 planted", m_erase_failures));
    if (rm_count[3] != 1 || rm_sb[3][0] != 4 || rm_from[3][0] != 0)
      error($sformatf("die 3 has %0d replacements, expected one for superblock 4 from page 0", rm_count[3]));
    summary();
  endtask

  // a program run during a suspended erase times out, and the RESET that follows forgets the suspended erase
  task automatic test_suspend_timeout();
    longint start = cycle;
    int die;
    chans.t_datain = 800;
    chans.program_slow_percent = 0;
    chans.t_erase = 20000;
    chans.erase_slow_percent = 0;
    reg_write(CONTROL, 1);
    record(1, 'hF21);
    send(1, 96, 100);
    drain(1000000);

    chans.erase_time_of_block[5] = 100000;
    chans.timeouts_in_suspend = 1;
    record(0, 'hF20);
    send(0, 4, 10);
    repeat (3000) @(posedge clk);
    send(1, 96, 2000);
    drain(4000000);
    check_end();
    die = chans.timeout_die;
    if (die < 0) begin
      error("no program ran during a suspended erase");
      return;
    end
    $display("die %0d took: %s", die, commands_of(die, start, 0));
    // the erase starts again as operation 2, with no resume before it
    expect_commands(die, command_at(die, OP_PROGRAM, chans.timeout_row), 6,
                    {command_name(OP_PROGRAM, chans.timeout_row), ", reset, erase 5, program 5.0, erase 4032, ",
                     command_name(OP_PROGRAM, 4032 * 64 + (chans.timeout_row & 63))});
    expect_resets_only(die, start);
    if (m_program_failures != 1) error($sformatf("%0d program failures, 1 planted", m_program_failures));
    summary();
  endtask

  // power-up RESETs of die 5 answered seven times with status 2, one short of giving the die up
  task automatic test_reset_retry();
    int resets[DIES];
    foreach (channel_log[i]) if (channel_log[i].kind == 0 && channel_log[i].op == OP_RESET) resets[channel_log[i].die]++;
    for (int d = 0; d < DIES; d++)
      if (resets[d] != (d == 5 ? 8 : 1)) error($sformatf("%0d power-up resets of die %0d, expected %0d", resets[d], d, d == 5 ? 8 : 1));
    reg_expect(DIES_FAILED, 0, '1, "DIES_FAILED");
    reg_expect(STATUS, 0, 'hA00, "STATUS bits 9 and 11");
    reg_write(CONTROL, 1);
    record(0, 'hF30);
    send(0, 40, 200);
    drain(3000000);
    check_end();
    expect_commands(5, 0, 0, "reset, reset, reset, reset, reset, reset, reset, reset, erase 4, program 4.0, program 4.1");
    summary();
  endtask

  // stand-in settings that must be in place before the power-up RESETs
  function automatic void prepare_test(string name);
    if (name == "reset_retry") chans.reset_failures[5] = 7;
  endfunction

  task automatic run_test(string name);
    bit [31:0] status;
    // the tables take writes only once the power-up resets are done
    do reg_read(STATUS, status); while (status[11]);
    case (name)
      "placement": test_placement();
      "aligned16": test_aligned16();
      "program_failure": test_program_failure();
      "erase_failure": test_erase_failure();
      "channel_reset_tprog": test_channel_reset(0);
      "channel_reset_datain": test_channel_reset(1);
      "erase_suspend": test_erase_suspend();
      "close": test_close();
      "registers": test_registers();
      "die_stopped": test_die_stopped();
      "erase_ahead": test_erase_ahead();
      "erase_ahead_failure": test_erase_ahead_failure();
      "ahead_first_round": test_ahead_first_round();
      "program_timeout": test_program_timeout();
      "erase_timeout": test_erase_timeout();
      "suspend_timeout": test_suspend_timeout();
      "reset_retry": test_reset_retry();
      default: error($sformatf("no test named %s", name));
    endcase
  endtask
