  function automatic int access_slot();
    for (int s = 0; s < SLOTS; s++) if (owner[s] == ENGINE) return s;
    return -1;
  endfunction

  task automatic wait_access(longint limit);
    bit [31:0] status;
    longint start = cycle;
    forever begin
      reg_read(ACCESS_STATUS, status);
      if (!status[0]) break;
      if (cycle - start > limit) begin
        error($sformatf("access command under way after %0d cycles", limit));
        break;
      end
      repeat (50) @(posedge clk);
    end
  endtask

  task automatic access(int command, int die, int row);
    reg_write(ACCESS_ADDRESS, (die << 18) | row);
    reg_write(ACCESS_COMMAND, command);
    wait_access(200000);
  endtask

  task automatic wait_scan(longint limit);
    bit [31:0] status;
    longint start = cycle;
    forever begin
      reg_read(SCAN_STATUS, status);
      if (!status[0]) break;
      if (cycle - start > limit) begin
        error($sformatf("scan under way after %0d cycles", limit));
        break;
      end
      repeat (500) @(posedge clk);
    end
  endtask

  // three superblocks with remapped dies, bit errors, sectors past the limit and failed reads
  task automatic setup_reads();
    wait_recovered(200000);
    map_superblock(100, 5, 'h100);
    map_superblock(101, 20, 'h101);
    map_superblock(102, 0, 'h102);
    remap_entry(9, 0, 100, 2);
    remap_entry(9, 1, 100, 5);
    replacement_count(9, 2);
    remap_entry(12, 0, 101, 0);
    replacement_count(12, 1);
    remap_entry(3, 0, 4095, 0);
    remap_entry(3, 1, 102, 1);
    replacement_count(3, 2);
    preload(100, 300, 4'h0);
    preload(101, 100, 4'h2);
    preload(102, 80, 4'h0);
    for (int n = 0; n < 300; n += 7) read_flips[row_key(die_of(100, n), remap_block(100, die_of(100, n), n / 32) * 64 + n / 32)] = 1 + n % 20;
    read_past[row_key(die_of(100, 10), 100 * 64 + 0)] = 4'h5;
    read_status[row_key(die_of(100, 20), 100 * 64 + 0)] = 1;
    read_status[row_key(die_of(101, 30), 101 * 64 + 0)] = 2;
  endtask

  // routing to die and block, results, decoder handshake, slot return, counters
  task automatic test_reads();
    bit [31:0] data;
    setup_reads();
    for (int n = 0; n < 120; n++) request(0, 100, n);
    for (int n = 0; n < 110; n++) request(1, 101, n);
    for (int n = 0; n < 90; n++) request(0, 102, n);
    request(0, 100, 164);
    request(0, 100, 228);
    wait_clients(3000000);

    // a channel reset in the middle of reads
    for (int n = 200; n < 260; n++) request(n % 3 == 0 ? 1 : 0, 100, n);
    repeat (random_range(500, 3000)) @(posedge clk);
    while (!(t_op[2] == OP_READ || t_op[10] == OP_READ || t_op[18] == OP_READ || t_op[26] == OP_READ)) @(posedge clk);
    repeat (random_range(0, 100)) @(posedge clk);
    @(negedge clk);
    drive_channel_reset[2] = 1;
    repeat (40) @(negedge clk);
    drive_channel_reset[2] = 0;
    wait_clients(3000000);

    $display("figure %0d reads cut off by the reset of channel 2", reads_cut);
    check(reads_cut >= 1, "the reset of channel 2 cut off no read");
    reg_expect(READS, read_completions, '1, "READS");
    reg_expect(READ_FAILURES, failed_results[0] + failed_results[1], '1, "READ_FAILURES");
    reg_expect(READ_SLOTS, 0, '1, "READ_SLOTS at the end");
    check(failed_results[0] + failed_results[1] == 2, $sformatf("%0d failed reads, 2 planted", failed_results[0] + failed_results[1]));
    check(erased_results[0] == 10 && erased_results[1] == 10,
          $sformatf("erased results %0d and %0d, expected 10 and 10", erased_results[0], erased_results[1]));
    check_no_slots();
  endtask

  // shares of six and two slots while no slot is returned
  task automatic test_shares();
    bit [31:0] data;
    setup_reads();
    keep_slots = '{1, 1};
    for (int n = 0; n < 8; n++) request(0, 100, n);
    for (int n = 0; n < 3; n++) request(1, 101, n);
    repeat (20000) @(posedge clk);
    check(results[0] == 6 && results[1] == 2, $sformatf("results %0d and %0d while no slot comes back, shares are 6 and 2", results[0], results[1]));
    check(client_queue[0].size() == 2 && client_queue[1].size() == 1,
          $sformatf("requests left %0d and %0d, expected 2 and 1", client_queue[0].size(), client_queue[1].size()));
    reg_expect(READ_SLOTS, 'h26, '1, "READ_SLOTS with every share used");

    // a slot given back that the client does not hold is ignored
    @(negedge clk);
    returns[0].push_back('{kept_slots[1][0], cycle});
    repeat (2000) @(posedge clk);
    check(owner[kept_slots[1][0]] == SCRUB, "slot of scrub taken back by playback's return");
    reg_expect(READ_SLOTS, 'h26, '1, "READ_SLOTS after the foreign return");

    keep_slots = '{0, 0};
    for (int k = 0; k < 2; k++) begin
      foreach (kept_slots[k][i]) returns[k].push_back('{kept_slots[k][i], cycle + 10 * i});
      kept_slots[k].delete();
    end
    wait_clients(2000000);
    check(results[0] == 8 && results[1] == 3, $sformatf("results %0d and %0d at the end", results[0], results[1]));
    check(peak_held[0] == 6 && peak_held[1] == 2, $sformatf("peak slots %0d and %0d", peak_held[0], peak_held[1]));
    check_no_slots();
  endtask

  // slow decoders, unknown strength, a result for a slot that no read holds
  task automatic test_decoder();
    FlashPage p;
    setup_reads();
    for (int n = 0; n < 8; n++) begin
      int die = die_of(102, n);
      int row = remap_block(102, die, 0) * 64;
      p = flash[row_key(die, row)];
      if (n == 2) p.spare[30] = {8{8'h20}};
      if (n == 3) p.spare[30] = {32'h18181818, 32'hFFFFFFFF};
      if (n == 4) p.spare[30] = {56'h18181818181818, 8'hFF};
      if (n == 5) p.spare[31] = {32'hF0F0F0F0, 32'hE1E1E1E1};
    end
    decode_time_min = 2000;
    decode_time_max = 5000;
    dec_ready_percent = 20;
    for (int n = 0; n < 40; n++) request(n % 2, 102, n);
    repeat (3000) @(posedge clk);
    for (int s = 0; s < SLOTS; s++)
      if (owner[s] == FREE) begin
        result_slots.push_back(6'(s));
        result_values.push_back(32'h00FF_0000);
        spurious_sent++;
        break;
      end
    wait_clients(4000000);
    check(results[0] + results[1] == 40, $sformatf("%0d results for 40 requests", results[0] + results[1]));
    check(spurious_sent == 1, "no result for a free slot was sent");
    check_no_slots();
  endtask

  // access slot, window and system-page commands
  task automatic test_access();
    bit [31:0] data, status;
    bit failed;
    int slot;
    wait_recovered(200000);

    access(4, 6, 2 * 64);
    reg_read(ACCESS_STATUS, status);
    check(status[1] && status[3:2] == 0, $sformatf("ACCESS_STATUS 0x%08h after the erase", status));
    check(count_ops(OP_ERASE, 6, 128, 0) == 1, "erase of die 6 block 2 not seen");
    slot = access_slot();
    check(slot >= 0 && engine_slots() == 1, "the access slot is not the one slot with the engine");

    // window writes of data words 0 to 3 and spare words 28 to 31
    reg_write(WINDOW_ADDRESS, 0);
    for (int w = 0; w < 4; w++) begin
      reg_write(WINDOW_LOW, 'h1000_0000 + w);
      reg_write(WINDOW_HIGH, 'hA000_0000 + w);
    end
    reg_expect(WINDOW_ADDRESS, 4, 'h3FF, "WINDOW_ADDRESS after four words");
    reg_write(WINDOW_ADDRESS, 'h200 | 28);
    reg_write(WINDOW_LOW, 'h0000_0001);
    reg_write(WINDOW_HIGH, 'h0001_0000);
    reg_write(WINDOW_LOW, 'h0000_0005);
    reg_write(WINDOW_HIGH, 'h0002_1000);
    reg_write(WINDOW_LOW, 'h1818_1818);
    reg_write(WINDOW_HIGH, 'h1818_1818);
    reg_write(WINDOW_LOW, 'hF0F0_F0F0);
    reg_write(WINDOW_HIGH, 'hF0F0_F0F0);
    for (int w = 0; w < 4; w++)
      check(pool_data[slot][w] == {32'hA000_0000 + w, 32'h1000_0000 + w}, $sformatf("pool word %0d of the access slot is %h", w, pool_data[slot][w]));
    check(pool_spare[slot][29] == 64'h0002_1000_0000_0005 && pool_spare[slot][30] == 64'h1818_1818_1818_1818,
          "spare words of the access slot not as written");

    access(3, 6, 2 * 64);
    reg_read(ACCESS_STATUS, status);
    check(status[3:2] == 0, $sformatf("ACCESS_STATUS 0x%08h after the program", status));
    if (!flash.exists(row_key(6, 128))) error("no program of die 6 row 128");
    else begin
      for (int w = 0; w < 4; w++)
        check(flash[row_key(6, 128)].data[w] == {32'hA000_0000 + w, 32'h1000_0000 + w}, $sformatf("flash word %0d not as written", w));
      check(flash[row_key(6, 128)].spare[28] == 64'h0001_0000_0000_0001 && flash[row_key(6, 128)].spare[31] == 64'hF0F0_F0F0_F0F0_F0F0,
            "flash spare words not as written");
    end

    // read back through the decoders and the window
    reg_write(WINDOW_ADDRESS, 1);
    reg_write(WINDOW_LOW, 'hDEAD_0000);
    reg_write(WINDOW_HIGH, 'hDEAD_0001);
    read_flips[row_key(6, 128)] = 6;
    access(1, 6, 2 * 64);
    reg_expect(ACCESS_RESULT, slot_result[slot], '1, "ACCESS_RESULT of the decoded read");
    check(slot_result[slot][1:0] == 0 && slot_result[slot][23:16] == 6, $sformatf("decoder result 0x%08h", slot_result[slot]));
    reg_write(WINDOW_ADDRESS, 0);
    for (int w = 0; w < 4; w++) begin
      reg_expect(WINDOW_LOW, 'h1000_0000 + w, '1, $sformatf("WINDOW_LOW of word %0d", w));
      reg_expect(WINDOW_HIGH, 'hA000_0000 + w, '1, $sformatf("WINDOW_HIGH of word %0d", w));
    end

    // raw read of an erased page, a failed read, a failed program
    access(2, 6, 2 * 64 + 1);
    reg_expect(ACCESS_RESULT, 0, '1, "ACCESS_RESULT of a raw read");
    reg_write(WINDOW_ADDRESS, 0);
    reg_expect(WINDOW_LOW, 'hFFFF_FFFF, '1, "erased word through the window");
    check(slot_decoded[slot] == 0, "raw read went to the decoders");
    read_status[row_key(6, 130)] = 1;
    access(1, 6, 2 * 64 + 2);
    reg_expect(ACCESS_RESULT, 3, '1, "ACCESS_RESULT of a failed read");
    reg_expect(ACCESS_STATUS, 'h6, 'hF, "ACCESS_STATUS of a failed read");
    program_status[row_key(6, 131)] = 1;
    access(3, 6, 2 * 64 + 3);
    reg_expect(ACCESS_STATUS, 'h6, 'hF, "ACCESS_STATUS of a failed program");
    reg_expect(READ_SLOTS, 'h100, '1, "READ_SLOTS with the access slot");

    // refusals
    reg_write(ACCESS_ADDRESS, (6 << 18) | (2 * 64));
    reg_write(ACCESS_COMMAND, 2);
    reg_expect_error(1, ACCESS_COMMAND, 1, "a command while one runs");
    reg_expect_error(0, WINDOW_LOW, 0, "a window read while a command runs");
    wait_access(200000);
    reg_expect_error(1, ACCESS_COMMAND, 0, "command 0");
    reg_expect_error(1, ACCESS_COMMAND, 6, "command 6");
    reg_expect_error(1, ACCESS_COMMAND, 7, "command 7");
    reg_expect(ACCESS_COMMAND, 0, '1, "ACCESS_COMMAND read");

    // a window read answered with rsp_error leaves WINDOW_ADDRESS alone
    reg_write(WINDOW_ADDRESS, 5);
    rsp_error_slot = slot;
    rsp_error_word = 5;
    reg_expect_error(0, WINDOW_HIGH, 0, "a window read with rsp_error");
    reg_expect(WINDOW_ADDRESS, 5, 'h3FF, "WINDOW_ADDRESS after the error");
    rsp_error_slot = -1;

    // release, and what no slot allows
    access(5, 0, 0);
    reg_read(ACCESS_STATUS, status);
    check(!status[1], $sformatf("ACCESS_STATUS 0x%08h after the release", status));
    repeat (200) @(posedge clk);
    check(owner[slot] == FREE, "the access slot was not freed");
    reg_expect_error(0, WINDOW_LOW, 0, "a window read with no slot");
    reg_expect_error(1, WINDOW_HIGH, 0, "a window write with no slot");
    reg_write(ACCESS_COMMAND, 5);
    reg_expect(ACCESS_STATUS, 0, 'h3, "ACCESS_STATUS after a release with no slot");
    check_no_slots();
  endtask

  // factory scan: remap entries for marked data blocks, bad replacements stepped over
  task automatic test_scan();
    bit [31:0] data, status;
    int expected_reads[$];
    int seen[$];
    longint start;
    wait_recovered(200000);
    read_time_min = 100;
    read_time_max = 200;
    factory_mark[(2 * 4096 + 4032) * 2 + 0] = 1;
    factory_mark[(9 * 4096 + 4033) * 2 + 1] = 1;
    factory_mark[(3 * 4096 + 4031) * 2 + 0] = 1;
    factory_mark[(17 * 4096 + 4030) * 2 + 1] = 1;

    // reads in the order of the scan: last block first, dies 0 to 31, page 1 only after an unmarked page 0
    for (int block = 4033; block >= 4030; block--)
      for (int die = 0; die < DIES; die++) begin
        expected_reads.push_back(row_key(die, block * 64));
        if (!factory_mark.exists((die * 4096 + block) * 2) || (fault == "mark" && die == 3 && block == 4031))
          expected_reads.push_back(row_key(die, block * 64 + 1));
      end
    start = cycle;
    reg_write(SCAN_BLOCKS, (4 << 16) | 4030);
    reg_write(SCAN_START, 1);
    reg_expect_error(1, SCAN_START, 1, "SCAN_START during the scan");
    reg_expect_error(1, ACCESS_COMMAND, 2, "ACCESS_COMMAND during the scan");
    reg_expect_error(1, TABLE_DATA, 0, "a table write during the scan");
    wait_scan(3000000);
    reg_expect(SCAN_STATUS, 4 << 16, '1, "SCAN_STATUS after the first scan");
    foreach (op_log[i]) if (op_log[i].op == OP_READ && op_log[i].at >= start) seen.push_back(row_key(op_log[i].die, op_log[i].row));
    check(seen.size() == expected_reads.size(), $sformatf("%0d scan reads, expected %0d", seen.size(), expected_reads.size()));
    for (int i = 0; i < seen.size() && i < expected_reads.size(); i++)
      if (seen[i] != expected_reads[i]) begin
        error($sformatf("scan read %0d is die %0d row %0d, expected die %0d row %0d", i, seen[i] / 262144, seen[i] % 262144,
                        expected_reads[i] / 262144, expected_reads[i] % 262144));
        break;
      end

    table_read(1, 2 * 64 + 0, data);
    check(data[11:0] == 4095, $sformatf("die 2 entry 0 is 0x%05h, expected the bad mark 4095", data[17:0]));
    table_read(1, 9 * 64 + 1, data);
    check(data[11:0] == 4095, $sformatf("die 9 entry 1 is 0x%05h, expected the bad mark 4095", data[17:0]));
    table_read(1, 3 * 64 + 0, data);
    check(data[17:0] == 4031, $sformatf("die 3 entry 0 is 0x%05h, expected superblock 4031 from page 0", data[17:0]));
    table_read(1, 17 * 64 + 0, data);
    check(data[17:0] == 4030, $sformatf("die 17 entry 0 is 0x%05h, expected superblock 4030 from page 0", data[17:0]));
    table_read(2, 2, data);
    check(data[6:0] == 0, $sformatf("die 2 count %0d, expected 0", data[6:0]));
    table_read(2, 3, data);
    check(data[6:0] == 1, $sformatf("die 3 count %0d, expected 1", data[6:0]));
    table_read(2, 17, data);
    check(data[6:0] == 1, $sformatf("die 17 count %0d, expected 1", data[6:0]));

    // second scan: a system block, data blocks of which one steps over the bad replacement, a failed read
    factory_mark[(1 * 4096 + 2) * 2 + 0] = 1;
    factory_mark[(2 * 4096 + 5) * 2 + 0] = 1;
    factory_mark[(20 * 4096 + 11) * 2 + 1] = 1;
    read_status[row_key(25, 6 * 64)] = 2;
    reg_write(SCAN_BLOCKS, (10 << 16) | 2);
    reg_write(SCAN_START, 1);
    wait_scan(4000000);
    reg_expect(SCAN_STATUS, 4 << 16, '1, "SCAN_STATUS after the second scan");
    table_read(1, 2 * 64 + 1, data);
    check(data[17:0] == 5, $sformatf("die 2 entry 1 is 0x%05h, expected block 5 from page 0 after the bad entry 0", data[17:0]));
    table_read(2, 2, data);
    check(data[6:0] == 2, $sformatf("die 2 count %0d, expected 2", data[6:0]));
    table_read(1, 20 * 64 + 0, data);
    check(data[17:0] == 11, $sformatf("die 20 entry 0 is 0x%05h, expected block 11", data[17:0]));
    table_read(1, 25 * 64 + 0, data);
    check(data[17:0] == 6, $sformatf("die 25 entry 0 is 0x%05h, expected block 6 after its failed read", data[17:0]));
    table_read(2, 1, data);
    check(data[6:0] == 0, $sformatf("die 1 count %0d after a marked system block", data[6:0]));

    // limits of SCAN_BLOCKS
    reg_write(SCAN_BLOCKS, (0 << 16) | 100);
    reg_write(SCAN_START, 1);
    repeat (100) @(posedge clk);
    reg_expect(SCAN_STATUS, 0, '1, "SCAN_STATUS after a scan of no block");
    reg_write(SCAN_BLOCKS, (2 << 16) | 4095);
    reg_expect_error(1, SCAN_START, 1, "a scan past block 4,095");

    // the scan keeps the access slot
    reg_expect(ACCESS_STATUS, 2, 'h3, "ACCESS_STATUS after the scans");
    reg_write(ACCESS_COMMAND, 5);
    wait_access(10000);
    repeat (200) @(posedge clk);
    check_no_slots();
  endtask

  // relocation server
  task automatic test_relocation();
    bit [31:0] data;
    int status;
    int slots[4];
    int pages[4] = '{2, 34, 66, 98};
    bit [3:0] lost[4] = '{4'h0, 4'h1, 4'h0, 4'h8};
    wait_recovered(200000);
    map_superblock(100, 5, 'h100);
    preload(100, 100, 4'h0);
    read_flips[row_key(7, 100 * 64 + 1)] = 5;
    replacement_count(9, 70);

    // start: a replacement of die 7, entry {0, 0}, erase of block 4,032
    relocate(0, 7, 100, 0, 0, 0, status);
    check(status == 0, $sformatf("start ended with %0d", status));
    check(count_ops(OP_ERASE, 7, 4032 * 64, 0) == 1, "no erase of die 7 block 4032");
    rm_sb[7][0] = 0;
    rm_from[7][0] = 0;
    rm_count[7] = 1;
    reg_expect_error(1, TABLE_DATA, 0, "a table write during a relocation");

    // copies of block pages 0 to 3, two at a time in scrub's share
    keep_slots[1] = 1;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 2; i++) request(1, 100, pages[2 * half + i]);
      while (kept_slots[1].size() < 2) @(posedge clk);
      for (int i = 0; i < 2; i++) begin
        int k = 2 * half + i;
        slots[k] = kept_slots[1].pop_front();
        relocate(1, 7, 100, k, slots[k], lost[k], status);
        check(status == 0, $sformatf("program of block page %0d ended with %0d", k, status));
        if (!flash.exists(row_key(7, 4032 * 64 + k))) error($sformatf("no program of die 7 block 4032 page %0d", k));
        else begin
          FlashPage copy = flash[row_key(7, 4032 * 64 + k)];
          FlashPage original = flash[row_key(7, 100 * 64 + k)];
          check(copy.spare[31] == (fault == "lost_word" ? {8{lost[k], ~lost[k]}} : {8{~lost[k], lost[k]}}), $sformatf("page %0d lost-sector word %h", k, copy.spare[31]));
          check(copy.data[0] == original.data[0] && copy.data[300] == original.data[300] && copy.spare[28] == original.spare[28],
                $sformatf("page %0d copy differs from the corrected page", k));
        end
      end
    end
    keep_slots[1] = 0;

    // reads go to the old block until the commit, then to the replacement with its lost mask
    request(0, 100, 34);
    wait_clients(200000);
    check(slot_read_row[last_slot[0]] == 100 * 64 + 1, "read before the commit not from the old block");
    relocate(2, 7, 100, 0, 0, 0, status);
    check(status == 0, $sformatf("commit ended with %0d", status));
    rm_sb[7][0] = 100;
    table_read(1, 7 * 64, data);
    check(data[17:0] == 100, $sformatf("die 7 entry 0 is 0x%05h after the commit", data[17:0]));
    request(0, 100, 34);
    wait_clients(200000);
    check(slot_read_row[last_slot[0]] == 4032 * 64 + 1, "read after the commit not from the replacement");
    check(last_status[0][11:8] == 4'h1, $sformatf("lost mask of the copied page is 0x%h", last_status[0][11:8]));

    // abandon: the replacement stays used and reads stay on the old block
    relocate(0, 8, 100, 0, 0, 0, status);
    check(status == 0, $sformatf("second start ended with %0d", status));
    check(count_ops(OP_ERASE, 8, 4032 * 64, 0) == 1, "no erase of die 8 block 4032");
    rm_sb[8][0] = 0;
    rm_count[8] = 1;
    keep_slots[1] = 1;
    request(1, 100, 3);
    while (kept_slots[1].size() < 1) @(posedge clk);
    relocate(1, 8, 100, 0, kept_slots[1].pop_front(), 0, status);
    keep_slots[1] = 0;
    check(status == 0, $sformatf("program of the second relocation ended with %0d", status));
    relocate(3, 8, 100, 0, 0, 0, status);
    check(status == 0, $sformatf("abandon ended with %0d", status));
    table_read(2, 8, data);
    check(data[6:0] == 1, $sformatf("die 8 count %0d after the abandon", data[6:0]));
    request(0, 100, 35);
    wait_clients(200000);

    // refusals
    keep_slots[1] = 1;
    request(1, 100, 4);
    while (kept_slots[1].size() < 1) @(posedge clk);
    relocate(1, 10, 100, 0, kept_slots[1].pop_front(), 0, status);
    keep_slots[1] = 0;
    check(status == 2, $sformatf("program with no relocation under way ended with %0d", status));
    relocate(2, 10, 100, 0, 0, 0, status);
    check(status == 2, $sformatf("commit with no relocation under way ended with %0d", status));
    relocate(3, 10, 100, 0, 0, 0, status);
    check(status == 0, $sformatf("abandon with no relocation under way ended with %0d", status));
    relocate(0, 9, 100, 0, 0, 0, status);
    check(status == 1, $sformatf("start on a die with no replacement left ended with %0d", status));
    relocate(0, 10, 100, 0, 0, 0, status);
    check(status == 0, $sformatf("start of die 10 ended with %0d", status));
    rm_count[10] = 1;
    rm_sb[10][0] = 0;
    relocate(0, 11, 100, 0, 0, 0, status);
    check(status == 2, $sformatf("start during a relocation ended with %0d", status));
    relocate(3, 11, 100, 0, 0, 0, status);
    check(status == 2, $sformatf("abandon of another block ended with %0d", status));
    begin
      int slot = random_free_slot();
      owner[slot] = RESERVED;
      relocate(1, 10, 100, 0, slot, 0, status);
      check(status == 2, $sformatf("program from a slot scrub does not hold ended with %0d", status));
      repeat (500) @(posedge clk);
      check(owner[slot] == RESERVED, "a slot scrub did not hold was taken");
      owner[slot] = FREE;
    end
    relocate(3, 10, 100, 0, 0, 0, status);
    check(status == 0, $sformatf("abandon of die 10 ended with %0d", status));

    // start for the open superblock of a stream
    reg_write(NEXT_SUPERBLOCK, 500);
    reg_write(STREAM, ('h55 << 16) | 1);
    reg_write(CONTROL, 1);
    page_queue_stream.push_back(0);
    while (record_slots.size() < 1) @(posedge clk);
    repeat (200) @(posedge clk);
    table_read(0, 500, data);
    relocate(0, (0 + data[20:16]) % 32, 500, 0, 0, 0, status);
    check(status == 2, $sformatf("start for an open superblock ended with %0d", status));
    relocate(0, (5 + data[20:16]) % 32, 500, 0, 0, 0, status);
    check(status == 2, $sformatf("start for another die of the open superblock ended with %0d", status));
    repeat (20000) @(posedge clk);
    reg_write(CONTROL, 0);
    wait_clients(200000);
    check_no_slots();
  endtask

  // the superblock map is cleared by a reset
  task automatic test_reset_map();
    bit [31:0] data, status;
    bit failed;
    longint released, cleared, taken;
    wait_recovered(200000);
    map_superblock(300, 9, 'h1234);
    table_read(0, 300, data);
    check(data == 'h8009_1234, $sformatf("map entry 300 reads 0x%08h before the reset", data));

    @(negedge clk);
    drive_rst = 1;
    standins_reset();
    for (int d = 0; d < DIES; d++) t_need_reset[d] = 0;
    repeat (10) @(negedge clk);
    drive_rst = 0;
    released = cycle;
    drive_reg_request = {1'b0, 16'(BASE + STATUS), 32'h0};
    drive_reg_valid = 1;
    reg_done = 0;
    while (!reg_done) @(negedge clk);
    drive_reg_valid = 0;
    check(!reg_answer[32] && reg_answer[11], $sformatf("STATUS in the first cycle after the reset answered 0x%09h", reg_answer));

    // no read is taken and no table written during the clear
    map_offset[300] = 0;
    request(0, 300, 0);
    reg_write(TABLE_ADDRESS, 301);
    reg_access(1, BASE + TABLE_DATA, 'h8001_0001, failed, data);
    check(failed, "table write during the map clear answered without an error");
    forever begin
      reg_read(STATUS, status);
      if (!status[11]) break;
      if (cycle - released > 100000) begin
        error("STATUS bit 11 still set 100,000 cycles after the reset");
        break;
      end
    end
    cleared = cycle;
    $display("figure STATUS bit 11 set for %0d cycles after the reset", cleared - released);
    check(cleared - released >= 4096, $sformatf("map clear took %0d cycles, 4,096 entries need at least 4,096", cleared - released));
    wait_clients(200000);
    check(results[0] == 1, "the read during the clear got no result");
    check(last_take[0] - released >= 4096, $sformatf("read request taken %0d cycles after the reset, during the map clear", last_take[0] - released));
    table_read(0, 300, data);
    check(data == (fault == "map_kept" ? 'h8009_1234 : 0), $sformatf("map entry 300 reads 0x%08h after the reset", data));
    table_read(0, 301, data);
    check(data == 0, $sformatf("map entry 301 reads 0x%08h after the refused write", data));
    check_no_slots();
  endtask

  // a target that answers every RESET of its recovery with status 2 gives its die up and holds no slot
  task automatic test_stuck_target();
    bit [31:0] data, status;
    longint reset_at;
    int offset;
    wait_recovered(200000);
    map_superblock(120, 0, 'h120);
    preload(120, 200, 4'h0);
    reg_write(NEXT_SUPERBLOCK, 600);
    reg_write(STREAM, ('h66 << 16) | 1);
    reg_write(CONTROL, 1);
    for (int i = 0; i < 14; i++) page_queue_stream.push_back(0);
    while (record_slots.size() < 14) @(posedge clk);
    table_read(0, 600, data);
    offset = data[20:16];
    map_offset[600] = offset;
    $display("figure superblock 600 opened with offset %0d", offset);

    // reads of die 13 and of the other dies of channel 5, then the reset with die 13 stuck
    for (int n = 13; n < 200; n += 32) request(0, 120, n);
    request(1, 120, 5);
    request(1, 120, 21);
    repeat (400) @(posedge clk);
    stuck[13] = 1;
    @(negedge clk);
    reset_at = cycle;
    drive_channel_reset[5] = 1;
    repeat (30) @(negedge clk);
    drive_channel_reset[5] = 0;
    for (int i = 0; i < 40; i++) page_queue_stream.push_back(0);
    wait_clients(3000000);
    reg_read(DIES_FAILED, data);
    check(data == (1 << 13), $sformatf("DIES_FAILED 0x%08h, expected die 13", data));
    reg_read(STATUS, status);
    check(status[9] && !status[11], $sformatf("STATUS 0x%08h with die 13 failed", status));
    check(count_ops_any_row(OP_RESET, 13, reset_at) == 8, $sformatf("%0d RESETs of die 13 after the channel reset, the die is given up after eight",
                                                                    count_ops_any_row(OP_RESET, 13, reset_at)));
    check(count_ops_any_row(OP_STATUS, 13, reset_at) == 0, "status read of die 13 during its recovery");

    while (page_queue_stream.size() > 0 || page_valid) @(posedge clk);
    repeat (30000) @(posedge clk);
    reg_write(CONTROL, 0);
    repeat (20000) @(posedge clk);
    reg_expect(PAGES_LOST, pages_lost_seen, '1, "PAGES_LOST");
    $display("figure %0d recording pages freed without a passing program, %0d die-13 reads ended unread, %0d failed",
             pages_lost_seen, unread_results[0], failed_results[0]);
    check(pages_lost_seen >= 2, $sformatf("only %0d recording pages of die 13 lost, the case places two there", pages_lost_seen));
    check(unread_results[0] + failed_results[0] >= 1, "no read of die 13 ended with kind 3");
    check(engine_slots() == 0, $sformatf("%0d slots still held by the engine with die 13 failed", engine_slots()));

    // a channel reset takes the die back, and it answers again
    stuck[13] = 0;
    @(negedge clk);
    drive_channel_reset[5] = 1;
    repeat (30) @(negedge clk);
    drive_channel_reset[5] = 0;
    wait_recovered(200000);
    request(0, 120, 45);
    wait_clients(300000);
    check(last_status[0][1:0] == 0, $sformatf("read of die 13 after its recovery gives 0x%08h", last_status[0]));
    check_no_slots();
  endtask

  // a read of another superblock runs during a suspended erase of its die
  task automatic test_suspend_read();
    bit [31:0] data, status;
    int offset;
    longint requested;
    wait_recovered(200000);
    reg_expect(STATUS, 1 << 10, 1 << 10, "STATUS bit 10, erase suspend built in");
    map_superblock(120, 0, 'h120);
    preload(120, 200, 4'h0);
    erase_time = 40000;
    reg_write(NEXT_SUPERBLOCK, 700);
    reg_write(STREAM, ('h77 << 16) | 1);
    reg_write(CONTROL, 1);
    page_queue_stream.push_back(0);
    while (record_slots.size() < 1) @(posedge clk);
    table_read(0, 700, data);
    offset = data[20:16];
    map_offset[700] = offset;
    while (count_ops(OP_ERASE, offset, 700 * 64, 0) == 0) @(posedge clk);
    repeat (500) @(posedge clk);
    requested = cycle;
    request(0, 120, offset);
    request(1, 120, offset + 32);
    while (results[0] + results[1] < 2 && cycle - requested < 30000) @(posedge clk);
    $display("figure reads of die %0d answered %0d cycles into an erase of %0d cycles", offset, cycle - requested, erase_time);
    check(results[0] + results[1] == 2, "reads of an erasing die waited for the erase");
    check(count_ops_any_row(OP_SUSPEND, offset, requested) >= 1, "no suspend of the erasing die");
    wait_clients(200000);
    while (count_ops_any_row(OP_RESUME, offset, requested) == 0 && cycle - requested < 100000) @(posedge clk);
    check(count_ops_any_row(OP_RESUME, offset, requested) >= 1, "the erase was not resumed");
    while (engine_slots() > 0 && cycle - requested < 200000) @(posedge clk);
    reg_write(CONTROL, 0);
    check(flash.exists(row_key(offset, 700 * 64)), "page 0 of superblock 700 not programmed after the erase");
    check_no_slots();
  endtask

  // register block of the read part
  task automatic test_registers();
    wait_recovered(200000);
    reg_expect(ACCESS_STATUS, 0, '1, "ACCESS_STATUS after reset");
    reg_expect(ACCESS_RESULT, 0, '1, "ACCESS_RESULT after reset");
    reg_expect(SCAN_STATUS, 0, '1, "SCAN_STATUS after reset");
    reg_expect(READS, 0, '1, "READS after reset");
    reg_expect(READ_FAILURES, 0, '1, "READ_FAILURES after reset");
    reg_expect(PAGES_LOST, 0, '1, "PAGES_LOST after reset");
    reg_expect(DIES_FAILED, 0, '1, "DIES_FAILED after reset");
    reg_expect(READ_SLOTS, 0, '1, "READ_SLOTS after reset");
    reg_write(ACCESS_ADDRESS, 'hFFFF_FFFF);
    reg_expect(ACCESS_ADDRESS, 'h007F_FFFF, 'h007F_FFFF, "ACCESS_ADDRESS");
    reg_write(WINDOW_ADDRESS, 'hFFFF_FFFF);
    reg_expect(WINDOW_ADDRESS, 'h3FF, 'h3FF, "WINDOW_ADDRESS");
    reg_write(SCAN_BLOCKS, 'hFFFF_FFFF);
    reg_expect(SCAN_BLOCKS, 'h0FFF_0FFF, 'h0FFF_0FFF, "SCAN_BLOCKS");
    for (int offset = READS; offset <= READ_SLOTS; offset += 4) begin
      reg_write(offset, 'h1234_5678);
      reg_expect(offset, 0, '1, $sformatf("read-only offset 0x%02h after a write", offset));
    end
    reg_expect(SCAN_START, 0, '1, "SCAN_START read");
    reg_expect(ACCESS_COMMAND, 0, '1, "ACCESS_COMMAND read");
    reg_expect_error(0, 'hCC, 0, "read of unlisted offset 0xCC");
    reg_expect_error(0, 'hFC, 0, "read of unlisted offset 0xFC");
    reg_expect_error(0, 'hA2, 0, "misaligned read");
    check_no_slots();
  endtask

  // commands that a die took, as text

  function automatic string command_name(operation_t entry);
    case (entry.op)
      OP_PROGRAM: return $sformatf("program %0d.%0d", entry.row / 64, entry.row % 64);
      OP_READ: return $sformatf("read %0d.%0d", entry.row / 64, entry.row % 64);
      OP_ERASE: return $sformatf("erase %0d", entry.row / 64);
      OP_STATUS: return "status";
      OP_RESET: return "reset";
      OP_SUSPEND: return "suspend";
      OP_RESUME: return "resume";
      default: return $sformatf("op %0d", entry.op);
    endcase
  endfunction

  function automatic string commands_of(int die, longint since);
    string text = "";
    foreach (op_log[i])
      if (op_log[i].die == die && op_log[i].at >= since) text = {text, text == "" ? "" : ", ", command_name(op_log[i])};
    return text;
  endfunction

  function automatic void expect_commands(int die, longint since, string expected_text);
    string seen = commands_of(die, since);
    check(seen == expected_text, $sformatf("die %0d took: %s; expected: %s", die, seen, expected_text));
  endfunction

  // a time-out resets its own die and no other
  function automatic void expect_resets_only(int die, longint since);
    int others = 0;
    foreach (op_log[i]) if (op_log[i].op == OP_RESET && op_log[i].die != die && op_log[i].at >= since) others++;
    check(others == 0, $sformatf("%0d resets of other dies after die %0d timed out", others, die));
  endfunction

  // an access read of die 12 times out while the target stays busy, then a second access read of the die
  task automatic test_access_timeout();
    bit [31:0] result;
    int slot;
    int word;
    longint start;
    wait_recovered(200000);
    put_page(12, 19201, make_page(12, 19201, 300, 1, 4'h0, 8'h18));
    put_page(12, 19202, make_page(12, 19202, 300, 2, 4'h0, 8'h18));
    read_status[row_key(12, 19201)] = 2;
    read_flips[row_key(12, 19202)] = 3;
    start = cycle;

    access(1, 12, 19201);
    reg_expect(ACCESS_RESULT, 32'h3, '1, "ACCESS_RESULT of the read that timed out");
    reg_expect(ACCESS_STATUS, 'hA, 'hF, "ACCESS_STATUS of the read that timed out");
    reg_expect(READS, 1, '1, "READS after the time-out");
    reg_expect(READ_FAILURES, 1, '1, "READ_FAILURES after the time-out");

    access(1, 12, 19202);
    slot = access_slot();
    reg_expect(ACCESS_STATUS, 'h2, 'hF, "ACCESS_STATUS of the second read");
    reg_read(ACCESS_RESULT, result);
    check(result == 32'h0103_0000, $sformatf("ACCESS_RESULT of the second read is 0x%08h, expected 0x01030000 (3 bits corrected)", result));
    if (slot >= 0)
      check(slot_matches(slot, 1, word), $sformatf("access slot word %0d is not the corrected page of row 19,202", word));
    reg_write(WINDOW_ADDRESS, 0);
    for (int w = 0; w < 4; w++) begin
      bit [63:0] expected_word = pattern(12, 19202, w);
      reg_expect(WINDOW_LOW, expected_word[31:0], '1, $sformatf("WINDOW_LOW of word %0d", w));
      reg_expect(WINDOW_HIGH, expected_word[63:32], '1, $sformatf("WINDOW_HIGH of word %0d", w));
    end
    reg_expect(READS, 2, '1, "READS after the second read");
    reg_expect(READ_FAILURES, 1, '1, "READ_FAILURES after the second read");
    expect_commands(12, start, "read 300.1, reset, read 300.2");
    expect_resets_only(12, start);

    // a direct erase answered with status 2, then a direct program of the block
    erase_status[row_key(12, 301 * 64)] = 2;
    start = cycle;
    access(4, 12, 301 * 64);
    reg_expect(ACCESS_STATUS, 'hA, 'hF, "ACCESS_STATUS of the erase that timed out");
    access(3, 12, 301 * 64);
    reg_expect(ACCESS_STATUS, 'h2, 'hF, "ACCESS_STATUS of the program after it");
    expect_commands(12, start, "erase 301, reset, program 301.0");
    expect_resets_only(12, start);

    access(5, 0, 0);
    repeat (200) @(posedge clk);
    check_no_slots();
  endtask

  // a playback read that times out with the next read of its die already queued
  task automatic test_read_timeout();
    longint start;
    wait_recovered(200000);
    map_superblock(100, 5, 'h100);
    preload(100, 100, 4'h0);
    read_status[row_key(12, 100 * 64)] = 2;
    start = cycle;
    request(0, 100, 7);
    request(0, 100, 39);
    wait_clients(200000);
    check(results[0] == 2 && failed_results[0] == 1, $sformatf("%0d results, %0d failed, expected 2 and 1", results[0], failed_results[0]));
    check(last_status[0] == 0, $sformatf("result 0x%08h of the read after the time-out", last_status[0]));
    reg_expect(READS, 2, '1, "READS");
    reg_expect(READ_FAILURES, 1, '1, "READ_FAILURES");
    expect_commands(12, start, "read 100.0, reset, read 100.1");
    expect_resets_only(12, start);
    check_no_slots();
  endtask

  // a read of another superblock times out during a suspended erase, and the erase starts again
  task automatic test_suspend_timeout();
    bit [31:0] data;
    int offset;
    longint start;
    wait_recovered(200000);
    map_superblock(120, 0, 'h120);
    preload(120, 200, 4'h0);
    erase_time = 40000;
    reg_write(NEXT_SUPERBLOCK, 700);
    reg_write(STREAM, ('h78 << 16) | 1);
    reg_write(CONTROL, 1);
    page_queue_stream.push_back(0);
    while (record_slots.size() < 1) @(posedge clk);
    table_read(0, 700, data);
    offset = data[20:16];
    map_offset[700] = offset;
    start = cycle;
    while (count_ops(OP_ERASE, offset, 700 * 64, 0) == 0 && cycle - start < 100000) @(posedge clk);
    repeat (500) @(posedge clk);
    read_status[row_key(offset, 120 * 64)] = 2;
    request(0, 120, offset);
    wait_clients(200000);
    check(failed_results[0] == 1 && last_status[0] == 32'h3, $sformatf("read during the suspend gave 0x%08h", last_status[0]));
    while (engine_slots() > 0 && cycle - start < 300000) @(posedge clk);
    reg_write(CONTROL, 0);
    // after the RESET the erase is issued again from the start, never resumed
    expect_commands(offset, start, "erase 700, suspend, read 120.0, reset, erase 700, program 700.0");
    expect_resets_only(offset, start);
    check(flash.exists(row_key(offset, 700 * 64)), "page 0 of superblock 700 not programmed after the erase");
    check_no_slots();
  endtask

  // a relocation erase and a relocation program answered with status 2
  task automatic test_relocation_timeout();
    int status;
    int slot;
    longint start, program_start;
    wait_recovered(200000);
    map_superblock(100, 5, 'h100);
    preload(100, 100, 4'h0);
    erase_status[row_key(7, 4032 * 64)] = 2;
    start = cycle;
    relocate(0, 7, 100, 0, 0, 0, status);
    check(status == 2, $sformatf("start whose erase timed out ended with %0d", status));
    request(0, 100, 2);
    wait_clients(200000);
    check(last_status[0][1:0] == 0, $sformatf("read of die 7 after the time-out gave 0x%08h", last_status[0]));

    // the relocation ended, so a new start takes the next replacement
    relocate(0, 7, 100, 0, 0, 0, status);
    check(status == 0, $sformatf("second start ended with %0d", status));
    keep_slots[1] = 1;
    request(1, 100, 34);
    while (kept_slots[1].size() < 1 && cycle - start < 400000) @(posedge clk);
    slot = kept_slots[1].pop_front();
    keep_slots[1] = 0;
    program_status[row_key(7, 4033 * 64 + 1)] = 2;
    program_start = cycle;
    relocate(1, 7, 100, 1, slot, 4'h0, status);
    check(status == 2, $sformatf("program that timed out ended with %0d", status));
    request(0, 100, 66);
    wait_clients(200000);
    relocate(3, 7, 100, 0, 0, 0, status);
    check(status == 0, $sformatf("abandon ended with %0d", status));
    expect_commands(7, start, "erase 4032, reset, read 100.0, erase 4033, read 100.1, program 4033.1, reset, read 100.2");
    expect_resets_only(7, start);
    check_no_slots();
  endtask

  task automatic run_test(string name);
    case (name)
      "reads": test_reads();
      "shares": test_shares();
      "decoder": test_decoder();
      "access": test_access();
      "scan": test_scan();
      "relocation": test_relocation();
      "reset_map": test_reset_map();
      "stuck_target": test_stuck_target();
      "suspend_read": test_suspend_read();
      "registers": test_registers();
      "access_timeout": test_access_timeout();
      "read_timeout": test_read_timeout();
      "suspend_timeout": test_suspend_timeout();
      "relocation_timeout": test_relocation_timeout();
      default: error($sformatf("no test named %s", name));
    endcase
  endtask
