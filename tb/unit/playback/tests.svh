  // pages of random sizes around the frame boundaries
  function automatic void random_pages(int sb, int first, int count);
    for (int page = first; page < first + count; page++) begin
      int pick = $urandom % 10;
      int bytes = pick < 4 ? 4096 : pick == 4 ? 1024 : pick == 5 ? 1028 : random_range(1, 4096);
      set_page(sb, page, 0, bytes, 0, 0, 0);
    end
  endfunction

  task automatic print_hits();
    for (int h = 0; h < HIT_CLASSES; h++)
      $display("figure resets %-40s port 0 %3d  port 1 %3d", hit_name[h], hits[0][h], hits[1][h]);
    $display("figure %0d port resets, %0d external resets of a port, %0d restarts inside a page, %0d frames cut",
             resets_done[0] + resets_done[1], hard_resets_done, restarts_inside_page, frames_abandoned[0] + frames_abandoned[1]);
  endtask

  // extents of several lengths on both ports, valid bytes, refused pushes and a full queue
  task automatic test_extents();
    run_case("extents");
    check_end();
  endtask

  // stop on the last-page flag, erased end, unreadable pages and lost sectors
  task automatic test_extent_end();
    run_case("extent_end");
    check_end();
  endtask

  // results far out of order, slow switch, response errors on pool words
  task automatic test_order();
    lat_min = 20;
    lat_max = 6000;
    req_ready_percent = 50;
    rsp_error_percent = 2;
    for (int i = 0; i < 6; i++) random_pages(40 + i, 0, 16);
    reg_write(CONTROL, 1);
    for (int i = 0; i < 6; i++) push(40 + i, 0, 16, i % 2, 7 - i, 0);
    drain(5000000);
    check_end();
    check(peak_in_flight == READ_AHEAD, $sformatf("at most %0d reads were in flight, the engine may take %0d", peak_in_flight, READ_AHEAD));
    check(out_of_order >= 20, $sformatf("only %0d results came back out of order", out_of_order));
  endtask

  // port resets at random points and in the two windows of DR-16
  task automatic test_port_reset();
    int extents_count = 16;
    for (int i = 0; i < extents_count; i++) random_pages(100 + i, 10 * i, 12);
    set_page(103, 35, 2, 4096, 0, 0, 0);
    set_page(106, 62, 3, 4096, 0, 0, 0);
    release_percent = 35;
    mid_percent = 6;
    boundary_percent = 10;
    offer_percent = 3;
    resets_enabled = 1;
    reg_write(CONTROL, 1);
    fork
      begin
        for (int i = 0; i < extents_count; i++) push(100 + i, 10 * i, 12, (i / 2) % 2, random_range(0, 7), 0);
        drain(5000000);
        resets_enabled = 0;
      end
      // random resets of either port, some of them twice inside the settle time
      while (resets_enabled) begin
        int p = $urandom % 2;
        repeat (random_range(800, 5000)) @(posedge sys_clk);
        if (!resets_enabled) break;
        // some resets are long, and sometimes the link is down instead
        if ($urandom % 100 < 8) begin
          link_down[p] = 1;
          links_down++;
          repeat (random_range(2000, 6000)) @(posedge sys_clk);
          link_down[p] = 0;
          continue;
        end
        schedule_reset(p, 0, $urandom % 100 < 5 ? random_range(2000, 5000) : random_range(1, 200), 0);
        if ($urandom % 100 < 20) begin
          repeat (random_range(60, 400)) @(posedge sys_clk);
          wait (reset_until[p] < 0 && reset_at[p] < 0);
          schedule_reset(p, 0, random_range(1, 30), 0);
        end
      end
    join
    wait (reset_until[0] < 0 && reset_until[1] < 0);
    drain(2000000);
    check_end();
    print_hits();
    check(hits[0][HIT_MID_FRAME] + hits[1][HIT_MID_FRAME] >= 3,
          $sformatf("only %0d resets in the middle of a frame", hits[0][HIT_MID_FRAME] + hits[1][HIT_MID_FRAME]));
    check(hits[0][HIT_BEFORE_RELEASE] + hits[1][HIT_BEFORE_RELEASE] >= 3,
          $sformatf("only %0d resets between a page's last frame and its release",
                    hits[0][HIT_BEFORE_RELEASE] + hits[1][HIT_BEFORE_RELEASE]));
    check(hits[0][HIT_BETWEEN_FRAMES] + hits[1][HIT_BETWEEN_FRAMES] >= 3,
          $sformatf("only %0d resets between two frames of a page", hits[0][HIT_BETWEEN_FRAMES] + hits[1][HIT_BETWEEN_FRAMES]));
    $display("figure %0d periods of a link not up", links_down);
    check(resets_done[0] >= 5 && resets_done[1] >= 5, $sformatf("resets: port 0 %0d, port 1 %0d", resets_done[0], resets_done[1]));
  endtask

  // external reset of one port: idle, then with pages not released
  task automatic test_hard_reset();
    reg_write(CONTROL, 1);
    schedule_reset(1, 5, 40, 1);
    repeat (2000) @(posedge sys_clk);
    check(hard_checked == 0 && hard_pending[1], "external reset of idle port 1 not applied");
    random_pages(60, 0, 5);
    push(60, 0, 5, 1, 3, 0);
    drain(2000000);
    check(hard_checked == 1, "no frame after the external reset of port 1");

    // resets of port 0 in the windows of the port-reset test, every one external
    for (int i = 0; i < 4; i++) random_pages(61 + i, 0, 10);
    release_percent = 30;
    mid_percent = 5;
    boundary_percent = 8;
    hard_percent = 100;
    min_reset_gap = 2500;
    resets_enabled = 1;
    for (int i = 0; i < 4; i++) push(61 + i, 0, 10, 0, 6, 0);
    while (!all_sent()) @(posedge sys_clk);
    resets_enabled = 0;
    wait (reset_until[0] < 0 && reset_at[0] < 0);
    words_slack = 256 * (hard_resets_done - 1);
    drain(3000000);
    check_end();
    print_hits();
    check(hard_resets_done >= 4, $sformatf("only %0d external resets of port 0", hard_resets_done - 1));
    check(hard_checked == hard_resets_done, $sformatf("%0d of %0d external resets followed by a frame", hard_checked, hard_resets_done));
  endtask

  // external reset of the whole device in mid traffic, an access in its first cycle after
  task automatic test_device_reset();
    bit failed;
    bit [31:0] data;
    for (int i = 0; i < 4; i++) random_pages(70 + i, 0, 8);
    reg_write(CONTROL, 1);
    push(70, 0, 8, 0, 1, 0);
    push(71, 0, 8, 1, 2, 0);
    wait (frames_taken[0] + frames_taken[1] >= 10);
    @(negedge sys_clk);
    device_reset_hold = 1;
    drive_sys_rst = 1;
    standins_reset();
    repeat (30) @(negedge sys_clk);

    // a read in the first cycle out of reset
    drive_sys_rst = 0;
    device_reset_hold = 0;
    drive_reg_request = {1'b0, 16'(BASE + STATUS), 32'h0};
    drive_reg_valid = 1;
    reg_done = 0;
    while (!reg_done) @(negedge sys_clk);
    drive_reg_valid = 0;
    check(!reg_answer[32] && reg_answer[31:0] == 0, $sformatf("STATUS in the first cycle after the reset answered 0x%09h", reg_answer));
    reg_expect(CONTROL, 0, '1, "CONTROL after the reset");
    check_counters();

    reg_write(CONTROL, 1);
    push(72, 0, 8, 1, 4, 0);
    push(73, 0, 8, 0, 5, 0);
    drain(3000000);
    check_end();
  endtask

  // abandon with pages in flight, then a pause with CONTROL bit 0 clear
  task automatic test_abandon();
    bit [31:0] status;
    random_pages(80, 0, 40);
    random_pages(81, 0, 10);
    random_pages(82, 100, 5);
    reg_write(CONTROL, 1);
    push(80, 0, 40, 0, 2, 0);
    wait (pages_received >= 6);
    reg_write(CONTROL, 3);
    push(81, 0, 10, 0, 5, 0);
    push(82, 100, 5, 1, 1, 0);
    wait (pages_received >= 11);
    reg_write(CONTROL, 0);
    repeat (20000) @(posedge sys_clk);
    reg_read(STATUS, status);
    check(status[0] == 1, $sformatf("STATUS 0x%08h while paused with extents queued", status));
    reg_expect(CONTROL, 0, '1, "CONTROL while paused");
    reg_write(CONTROL, 1);
    drain(3000000);
    check_end();
    check(completed_pages[0] >= 6 && completed_pages[0] < 40,
          $sformatf("%0d pages of the abandoned extent sent", completed_pages.exists(0) ? completed_pages[0] : 0));
    $display("figure %0d of 40 pages of the abandoned extent sent", completed_pages[0]);
  endtask

  // register block
  task automatic test_registers();
    bit [31:0] data;
    int offsets[13] = '{CONTROL, STATUS, EXTENT_SUPERBLOCK, EXTENT_PAGES, EXTENT_TARGET, EXTENT_PUSH,
                        PAGES_SENT, WORDS_SENT, SECTORS_LOST, PAGES_UNREADABLE, EXTENTS_ENDED_ERASED, EXTENTS_DONE, 'h30};

    // reset values
    for (int i = 0; i < 12; i++) reg_expect(offsets[i], 0, '1, $sformatf("offset 0x%02h after reset", offsets[i]));

    // staging registers
    reg_write(EXTENT_SUPERBLOCK, 'hFFFF_FABC);
    reg_expect(EXTENT_SUPERBLOCK, 'hABC, 'hFFF, "EXTENT_SUPERBLOCK");
    reg_write(EXTENT_PAGES, 'hFABC_F123);
    reg_expect(EXTENT_PAGES, 'h0ABC_0123, 'h0FFF_07FF, "EXTENT_PAGES");
    reg_write(EXTENT_TARGET, 'hFFFF_FFFF);
    reg_expect(EXTENT_TARGET, 'h171, 'h171, "EXTENT_TARGET");
    reg_write(EXTENT_TARGET, 'h0000_0000);
    reg_expect(EXTENT_TARGET, 0, 'h171, "EXTENT_TARGET cleared");
    reg_expect(EXTENT_PUSH, 0, '1, "EXTENT_PUSH read");

    // CONTROL keeps bit 0 only
    reg_write(CONTROL, 'hFFFF_FFFD);
    reg_expect(CONTROL, 1, '1, "CONTROL after writing 0xFFFFFFFD");
    reg_write(CONTROL, 3);
    reg_expect(CONTROL, 1, '1, "CONTROL after writing 3");
    reg_write(CONTROL, 0);
    reg_expect(CONTROL, 0, '1, "CONTROL after writing 0");

    // read-only registers ignore writes without an error
    for (int i = 6; i < 12; i++) begin
      reg_write(offsets[i], 'h1234_5678);
      reg_expect(offsets[i], 0, '1, $sformatf("counter at 0x%02h after a write", offsets[i]));
    end
    reg_write(STATUS, 'hFFFF_FFFF);
    reg_expect(STATUS, 0, '1, "STATUS after a write");

    // unlisted, outside and misaligned addresses
    reg_expect_error(0, BASE + 'h30, 0, "read of unlisted offset 0x30");
    reg_expect_error(1, BASE + 'h34, 1, "write of unlisted offset 0x34");
    reg_expect_error(0, BASE + 'hFC, 0, "read of unlisted offset 0xFC");
    reg_expect_error(0, BASE + 'h100, 0, "read outside the block");
    reg_expect_error(1, BASE - 4, 0, "write outside the block");
    reg_expect_error(0, BASE + 'h02, 0, "misaligned read");
    reg_expect_error(1, BASE + 'h15, 0, "misaligned push");
    reg_expect(STATUS, 0, '1, "STATUS after the misaligned push");

    // STATUS with extents queued and playback disabled, then running
    random_pages(90, 0, 6);
    push(90, 0, 3, 0, 0, 0);
    push(90, 3, 3, 1, 0, 0);
    repeat (500) @(posedge sys_clk);
    reg_expect(STATUS, 'h21, '1, "STATUS with two extents queued, disabled");
    check(serial_count == 0, "reads raised while disabled");
    reg_write(CONTROL, 1);
    repeat (300) @(posedge sys_clk);
    reg_read(STATUS, data);
    check(data[0] == 1 && data[15:8] >= 1 && data[15:8] <= READ_AHEAD && data[7:4] <= 2,
          $sformatf("STATUS 0x%08h while running", data));
    drain(2000000);
    check_end();
  endtask

  task automatic run_test(string name);
    case (name)
      "extents": test_extents();
      "extent_end": test_extent_end();
      "order": test_order();
      "port_reset": test_port_reset();
      "hard_reset": test_hard_reset();
      "device_reset": test_device_reset();
      "abandon": test_abandon();
      "registers": test_registers();
      default: error($sformatf("no test named %s", name));
    endcase
  endtask
