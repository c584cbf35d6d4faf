`timescale 1ns/1ps

module flash_selftest;

  import "DPI-C" function void flash_configure(input int channel, input string settings);
  import "DPI-C" function longint flash_count(input int channel, input string name);
  import "DPI-C" function void flash_add_factory_bad(input int channel, input int target, input int block);
  import "DPI-C" function void flash_add_program_fail(input int channel, input int target, input int row);
  import "DPI-C" function void flash_inject_bits(input int channel, input int target, input int row,
                                                 input int sector, input int count, input int sticky);
  import "DPI-C" function int flash_last_read_flips(input int channel, input int target, input int sector);
  import "DPI-C" function void flash_load_page(input int channel, input int target, input int row,
                                               input byte unsigned data [4352]);

  localparam int CHANNELS = 2;
  localparam real SCALE = 0.01;
  localparam int PAGE = 4352;

  logic       cle        [CHANNELS];
  logic       ale        [CHANNELS];
  logic       we_n       [CHANNELS];
  logic       re_n       [CHANNELS];
  logic       wp_n       [CHANNELS];
  logic [3:0] ce_n       [CHANNELS];
  logic       host_drive [CHANNELS];
  logic [7:0] host_value [CHANNELS];
  logic [7:0] bus        [CHANNELS];

  real fall_time [CHANNELS][4];
  real rise_time [CHANNELS][4];
  real confirm_time [CHANNELS][4];
  bit  ready_level [CHANNELS][4] = '{default: '{default: 1'b1}};
  real last_rise;

  for (genvar c = 0; c < CHANNELS; c++) begin : lane
    wire [7:0] dq;
    wire [3:0] ready;
    assign dq = host_drive[c] ? host_value[c] : 8'bz;
    always_comb bus[c] = dq;

    flash_channel #(.CHANNEL(c)) flash (
        .dq(dq), .cle(cle[c]), .ale(ale[c]), .we_n(we_n[c]), .re_n(re_n[c]), .wp_n(wp_n[c]),
        .ce_n(ce_n[c]), .rb_n(ready));

    for (genvar t = 0; t < 4; t++) begin : busy_monitor
      always @(negedge ready[t]) begin
        fall_time[c][t] = $realtime;
        ready_level[c][t] = 0;
      end
      always @(posedge ready[t]) begin
        rise_time[c][t] = $realtime;
        ready_level[c][t] = 1;
      end
    end
  end

  // host strobe timing in ns
  real write_low, write_high, read_low, read_high, sample_at;
  real select_setup, whr_wait, adl_wait, rr_wait, rhw_wait, wb_wait, wb_limit;

  // injected host faults in ns, zero when off
  real late_data = 0, early_change = 0, cle_lead = 0, cle_hold = 0, ale_lead = 0, ale_hold = 0;

  int passed = 0;
  int failed = 0;
  logic [7:0] page_data [PAGE];
  byte unsigned loaded [PAGE];

  function automatic void check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endfunction

  task automatic timing_mode(int mode);
    if (mode == 0) begin
      write_low = 60; write_high = 40; read_low = 60; read_high = 40; sample_at = 55;
      select_setup = 50; whr_wait = 100; rr_wait = 40; rhw_wait = 200; wb_wait = 210; wb_limit = 200;
    end else begin
      write_low = 12.5; write_high = 7.5; read_low = 12.5; read_high = 7.5; sample_at = 20;
      select_setup = 10; whr_wait = 80; rr_wait = 20; rhw_wait = 100; wb_wait = 110; wb_limit = 100;
    end
    adl_wait = 390;
  endtask

  function automatic logic [7:0] pattern(int c, int t, int row, int i);
    if (i >= 4336 && i < 4344) return 8'h18;
    return 8'((i * 7 + row * 13 + t * 31 + c * 101) ^ (i >> 8));
  endfunction

  // sector whose codeword holds this byte with t = 24, or -1
  function automatic int codeword_sector(int i);
    if (i < 4264) return (i % 1080 < 1066) ? i / 1080 : -1;
    if (i < 4322) return 3;
    return -1;
  endfunction

  // zero delays are skipped, because after a computed delay of zero the simulator (verilator
  // 5.046) stops waking other processes on later pin changes
  task automatic pause(real delay);
    if (delay > 0) #(delay);
  endtask

  // pin-level host
  task automatic select(int c, int t);
    ce_n[c] = ~(4'b0001 << t);
    pause(select_setup);
  endtask

  task automatic deselect(int c);
    ce_n[c] = 4'hF;
    #10;
  endtask

  task automatic write_cycle(int c, int kind, logic [7:0] value);
    host_drive[c] = 1;
    we_n[c] = 0;
    if (kind == 1 && cle_lead > 0) begin
      cle[c] = 0; ale[c] = 0; host_value[c] = value;
      pause(write_low - cle_lead);
      cle[c] = 1;
      pause(cle_lead);
    end else if (kind == 2 && ale_lead > 0) begin
      cle[c] = 0; ale[c] = 0; host_value[c] = value;
      pause(write_low - ale_lead);
      ale[c] = 1;
      pause(ale_lead);
    end else if (kind == 0 && late_data > 0) begin
      cle[c] = 0; ale[c] = 0; host_value[c] = ~value;
      pause(write_low - late_data);
      host_value[c] = value;
      pause(late_data);
    end else begin
      cle[c] = kind == 1; ale[c] = kind == 2; host_value[c] = value;
      pause(write_low);
    end
    we_n[c] = 1;
    last_rise = $realtime;
    if (kind == 0 && early_change > 0) begin
      pause(early_change);
      host_value[c] = ~value;
      pause(write_high - early_change);
    end else if (kind == 1 && cle_hold > 0) begin
      pause(cle_hold);
      cle[c] = 0;
      pause(write_high - cle_hold);
    end else if (kind == 2 && ale_hold > 0) begin
      pause(ale_hold);
      ale[c] = 0;
      pause(write_high - ale_hold);
    end else pause(write_high);
  endtask

  task automatic end_write(int c);
    cle[c] = 0; ale[c] = 0; host_drive[c] = 0;
  endtask

  task automatic read_byte(int c, output logic [7:0] value);
    re_n[c] = 0;
    if (sample_at < read_low) begin
      pause(sample_at);
      value = bus[c];
      pause(read_low - sample_at);
      re_n[c] = 1;
      pause(read_high);
    end else begin
      pause(read_low);
      re_n[c] = 1;
      pause(sample_at - read_low);
      value = bus[c];
      pause(read_low + read_high - sample_at);
    end
  endtask

  task automatic wait_ready(int c, int t);
    pause(wb_wait);
    // polled, because a wait on a variably indexed pin missed the rising edge in this simulator
    while (!ready_level[c][t]) #1;
    pause(rr_wait);
  endtask

  task automatic command(int c, int t, logic [7:0] code);
    select(c, t);
    write_cycle(c, 1, code);
    confirm_time[c][t] = last_rise;
    end_write(c);
    deselect(c);
  endtask

  task automatic send_row(int c, int row);
    write_cycle(c, 2, 8'(row));
    write_cycle(c, 2, 8'(row >> 8));
    write_cycle(c, 2, 8'(row >> 16));
  endtask

  task automatic read_status(int c, int t, output logic [7:0] value);
    select(c, t);
    write_cycle(c, 1, 8'h70);
    end_write(c);
    pause(whr_wait);
    read_byte(c, value);
    pause(rhw_wait);
    deselect(c);
  endtask

  task automatic erase(int c, int t, int block);
    select(c, t);
    write_cycle(c, 1, 8'h60);
    send_row(c, block * 64);
    write_cycle(c, 1, 8'hD0);
    confirm_time[c][t] = last_rise;
    end_write(c);
    deselect(c);
  endtask

  task automatic program_page(int c, int t, int row, int count);
    select(c, t);
    write_cycle(c, 1, 8'h80);
    write_cycle(c, 2, 8'h00);
    write_cycle(c, 2, 8'h00);
    send_row(c, row);
    end_write(c);
    pause(adl_wait);
    for (int i = 0; i < count; i++) write_cycle(c, 0, pattern(c, t, row, i));
    write_cycle(c, 1, 8'h10);
    confirm_time[c][t] = last_rise;
    end_write(c);
    deselect(c);
  endtask

  task automatic read_page(int c, int t, int row, int column, int count);
    select(c, t);
    write_cycle(c, 1, 8'h00);
    write_cycle(c, 2, 8'(column));
    write_cycle(c, 2, 8'(column >> 8));
    send_row(c, row);
    write_cycle(c, 1, 8'h30);
    confirm_time[c][t] = last_rise;
    end_write(c);
    deselect(c);
    wait_ready(c, t);
    select(c, t);
    for (int i = 0; i < count; i++) read_byte(c, page_data[i]);
    pause(rhw_wait);
    deselect(c);
  endtask

  task automatic read_bytes(int c, int t, logic [7:0] code, logic [7:0] address, int count, bit busy);
    select(c, t);
    write_cycle(c, 1, code);
    write_cycle(c, 2, address);
    confirm_time[c][t] = last_rise;
    end_write(c);
    if (busy) begin
      deselect(c);
      wait_ready(c, t);
      select(c, t);
    end else pause(whr_wait);
    for (int i = 0; i < count; i++) read_byte(c, page_data[i]);
    pause(rhw_wait);
    deselect(c);
  endtask

  task automatic set_features(int c, int t, logic [7:0] mode);
    select(c, t);
    write_cycle(c, 1, 8'hEF);
    write_cycle(c, 2, 8'h01);
    end_write(c);
    pause(adl_wait);
    write_cycle(c, 0, mode);
    for (int i = 0; i < 3; i++) write_cycle(c, 0, 8'h00);
    end_write(c);
    deselect(c);
    wait_ready(c, t);
  endtask

  // checks built on the host
  task automatic expect_status(int c, int t, logic [7:0] want, string what);
    logic [7:0] value;
    read_status(c, t, value);
    check(value == want, $sformatf("%s: status %02h, expected %02h", what, value, want));
  endtask

  task automatic expect_busy(int c, int t, real typical_us, real maximum_us, string what);
    real delay = fall_time[c][t] - confirm_time[c][t];
    real low = rise_time[c][t] - fall_time[c][t];
    check(delay > 0 && delay <= wb_limit + 0.001,
          $sformatf("%s: R/B# fell %0.3f ns after the confirm", what, delay));
    check(low >= typical_us * SCALE * 1000 - 0.01 && low <= maximum_us * SCALE * 1000 + 0.01,
          $sformatf("%s: busy %0.3f ns, expected %0.3f to %0.3f", what, low, typical_us * SCALE * 1000,
                    maximum_us * SCALE * 1000));
  endtask

  function automatic int compare_page(int c, int t, int row, output int outside, input int sector);
    int flipped = 0;
    outside = 0;
    for (int i = 0; i < PAGE; i++) begin
      int bits = $countones(page_data[i] ^ pattern(c, t, row, i));
      flipped += bits;
      if (bits != 0 && codeword_sector(i) != sector) outside += bits;
    end
    return flipped;
  endfunction

  task automatic init_channel(int c, bit set_mode);
    timing_mode(0);
    for (int t = 0; t < 4; t++) begin
      command(c, t, 8'hFF);
      wait_ready(c, t);
      if (set_mode) set_features(c, t, 8'h05);
    end
  endtask

  task automatic run_good();
    logic [7:0] value;
    int outside, flips, flips_before, flips_after, total_flips;
    real busy_wait;
    longint correctable, uncorrectable, counted;
    logic [15:0] crc;

    // identification and parameters
    read_bytes(0, 0, 8'h90, 8'h00, 5, 0);
    check({page_data[0], page_data[1], page_data[2], page_data[3], page_data[4]} == 40'h4E464D3100,
          "READ ID 00h");
    read_bytes(0, 0, 8'h90, 8'h20, 4, 0);
    check({page_data[0], page_data[1], page_data[2], page_data[3]} == "ONFI", "READ ID 20h");
    read_bytes(0, 1, 8'hEE, 8'h01, 4, 1);
    check(page_data[0] == 8'h05, $sformatf("GET FEATURES timing mode %0d", page_data[0]));
    read_bytes(0, 1, 8'hEC, 8'h00, 256, 1);
    check({page_data[0], page_data[1], page_data[2], page_data[3]} == "ONFI", "parameter page signature");
    check({page_data[83], page_data[82], page_data[81], page_data[80]} == 32'd4096, "parameter page size");
    crc = 16'h4F4E;
    for (int i = 0; i < 254; i++) begin
      crc ^= {page_data[i], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? (crc << 1) ^ 16'h8005 : crc << 1;
    end
    check(crc == {page_data[255], page_data[254]}, "parameter page CRC");
    expect_status(0, 0, 8'hE0, "idle status");

    // erase, program and read on four targets, interleaved
    for (int t = 0; t < 4; t++) erase(0, t, 10);
    for (int t = 0; t < 4; t++) begin
      wait_ready(0, t);
      expect_busy(0, t, 2000, 10000, $sformatf("erase t%0d", t));
      expect_status(0, t, 8'hE0, $sformatf("erase t%0d", t));
    end
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 4; t++) program_page(0, t, 10 * 64 + p, PAGE);
      for (int t = 0; t < 4; t++) begin
        wait_ready(0, t);
        expect_busy(0, t, 250, 700, $sformatf("program t%0d p%0d", t, p));
        expect_status(0, t, 8'hE0, $sformatf("program t%0d p%0d", t, p));
      end
    end
    for (int t = 0; t < 4; t++)
      for (int p = 0; p < 2; p++) begin
        read_page(0, t, 10 * 64 + p, 0, PAGE);
        expect_busy(0, t, 25, 25, $sformatf("read t%0d p%0d", t, p));
        flips = compare_page(0, t, 10 * 64 + p, outside, -1);
        check(flips == 0, $sformatf("read t%0d p%0d: %0d bits differ", t, p, flips));
      end

    // status while busy
    erase(0, 0, 12);
    expect_status(0, 0, 8'h80, "status while erasing");
    wait_ready(0, 0);
    expect_status(0, 0, 8'hE0, "status after erase");

    // a slow read keeps its listed time, unscaled, once
    flash_configure(0, "slow_read=2:641:40");
    read_page(0, 2, 10 * 64 + 1, 0, PAGE);
    check(rise_time[0][2] - fall_time[0][2] > 39_999.0 && rise_time[0][2] - fall_time[0][2] < 40_001.0,
          $sformatf("slow read busy %0.3f ns, expected 40 us", rise_time[0][2] - fall_time[0][2]));
    flips = compare_page(0, 2, 10 * 64 + 1, outside, -1);
    check(flips == 0, $sformatf("slow read: %0d bits differ", flips));
    read_page(0, 2, 10 * 64 + 1, 0, PAGE);
    expect_busy(0, 2, 25, 25, "read after the slow read");
    check(flash_count(0, "slow_reads") == 1, "slow reads counted");

    // RESET during a slow read ends it after tRST, and the next read returns its own row
    flash_configure(0, "slow_read=2:640:40");
    counted = flash_count(0, "resets");
    select(0, 2);
    write_cycle(0, 1, 8'h00);
    for (int i = 0; i < 2; i++) write_cycle(0, 2, 8'h00);
    send_row(0, 10 * 64);
    write_cycle(0, 1, 8'h30);
    end_write(0);
    deselect(0);
    #5000;
    check(!ready_level[0][2], "target busy 5 us into the slow read");
    // tWB is that of mode 5, in which the target takes FFh
    busy_wait = wb_limit + 5 * SCALE * 1000;
    timing_mode(0);
    command(0, 2, 8'hFF);
    wait_ready(0, 2);
    check(rise_time[0][2] - confirm_time[0][2] == busy_wait,
          $sformatf("RESET of a read ready %0.3f ns after FFh, %0.3f expected", rise_time[0][2] - confirm_time[0][2],
                    busy_wait));
    check(flash_count(0, "aborted_reads") == 1 && flash_count(0, "resets") == counted + 1,
          "the RESET aborted the read");
    set_features(0, 2, 8'h05);
    timing_mode(5);
    expect_status(0, 2, 8'hE0, "status after the aborted read");
    read_page(0, 2, 10 * 64 + 1, 0, PAGE);
    flips = compare_page(0, 2, 10 * 64 + 1, outside, -1);
    check(flips == 0, $sformatf("read after the aborted read: %0d bits differ", flips));

    // strobes with every CE# high reach no target
    counted = flash_count(0, "resets");
    write_cycle(0, 1, 8'hFF);
    end_write(0);
    read_byte(0, value);
    check(flash_count(0, "resets") == counted, "RESET with every CE# high is ignored");
    check(flash_count(0, "write_deselected") == 1 && flash_count(0, "read_deselected") == 1,
          $sformatf("deselected strobes counted: %0d WE#, %0d RE#", flash_count(0, "write_deselected"),
                    flash_count(0, "read_deselected")));
    select(0, 2);
    write_cycle(0, 1, 8'h00);
    for (int i = 0; i < 2; i++) write_cycle(0, 2, 8'h00);
    send_row(0, 10 * 64 + 1);
    write_cycle(0, 1, 8'h30);
    end_write(0);
    deselect(0);
    wait_ready(0, 2);
    select(0, 2);
    for (int i = 0; i < 100; i++) read_byte(0, page_data[i]);
    deselect(0);
    for (int i = 0; i < 3; i++) read_byte(0, value);
    select(0, 2);
    for (int i = 100; i < PAGE; i++) read_byte(0, page_data[i]);
    pause(rhw_wait);
    deselect(0);
    flips = compare_page(0, 2, 10 * 64 + 1, outside, -1);
    check(flips == 0, $sformatf("RE# pulses with CE# high keep the column: %0d bits differ", flips));

    // exact error counts, at and past the limit of t = 24
    correctable = flash_count(0, "sectors_correctable");
    uncorrectable = flash_count(0, "sectors_uncorrectable");
    flash_inject_bits(0, 0, 10 * 64 + 1, 2, 24, 0);
    read_page(0, 0, 10 * 64 + 1, 0, PAGE);
    flips = compare_page(0, 0, 10 * 64 + 1, outside, 2);
    check(flips == 24 && outside == 0, $sformatf("24 forced errors: %0d read, %0d outside sector 2", flips, outside));
    check(flash_last_read_flips(0, 0, 2) == 24, "flips reported for sector 2");
    flash_inject_bits(0, 0, 10 * 64 + 1, 3, 25, 0);
    read_page(0, 0, 10 * 64 + 1, 0, PAGE);
    flips = compare_page(0, 0, 10 * 64 + 1, outside, 3);
    check(flips == 25 && outside == 0, $sformatf("25 forced errors: %0d read, %0d outside sector 3", flips, outside));
    check(flash_count(0, "sectors_correctable") - correctable == 1, "one correctable sector counted");
    check(flash_count(0, "sectors_uncorrectable") - uncorrectable == 1, "one uncorrectable sector counted");
    read_page(0, 0, 10 * 64 + 1, 0, PAGE);
    flips = compare_page(0, 0, 10 * 64 + 1, outside, -1);
    check(flips == 0, "forced errors are gone on the next read");

    // a page stored through the back door with the strength field of t = 32, where 30 errors are correctable
    for (int i = 0; i < PAGE; i++)
      loaded[i] = i >= 4336 && i < 4344 ? 8'h20 : pattern(0, 0, 30 * 64, i);
    flash_load_page(0, 0, 30 * 64, loaded);
    correctable = flash_count(0, "sectors_correctable");
    flash_inject_bits(0, 0, 30 * 64, 1, 30, 0);
    read_page(0, 0, 30 * 64, 0, PAGE);
    flips = 0;
    for (int i = 0; i < PAGE; i++)
      flips += $countones(page_data[i] ^ loaded[i]);
    check(flips == 30 && flash_last_read_flips(0, 0, 1) == 30,
          $sformatf("loaded page with 30 forced errors: %0d read", flips));
    check(flash_count(0, "sectors_correctable") - correctable == 1, "30 errors correctable with t = 32");
    check(flash_count(0, "pages_loaded") == 1, "loaded pages counted");

    // factory bad block 7 of target 2
    for (int p = 0; p < 3; p++) begin
      read_page(0, 2, 7 * 64 + p, 4096, 1);
      check(page_data[0] == (p < 2 ? 8'h00 : 8'hFF), $sformatf("factory mark page %0d: %02h", p, page_data[0]));
    end
    erase(0, 2, 7);
    wait_ready(0, 2);
    expect_status(0, 2, 8'hE1, "erase of a factory bad block");

    // program failure at block 11 page 0 of target 3
    erase(0, 3, 11);
    wait_ready(0, 3);
    expect_status(0, 3, 8'hE0, "erase before the program failure");
    program_page(0, 3, 11 * 64, PAGE);
    wait_ready(0, 3);
    expect_status(0, 3, 8'hE1, "injected program failure");
    erase(0, 3, 11);
    wait_ready(0, 3);
    expect_status(0, 3, 8'hE1, "erase of a grown bad block");
    check(flash_count(0, "program_failures") == 1, "program failures counted");
    check(flash_count(0, "grown_bad_blocks") == 1, "grown bad blocks counted");
    check(flash_count(0, "erase_failures") == 2, "erase failures counted");

    // read and program during a suspended erase
    erase(0, 1, 20);
    #2000;
    command(0, 1, 8'h61);
    wait_ready(0, 1);
    check(rise_time[0][1] - confirm_time[0][1] == wb_limit + 50 * SCALE * 1000,
          $sformatf("suspend latency %0.3f ns", rise_time[0][1] - confirm_time[0][1] - wb_limit));
    expect_status(0, 1, 8'hE4, "erase suspended");
    read_page(0, 1, 10 * 64, 0, PAGE);
    flips = compare_page(0, 1, 10 * 64, outside, -1);
    check(flips == 0, "read during a suspended erase");
    program_page(0, 1, 10 * 64 + 2, PAGE);
    wait_ready(0, 1);
    expect_status(0, 1, 8'hE4, "program during a suspended erase");
    command(0, 1, 8'hD2);
    wait_ready(0, 1);
    expect_status(0, 1, 8'hE0, "erase resumed");
    check(rise_time[0][1] - fall_time[0][1] < 2000 * SCALE * 1000, "resume takes the remaining erase time only");
    program_page(0, 1, 20 * 64, 16);
    wait_ready(0, 1);
    expect_status(0, 1, 8'hE0, "program of the resumed block");

    // random errors on the second channel
    flash_configure(1, "ber=2e-4");
    timing_mode(5);
    erase(1, 0, 5);
    wait_ready(1, 0);
    program_page(1, 0, 5 * 64, PAGE);
    wait_ready(1, 0);
    expect_status(1, 0, 8'hE0, "program on channel 1");
    flips_before = int'(flash_count(1, "bits_flipped"));
    total_flips = 0;
    for (int r = 0; r < 3; r++) begin
      read_page(1, 0, 5 * 64, 0, PAGE);
      total_flips += compare_page(1, 0, 5 * 64, outside, -1);
    end
    flips_after = int'(flash_count(1, "bits_flipped"));
    check(total_flips > 0 && total_flips == flips_after - flips_before,
          $sformatf("random errors: %0d read, %0d counted", total_flips, flips_after - flips_before));

    // totals across channels
    counted = flash_count(0, "programs") + flash_count(1, "programs");
    check(flash_count(-1, "programs") == counted, "total of programs");
    check(flash_count(-1, "errors") == 0, $sformatf("%0d checks flagged by the model", flash_count(-1, "errors")));
  endtask

  // one bad host behaviour per run, which the model must flag
  task automatic run_fault(string fault, output string expected);
    logic [7:0] value;
    expected = fault;
    case (fault)
      "tWP":  begin write_low = 7.5; write_high = 12.5; erase(0, 0, 10); end
      "tWH":  begin write_low = 15; write_high = 5; erase(0, 0, 10); end
      "tWC":  begin write_low = 10; write_high = 8; erase(0, 0, 10); end
      "tDS":  begin late_data = 2; erase(0, 0, 10); wait_ready(0, 0); program_page(0, 0, 640, 16); end
      "tDH":  begin early_change = 2; erase(0, 0, 10); wait_ready(0, 0); program_page(0, 0, 640, 16); end
      "tCLS": begin cle_lead = 5; erase(0, 0, 10); end
      "tCLH": begin cle_hold = 2; erase(0, 0, 10); end
      "tALS": begin ale_lead = 5; erase(0, 0, 10); end
      "tALH": begin ale_hold = 2; erase(0, 0, 10); end
      "tCS":  begin select_setup = 0; erase(0, 0, 10); end
      "tCH": begin
        select(0, 0);
        cle[0] = 1; host_drive[0] = 1; host_value[0] = 8'h70; we_n[0] = 0;
        pause(write_low);
        we_n[0] = 1;
        #2 ce_n[0] = 4'hF;
        pause(write_high);
        end_write(0);
      end
      "tRP":  begin read_low = 8; read_high = 12; read_status(0, 0, value); end
      "tREH": begin read_low = 15; read_high = 5; read_bytes(0, 0, 8'h90, 8'h00, 5, 0); end
      "tRC":  begin read_low = 10; read_high = 8; sample_at = 18; read_bytes(0, 0, 8'h90, 8'h00, 5, 0); end
      "tWHR": begin whr_wait = 30; read_status(0, 0, value); end
      "tCLR": begin
        select(0, 0);
        write_cycle(0, 1, 8'h70);
        host_drive[0] = 0;
        pause(whr_wait);
        cle[0] = 0;
        #3 read_byte(0, value);
        pause(rhw_wait);
        deselect(0);
      end
      "tADL": begin adl_wait = 100; erase(0, 0, 10); wait_ready(0, 0); program_page(0, 0, 640, 16); end
      "tRR":  begin rr_wait = 0; select_setup = 5; read_page(0, 0, 640, 0, 4); end
      "tWB": begin
        select(0, 0);
        write_cycle(0, 1, 8'h00);
        for (int i = 0; i < 5; i++) write_cycle(0, 2, 8'h00);
        write_cycle(0, 1, 8'h30);
        end_write(0);
        #40 read_byte(0, value);
        pause(rhw_wait);
        deselect(0);
      end
      "tRHW": begin rhw_wait = 20; read_status(0, 0, value); erase(0, 0, 10); end
      "tWW":  begin wp_n[0] = 0; #50 wp_n[0] = 1; #5 erase(0, 0, 10); end
      "contention": begin
        select(0, 0);
        write_cycle(0, 1, 8'h70);
        end_write(0);
        pause(whr_wait);
        host_drive[0] = 1;
        host_value[0] = 8'hFF;
        read_byte(0, value);
        host_drive[0] = 0;
        pause(rhw_wait);
        deselect(0);
        expected = "contention";
      end
      "command_while_busy": begin erase(0, 0, 10); erase(0, 0, 11); end
      "address_cycles": begin
        select(0, 0);
        write_cycle(0, 1, 8'h60);
        write_cycle(0, 2, 8'h80);
        write_cycle(0, 2, 8'h02);
        write_cycle(0, 1, 8'hD0);
        end_write(0);
        deselect(0);
      end
      "program_not_erased": begin
        erase(0, 0, 10); wait_ready(0, 0);
        program_page(0, 0, 640, 16); wait_ready(0, 0);
        program_page(0, 0, 640, 16); wait_ready(0, 0);
      end
      "page_order": begin
        erase(0, 0, 10); wait_ready(0, 0);
        program_page(0, 0, 645, 16); wait_ready(0, 0);
        program_page(0, 0, 643, 16); wait_ready(0, 0);
      end
      "data_in_overrun": begin erase(0, 0, 10); wait_ready(0, 0); program_page(0, 0, 640, PAGE + 1); end
      "mode0": begin expected = "tWP"; erase(0, 0, 10); end
      "command_before_reset": read_status(0, 0, value);
      "write_protected": begin wp_n[0] = 0; #200 erase(0, 0, 10); wait_ready(0, 0); end
      "suspend_misuse": command(0, 0, 8'hD2);
      "unsupported_command": command(0, 0, 8'h85);
      "tAR": begin
        select(0, 0);
        write_cycle(0, 1, 8'h90);
        write_cycle(0, 2, 8'h00);
        host_drive[0] = 0;
        pause(whr_wait);
        ale[0] = 0;
        #3 read_byte(0, value);
        pause(rhw_wait);
        deselect(0);
      end
      "cle_ale_both": begin
        select(0, 0);
        cle[0] = 1; ale[0] = 1; host_drive[0] = 1; host_value[0] = 8'h70; we_n[0] = 0;
        pause(write_low);
        we_n[0] = 1;
        pause(write_high);
        end_write(0);
        deselect(0);
      end
      "column_out_of_range": read_page(0, 0, 640, PAGE, 1);
      "row_out_of_range": erase(0, 0, 4096);
      "data_out_overrun": read_page(0, 0, 640, PAGE - 1, 2);
      "data_without_command": begin
        select(0, 0);
        write_cycle(0, 0, 8'h55);
        end_write(0);
        deselect(0);
      end
      "feature_address": begin
        select(0, 0);
        write_cycle(0, 1, 8'hEF);
        write_cycle(0, 2, 8'h02);
        end_write(0);
        pause(adl_wait);
        for (int i = 0; i < 4; i++) write_cycle(0, 0, 8'h00);
        end_write(0);
        deselect(0);
        wait_ready(0, 0);
      end
      "incomplete_command": begin
        // a status read may end a program's data input, but not an erase setup
        select(0, 0);
        write_cycle(0, 1, 8'h60);
        for (int i = 0; i < 3; i++) write_cycle(0, 2, 8'h00);
        write_cycle(0, 1, 8'h70);
        end_write(0);
        deselect(0);
      end
      "multiple_targets": begin
        ce_n[0] = 4'b1100;
        pause(select_setup);
        write_cycle(0, 1, 8'h70);
        end_write(0);
        deselect(0);
      end
      "read_no_output": begin
        select(0, 0);
        read_byte(0, value);
        deselect(0);
      end
      "suspended_block_access": begin
        erase(0, 0, 10);
        #2000 command(0, 0, 8'h61);
        wait_ready(0, 0);
        read_page(0, 0, 640, 0, 4);
      end
      "timing_mode": set_features(0, 0, 8'h03);
      "we_re_overlap": begin
        select(0, 0);
        re_n[0] = 0;
        write_cycle(0, 1, 8'h70);
        end_write(0);
        re_n[0] = 1;
        deselect(0);
      end
      "tCR": begin select_setup = 5; read_page(0, 0, 640, 0, 4); end
      "read_while_busy": begin
        select(0, 0);
        write_cycle(0, 1, 8'h00);
        for (int i = 0; i < 5; i++) write_cycle(0, 2, 8'h00);
        write_cycle(0, 1, 8'h30);
        end_write(0);
        pause(wb_wait);
        read_byte(0, value);
        pause(rhw_wait);
        deselect(0);
      end
      default: begin
        $display("unknown fault %s", fault);
        expected = "";
      end
    endcase
    #1000;
  endtask

  initial begin
    string fault, expected;
    for (int c = 0; c < CHANNELS; c++) begin
      cle[c] = 0; ale[c] = 0; we_n[c] = 1; re_n[c] = 1; wp_n[c] = 1; ce_n[c] = 4'hF;
      host_drive[c] = 0; host_value[c] = 0;
      flash_configure(c, $sformatf("time_scale=%0g", SCALE));
    end
    flash_add_factory_bad(0, 2, 7);
    flash_add_program_fail(0, 3, 11 * 64);
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    #100;

    if (fault != "command_before_reset")
      for (int c = 0; c < CHANNELS; c++) init_channel(c, fault != "mode0");
    timing_mode(5);

    if (fault == "") run_good();
    else begin
      run_fault(fault, expected);
      check(expected != "" && flash_count(0, expected) > 0,
            $sformatf("fault %s flagged %0d times as %s", fault, flash_count(0, expected), expected));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "flash self-test failed");
    $finish;
  end

endmodule
