  task automatic gap_reset();
    gap_sum = 0;
    gap_min = 1 << 40;
    rises = 0;
    late_most = 0;
  endtask

  // walk order over superblocks of several sizes, last below first
  task automatic test_walk();
    run_case("walk");
  endtask

  task automatic test_threshold();
    run_case("threshold");
  endtask

  // programs in block order with the lost mask carried (DR-10), commit, erased end, full block
  task automatic test_relocate();
    run_case("relocate");
  endtask

  // a page of unknown strength abandons and is never committed (DR-06)
  task automatic test_unknown();
    run_case("unknown");
  endtask

  // start refused, failed program and commit, failed or foreign copy reads
  task automatic test_refusals();
    run_case("refusals");
  endtask

  // every gap against INTERVAL, and the mean gap where the interval sets the pace
  task automatic test_pacing();
    int intervals[10] = '{0, 1, 2, 3, 5, 9, 30, 100, 257, 1000};
    lat_min = 20;
    lat_max = 60;
    rd_ready_percent = 100;
    for (int i = 0; i < 10; i++) begin
      sb_offset[200 + i] = i;
      sb_written[200 + i] = intervals[i] >= 257 ? 60 : 150;
    end
    for (int i = 0; i < 10; i++) begin
      real mean;
      reg_write(INTERVAL, intervals[i]);
      gap_reset();
      walk(200 + i, 200 + i);
      mean = real'(gap_sum) / real'(rises - 1);
      $display("figure INTERVAL %4d: %0d reads, shortest gap %0d, mean gap %.2f cycles, at most %0d cycles past the pace",
               intervals[i], rises, gap_min, mean, late_most);
      // Two reads in flight cover a read of lat_max cycles from twice INTERVAL up, so no read
      // waits there and no gap may be shorter than INTERVAL.
      check(gap_min >= (2 * intervals[i] <= lat_max + PACE_SKEW + 2 ? 2 : intervals[i]),
            $sformatf("shortest gap %0d at INTERVAL %0d", gap_min, intervals[i]));
      if (intervals[i] >= 30)
        check(mean <= intervals[i] + 3.0, $sformatf("mean gap %.2f at INTERVAL %0d with fast reads", mean, intervals[i]));
    end

    // a write takes effect from the gap after the next read
    sb_written[210] = 12;
    reg_write(INTERVAL, 400);
    model_walk(210, 210, -1);
    reg_write(RANGE, (210 << 16) | 210);
    while (rises < 3) @(posedge clk);
    reg_write(INTERVAL, 1200);
    wait_done(200000);
    check_counters();
    check_slots();
  endtask

  // read rate at the reset INTERVAL against 16 MB/s, reads of 150 to 400 us
  task automatic test_rate();
    real rate;
    bit [31:0] interval;
    reg_read(INTERVAL, interval);
    check(interval == 25600, $sformatf("INTERVAL reads %0d after reset", interval));
    lat_min = 15000;
    lat_max = 40000;
    rd_ready_percent = 100;
    sb_offset[220] = 0;
    sb_written[220] = 40;
    gap_reset();
    walk(220, 220);
    rate = real'(rises - 1) * 1.0e8 / real'(latest_rise - first_rise) * 4096.0 / 1.0e6;
    $display("figure reads of 150 to 400 us: %0d reads, %.3f MB/s (%.1f pages/s) against 16 MB/s", rises, rate, rate * 1.0e6 / 4096.0);
    check(rate >= 15.9 && rate <= 16.01, $sformatf("scrub reads %.3f MB/s at the reset INTERVAL", rate));

    // slower reads, shown and not judged: two in flight limit the rate
    lat_min = 55000;
    lat_max = 65000;
    sb_written[221] = 30;
    gap_reset();
    walk(221, 221);
    rate = real'(rises - 1) * 1.0e8 / real'(latest_rise - first_rise) * 4096.0 / 1.0e6;
    $display("figure reads of 550 to 650 us (not judged): %0d reads, %.3f MB/s", rises, rate);
  endtask

  // no read is dropped in this walk, so every request but the two held was used
  function automatic int results_used_before_hold();
    return requests_taken - waiting.size();
  endfunction

  // RANGE written with two reads held in flight
  task automatic test_range_write();
    int used;
    lat_min = 300;
    lat_max = 600;
    sb_offset[230] = 3;
    sb_written[230] = 300;
    special[page_key(230, 4)] = '{2, 0, 4'h0, 4'h0, 0};
    sb_offset[231] = 7;
    sb_written[231] = 50;
    reg_write(INTERVAL, 10);
    model_walk(230, 230, -1);
    reg_write(RANGE, (230 << 16) | 230);
    reg_write(CONTROL, 1);
    while (results_given < 40) @(posedge clk);
    hold_results = 1;
    while (outstanding < 2) @(posedge clk);
    repeat (50) @(posedge clk);

    // the reference keeps the results that were used, in request order
    used = results_used_before_hold();
    model_reads.delete();
    model_ops.delete();
    model_read_next = 0;
    model_op_next = 0;
    m_pages_read = 0;
    m_bits = 0;
    m_sectors = 0;
    m_unknown = 0;
    model_walk(230, 230, used);
    restart_matching(model_reads.size());
    model_walk(230, 231, -1);
    $display("figure range written after %0d used results, %0d reads held in flight", used, waiting.size());
    reg_write(RANGE, (231 << 16) | 230);
    reg_expect(POSITION, 230, '1, "POSITION right after the RANGE write");
    hold_results = 0;
    wait_done(2000000);
    check_counters();
    check_slots();
  endtask

  // CONTROL cleared while a relocation is under way
  task automatic test_control();
    bit [31:0] status;
    longint raised;
    lat_min = 200;
    lat_max = 600;
    sb_offset[240] = 0;
    sb_written[240] = 300;
    special[page_key(240, 100)] = '{0, 80, 4'h0, 4'h0, 0};
    reg_write(INTERVAL, 10);
    model_walk(240, 240, -1);
    reg_write(RANGE, (240 << 16) | 240);
    reg_write(CONTROL, 1);
    while (!server_active) @(posedge clk);
    repeat (200) @(posedge clk);
    reg_write(CONTROL, 0);
    reg_read(STATUS, status);
    check(status[0], $sformatf("STATUS 0x%08h during the relocation", status));
    while (server_active || server_busy) @(posedge clk);
    repeat (30000) @(posedge clk);
    reg_read(STATUS, status);
    check(status[1:0] == 0, $sformatf("STATUS 0x%08h after the relocation, with CONTROL bit 0 clear", status));
    check(m_commits == 1, "the case expects one commit");
    raised = rises;
    repeat (10000) @(posedge clk);
    check(rises == raised, "reads raised while CONTROL bit 0 is clear");
    reg_write(CONTROL, 1);
    wait_done(2000000);
    check_counters();
    check_slots();
  endtask

  // register block
  task automatic test_registers();
    bit [31:0] data;
    reg_expect(CONTROL, 0, '1, "CONTROL after reset");
    reg_expect(STATUS, 0, '1, "STATUS after reset");
    reg_expect(INTERVAL, 25600, '1, "INTERVAL after reset");
    reg_expect(THRESHOLD, 48, 'hFF, "THRESHOLD after reset");
    reg_expect(RANGE, 'h0FBF_0004, 'h0FFF_0FFF, "RANGE after reset");
    reg_expect(POSITION, 'h0000_0004, 'h07FF_0FFF, "POSITION after reset");
    for (int offset = PAGES_READ; offset <= LAST_RELOCATION; offset += 4)
      reg_expect(offset, 0, '1, $sformatf("offset 0x%02h after reset", offset));

    reg_write(INTERVAL, 'hDEAD_BEEF);
    reg_expect(INTERVAL, 'hDEAD_BEEF, '1, "INTERVAL");
    reg_write(THRESHOLD, 'h1234_56A7);
    reg_expect(THRESHOLD, 'hA7, 'hFF, "THRESHOLD");
    reg_write(CONTROL, 'hFFFF_FFFE);
    reg_expect(CONTROL, 0, 1, "CONTROL bit 0 after writing 0xFFFFFFFE");
    for (int offset = PAGES_READ; offset <= LAST_RELOCATION; offset += 4) begin
      reg_write(offset, 'h5555_5555);
      reg_expect(offset, 0, '1, $sformatf("read-only offset 0x%02h after a write", offset));
    end
    reg_write(STATUS, 'hFFFF_FFFF);
    reg_expect(STATUS, 0, '1, "STATUS after a write");
    reg_write(POSITION, 'h0123_0456);
    reg_expect(POSITION, 'h0000_0004, 'h07FF_0FFF, "POSITION after a write");

    reg_expect_error(0, BASE + 'h34, 0, "read of unlisted offset 0x34");
    reg_expect_error(1, BASE + 'hFC, 0, "write of unlisted offset 0xFC");
    reg_expect_error(0, BASE + 'h100, 0, "read above the block");
    reg_expect_error(0, BASE - 4, 0, "read below the block");
    reg_expect_error(0, BASE + 'h09, 0, "misaligned read");
    reg_expect_error(1, BASE + 'h0E, 'h10, "misaligned write");
    reg_expect(THRESHOLD, 'hA7, 'hFF, "THRESHOLD after the misaligned write");

    // RANGE and POSITION, then POSITION of the next walk read while paused
    reg_write(INTERVAL, 500);
    reg_write(THRESHOLD, 48);
    sb_offset[250] = 0;
    sb_written[250] = 40;
    model_walk(250, 250, -1);
    reg_write(RANGE, 'hF0FA_F0FA);
    reg_expect(RANGE, 'h00FA_00FA, 'h0FFF_0FFF, "RANGE");
    reg_expect(POSITION, 250, '1, "POSITION after the RANGE write");
    reg_write(CONTROL, 1);
    while (rises < 6) @(posedge clk);
    reg_write(CONTROL, 0);
    while (outstanding > 0 || done_valid) @(posedge clk);
    repeat (20) @(posedge clk);
    reg_expect(POSITION, {5'h0, 11'(last_request.page + 1), 4'h0, 12'd250}, '1, "POSITION while paused");
    reg_write(CONTROL, 1);
    wait_done(200000);
    check_counters();
    reg_expect(POSITION, 250, '1, "POSITION after the range is done");
  endtask

  // reset in the middle of a relocation, an access in the first cycle after it
  task automatic test_reset();
    lat_min = 200;
    lat_max = 600;
    sb_offset[260] = 0;
    sb_written[260] = 200;
    special[page_key(260, 70)] = '{0, 99, 4'h1, 4'h0, 0};
    reg_write(INTERVAL, 10);
    reg_write(THRESHOLD, 60);
    model_walk(260, 260, -1);
    reg_write(RANGE, (260 << 16) | 260);
    reg_write(CONTROL, 1);
    while (!server_active || server_programs < 1) @(posedge clk);
    repeat (random_range(1, 300)) @(posedge clk);

    @(negedge clk);
    drive_rst = 1;
    standins_reset();
    repeat (20) @(negedge clk);
    drive_rst = 0;
    drive_reg_request = {1'b0, 16'(BASE + STATUS), 32'h0};
    drive_reg_valid = 1;
    reg_done = 0;
    while (!reg_done) @(negedge clk);
    drive_reg_valid = 0;
    check(!reg_answer[32] && reg_answer[31:0] == 0, $sformatf("STATUS in the first cycle after the reset answered 0x%09h", reg_answer));
    reg_expect(CONTROL, 0, '1, "CONTROL after the reset");
    reg_expect(INTERVAL, 25600, '1, "INTERVAL after the reset");
    reg_expect(THRESHOLD, 48, 'hFF, "THRESHOLD after the reset");
    reg_expect(RANGE, 'h0FBF_0004, 'h0FFF_0FFF, "RANGE after the reset");
    reg_expect(POSITION, 4, '1, "POSITION after the reset");
    check_counters();
    repeat (1000) @(posedge clk);
    check(!rd_valid && !rl_valid, "read or relocation raised after the reset with CONTROL bit 0 clear");

    sb_offset[261] = 5;
    sb_written[261] = 90;
    special[page_key(261, 33)] = '{0, 70, 4'h0, 4'h2, 0};
    reg_write(INTERVAL, 10);
    walk(261, 261);
    check(m_commits == 1, "the reference expects one commit after the reset");
  endtask

  task automatic run_test(string name);
    case (name)
      "walk": test_walk();
      "threshold": test_threshold();
      "relocate": test_relocate();
      "unknown": test_unknown();
      "refusals": test_refusals();
      "pacing": test_pacing();
      "rate": test_rate();
      "range_write": test_range_write();
      "control": test_control();
      "registers": test_registers();
      "reset": test_reset();
      default: error($sformatf("no test named %s", name));
    endcase
  endtask
