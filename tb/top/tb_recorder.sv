`timescale 1ns/1ps

module tb_recorder;

  import link_partner_dpi::*;
  import spinor_dpi::*;

  import "DPI-C" function void sb_init(input int corrupt);
  import "DPI-C" function void sb_stream(input int stream, input int file);
  import "DPI-C" function void sb_write_count_start(input int count);
  import "DPI-C" function void sb_program_fail(input int channel, input int target, input int block, input int page);
  import "DPI-C" function void sb_flash_cycle(input int channel, input int ce_n, input int cle, input int ale,
                                              input int dq);
  import "DPI-C" function void sb_acked(input int stream, input longint words);
  import "DPI-C" function int sb_programs();
  import "DPI-C" function int sb_failed_programs();
  import "DPI-C" function int sb_unconfirmed_programs();
  import "DPI-C" function int sb_suspended_programs();
  import "DPI-C" function int sb_finish(input longint final_write_count);
  import "DPI-C" function void sb_exit(input int status);
  import "DPI-C" function void sb_factory_bad(input int channel, input int target, input int block);
  import "DPI-C" function void sb_erase_fail(input int channel, input int target, input int block);
  import "DPI-C" function void sb_error_plan(input int on, input int seed);
  import "DPI-C" function void sb_plan_totals(output longint reads, output longint corrected_bits,
                                              output longint correctable_sectors, output longint uncorrectable_sectors);
  import "DPI-C" function int sb_planned_count(input int stream, input int page_sequence, input int sector);
  import "DPI-C" function int sb_stream_pages(input int stream);
  import "DPI-C" function void sb_inject(input int channel, input int target, input int row, input int sector,
                                         input int count);
  import "DPI-C" function int sb_page_location(input int stream, input int page_sequence, output int channel,
                                               output int target, output int row);
  import "DPI-C" function void sb_relocation(input int on);
  import "DPI-C" function int sb_relocated_programs();
  import "DPI-C" function int sb_relocated_lost(input int index);
  import "DPI-C" function int sb_block_commands(input int block);
  import "DPI-C" function int sb_loaded_changed();
  import "DPI-C" function int sb_file_extent(input int stream, input int index, output int superblock,
                                             output int first_page, output int pages);
  import "DPI-C" function void sb_load_page(input int channel, input int target, input int row, input int stream,
                                            input int page_sequence, input int superblock, input int strength,
                                            input int write_count);
  import "DPI-C" function void sb_load_page_record(input int channel, input int target, input int row,
                                                   input int stream, input int page_sequence, input int superblock,
                                                   input int strength, input int write_count, input int valid_bytes,
                                                   input int flags, input int stored_bytes, input int stored_flags);
  import "DPI-C" function longint flash_count(input int channel, input string name);
  import "DPI-C" function void flash_configure(input int channel, input string settings);
  import "DPI-C" function int flash_operation(input int channel, input int target);
  import "DPI-C" function void flash_report(input int channel);

  // register map
  localparam logic [15:0] GLOBAL_ID = 16'h0000;
  localparam logic [15:0] GLOBAL_VERSION = 16'h0004;
  localparam logic [15:0] GLOBAL_CAPABILITY = 16'h0008;
  localparam logic [15:0] GLOBAL_SCRATCH = 16'h000C;
  localparam logic [15:0] GLOBAL_RESET = 16'h0010;
  localparam logic [15:0] GLOBAL_STATUS = 16'h0014;
  localparam logic [15:0] GLOBAL_BOOT = 16'h0018;
  localparam logic [15:0] HOST_COMMAND = 16'h0020;
  localparam logic [15:0] HOST_ARGUMENT = 16'h0024;
  localparam logic [15:0] HOST_REPLY = 16'h0030;
  localparam logic [15:0] HOST_RESULT = 16'h0034;
  localparam logic [15:0] PORT_BASE = 16'h0100;
  localparam logic [15:0] PORT_STATUS = 16'h00;
  localparam logic [15:0] PORT_CRC_ERRORS = 16'h20;
  localparam logic [15:0] PORT_FRAMES_RX = 16'h24;
  localparam logic [15:0] PORT_NACK_TX = 16'h30;
  localparam logic [15:0] PORT_PROTOCOL_ERRORS = 16'h3C;
  localparam logic [15:0] PORT_CLOCK_LOSSES = 16'h40;
  localparam logic [15:0] SWITCH_PEAK_USED = 16'h1004;
  localparam logic [15:0] FILE_CONTROL = 16'h2000;
  localparam logic [15:0] FILE_STATUS = 16'h2004;
  localparam logic [15:0] FILE_STREAM = 16'h2010;
  localparam logic [15:0] FILE_CLOSE = 16'h2060;
  localparam logic [15:0] FILE_PAGES_PROGRAMMED = 16'h2064;
  localparam logic [15:0] FILE_PROGRAM_FAILURES = 16'h2068;
  localparam logic [15:0] FILE_WRITE_COUNT = 16'h2070;
  localparam logic [15:0] FILE_NEXT_SUPERBLOCK = 16'h2074;
  localparam logic [15:0] FILE_PAGES_DROPPED = 16'h2080;
  localparam logic [15:0] CHANNEL_BASE = 16'h3000;
  localparam logic [15:0] FILE_SCAN_BLOCKS = 16'h20AC;
  localparam logic [15:0] FILE_SCAN_START = 16'h20B0;
  localparam logic [15:0] FILE_SCAN_STATUS = 16'h20B4;
  localparam logic [15:0] FILE_READS = 16'h20B8;
  localparam logic [15:0] FILE_READ_FAILURES = 16'h20BC;
  localparam logic [15:0] SCRUB_CONTROL = 16'h2100;
  localparam logic [15:0] SCRUB_STATUS = 16'h2104;
  localparam logic [15:0] SCRUB_INTERVAL = 16'h2108;
  localparam logic [15:0] SCRUB_THRESHOLD = 16'h210C;
  localparam logic [15:0] SCRUB_RANGE = 16'h2110;
  localparam logic [15:0] SCRUB_RELOCATION_FAILURES = 16'h2128;
  localparam logic [15:0] SCRUB_LAST_RELOCATION = 16'h2130;
  localparam logic [15:0] FILE_ERASE_FAILURES = 16'h206C;
  localparam logic [15:0] FILE_ACCESS_ADDRESS = 16'h2090;
  localparam logic [15:0] FILE_ACCESS_COMMAND = 16'h2094;
  localparam logic [15:0] FILE_ACCESS_STATUS = 16'h2098;
  localparam logic [15:0] FILE_ACCESS_RESULT = 16'h209C;
  localparam logic [15:0] FILE_WINDOW_ADDRESS = 16'h20A0;
  localparam logic [15:0] FILE_WINDOW_LOW = 16'h20A4;
  localparam logic [15:0] FILE_WINDOW_HIGH = 16'h20A8;
  localparam logic [15:0] CHANNEL_TIMEOUTS = 16'h10;
  localparam logic [15:0] SCRUB_PAGES_READ = 16'h2118;
  localparam logic [15:0] SCRUB_BITS_CORRECTED = 16'h211C;
  localparam logic [15:0] SCRUB_SECTORS_UNCORRECTABLE = 16'h2120;
  localparam logic [15:0] SCRUB_RELOCATIONS = 16'h2124;
  localparam logic [15:0] SCRUB_PAGES_UNKNOWN = 16'h212C;
  localparam logic [15:0] DECODER_STATUS = 16'h4000;
  localparam logic [15:0] DECODER_PAGES = 16'h4004;
  localparam logic [15:0] DECODER_SECTORS = 16'h4008;
  localparam logic [15:0] DECODER_BITS_CORRECTED = 16'h400C;
  localparam logic [15:0] DECODER_SECTORS_UNCORRECTABLE = 16'h4010;
  localparam logic [15:0] DECODER_PAGES_UNKNOWN = 16'h4018;
  localparam logic [15:0] PLAYBACK_CONTROL = 16'h5000;
  localparam logic [15:0] PLAYBACK_STATUS = 16'h5004;
  localparam logic [15:0] PLAYBACK_EXTENT_SUPERBLOCK = 16'h5008;
  localparam logic [15:0] PLAYBACK_EXTENT_PAGES = 16'h500C;
  localparam logic [15:0] PLAYBACK_EXTENT_TARGET = 16'h5010;
  localparam logic [15:0] PLAYBACK_EXTENT_PUSH = 16'h5014;
  localparam logic [15:0] PLAYBACK_PAGES_SENT = 16'h5018;
  localparam logic [15:0] PLAYBACK_SECTORS_LOST = 16'h5020;
  localparam logic [15:0] PLAYBACK_PAGES_UNREADABLE = 16'h5024;
  localparam logic [15:0] PLAYBACK_EXTENTS_DONE = 16'h502C;
  localparam logic [15:0] PLAYBACK_WORDS_SENT = 16'h501C;
  localparam logic [15:0] PLAYBACK_EXTENTS_ENDED_ERASED = 16'h5028;
  localparam logic [15:0] DECODER_PEAK_SECTOR = 16'h401C;

  // clocks and reset
  logic ref_clk = 1'b0;
  logic reset_n = 1'b0;
  always #10 ref_clk = ~ref_clk;

  // link ports
  wire [4:0] p0_tx_p;
  wire [4:0] p0_rx_p;
  wire [4:0] p1_tx_p;
  wire [4:0] p1_rx_p;

  link_partner #(.PORT(0)) partner0 (.tx_p(p0_rx_p), .tx_n(), .rx_p(p0_tx_p));
  link_partner #(.PORT(1)) partner1 (.tx_p(p1_rx_p), .tx_n(), .rx_p(p1_tx_p));

  // flash state of each target as seen at the pins: its last command other than READ STATUS, the address
  // cycles since that command, and the data bytes of a data input that no command has ended yet
  logic [7:0] last_command [8][4];
  int address_cycles [8][4];
  int data_cycles [8][4];
  bit data_input [8][4];

  function automatic int selected_target(logic [3:0] ce_n);
    int target;
    target = -1;
    for (int t = 0; t < 4; t++)
      if (!ce_n[t])
        target = target < 0 ? t : -2;
    return target;
  endfunction

  // commands of one watched target, each with its time and, for a read confirm, its row
  int watch_channel = -1;
  int watch_target = -1;
  logic [7:0] watch_address [5];
  logic [7:0] watch_code [$];
  real watch_time [$];
  int watch_row [$];

  task automatic watch_cycle(int channel, int target, logic cle, logic ale, logic [7:0] dq);
    if (channel != watch_channel || target != watch_target)
      return;
    if (cle && !ale) begin
      watch_code.push_back(dq);
      watch_time.push_back($realtime);
      watch_row.push_back(dq == 8'h30 && address_cycles[channel][target] == 5 ?
                          int'({watch_address[4], watch_address[3], watch_address[2]}) : -1);
    end else if (ale && !cle && address_cycles[channel][target] < 5) begin
      watch_address[address_cycles[channel][target]] = dq;
    end
  endtask

  task automatic pin_cycle(int channel, logic [3:0] ce_n, logic cle, logic ale, logic [7:0] dq);
    int target;
    target = selected_target(ce_n);
    if (target < 0)
      return;
    watch_cycle(channel, target, cle, ale, dq);
    if (cle && !ale) begin
      data_input[channel][target] = dq == 8'h80;
      if (dq != 8'h70) begin
        last_command[channel][target] = dq;
        address_cycles[channel][target] = 0;
        data_cycles[channel][target] = 0;
      end
    end else if (ale && !cle) begin
      address_cycles[channel][target]++;
    end else if (!cle && !ale && data_input[channel][target]) begin
      data_cycles[channel][target]++;
    end
  endtask

  // flash channels with a monitor of command, address and data cycles
`define FLASH_CHANNEL(c) \
  wire [7:0] f``c``_dq; \
  wire f``c``_cle, f``c``_ale, f``c``_we_n, f``c``_re_n, f``c``_wp_n; \
  wire [3:0] f``c``_ce_n; \
  wire [3:0] f``c``_rb_n; \
  flash_channel #(.CHANNEL(c)) flash``c ( \
    .dq(f``c``_dq), .cle(f``c``_cle), .ale(f``c``_ale), .we_n(f``c``_we_n), .re_n(f``c``_re_n), \
    .wp_n(f``c``_wp_n), .ce_n(f``c``_ce_n), .rb_n(f``c``_rb_n)); \
  always @(posedge f``c``_we_n) begin \
    if (f``c``_cle || f``c``_ale) \
      sb_flash_cycle(c, int'(f``c``_ce_n), int'(f``c``_cle), int'(f``c``_ale), int'(f``c``_dq)); \
    pin_cycle(c, f``c``_ce_n, f``c``_cle, f``c``_ale, f``c``_dq); \
  end

  `FLASH_CHANNEL(0)
  `FLASH_CHANNEL(1)
  `FLASH_CHANNEL(2)
  `FLASH_CHANNEL(3)
  `FLASH_CHANNEL(4)
  `FLASH_CHANNEL(5)
  `FLASH_CHANNEL(6)
  `FLASH_CHANNEL(7)

  wire [31:0] ready_pins = {f7_rb_n, f6_rb_n, f5_rb_n, f4_rb_n, f3_rb_n, f2_rb_n, f1_rb_n, f0_rb_n};

  // First R/B# fall of the watched target. The pin is polled, because a
  // process sensitive to the whole vector missed the fall in Verilator 5.046.
  real watch_fall_time = -1.0;

  task automatic watch_ready_pin();
    fork
      while (watch_fall_time < 0.0) begin
        #5;
        if (!ready_pins[4 * watch_channel + watch_target])
          watch_fall_time = $realtime;
      end
    join_none
  endtask

  // host port and configuration flash
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire cfg_cs_n;
  wire cfg_mosi;
  wire cfg_reload_n;
  wire cfg_miso;

  // the golden image, whose BOOT bit 0 reads 0
  recorder_top #(.PRIMARY(1'b0)) dut (.*);

  // configuration flash, clocked from the USRMCLK cell, with its busy times at 1/100
  wire cfg_sck = dut.processor.configuration_clock.MCLK;
  spinor_pins #(.PROGRAM_NS(8_000), .SECTOR_NS(4_000_000), .SUBSECTOR_NS(600_000)) configuration_flash (
    .cs_n(cfg_cs_n), .sck(cfg_sck), .mosi(cfg_mosi), .miso(cfg_miso));

  int reloads = 0;
  always @(posedge dut.cfg_reload) reloads++;

  // checks and figures
  string test_name = "smoke";
  int passed = 0;
  int failed = 0;
  int bus_errors = 0;
  real timeout_us = 20000.0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0.3f us: check failed: %s", $realtime / 1000.0, what);
    end
  endfunction

  task automatic figure(string name, string value);
    $display("figure %s: %s", name, value);
  endtask

  // Probes of design nets, read only. Register accesses take microseconds
  // through the host port, so an event that must fall in one cycle of the
  // design is placed and checked against these nets.
  // domain 0 and 1 ports, 2 ecc, 3 + c channel c (its registers are in the sys block)
  localparam int DOMAINS = 11;
  real domain_period [DOMAINS] = '{8.0, 8.0, 40.0 / 3.0, 10.0, 10.0, 10.0, 10.0, 10.0, 10.0, 10.0, 10.0};
  longint domain_edge [DOMAINS];
  real domain_edge_time [DOMAINS];
  bit domain_reset_seen [DOMAINS];
  bit domain_request_seen [DOMAINS];
  longint reset_end_edge [DOMAINS];
  real reset_rise_time [DOMAINS];
  longint request_edge [DOMAINS];
  real request_time [DOMAINS];
  bit domain_soft_seen [DOMAINS];
  longint soft_rise_edge [DOMAINS];
  // edges from the synchronizer input to the reset, measured at each rise
  int reset_chain [DOMAINS] = '{default: 3};

  // at each edge the nets still hold the values of the cycle that it ends
  task automatic domain_edge_seen(int domain, logic held, logic reset, logic request);
    domain_edge[domain]++;
    if (held && !domain_soft_seen[domain])
      soft_rise_edge[domain] = domain_edge[domain];
    if (reset && !domain_reset_seen[domain]) begin
      reset_rise_time[domain] = domain_edge_time[domain];
      if (domain_soft_seen[domain] || held)
        reset_chain[domain] = int'(domain_edge[domain] - soft_rise_edge[domain]);
    end
    if (!reset && domain_reset_seen[domain])
      reset_end_edge[domain] = domain_edge[domain];
    if (request && !domain_request_seen[domain]) begin
      request_edge[domain] = domain_edge[domain];
      request_time[domain] = domain_edge_time[domain];
    end
    domain_soft_seen[domain] = held;
    domain_reset_seen[domain] = reset;
    domain_request_seen[domain] = request;
    domain_edge_time[domain] = $realtime;
  endtask

  always @(posedge dut.word_clk[0])
    domain_edge_seen(0, dut.resets.port[0].word_soft.soft_rst, dut.word_rst[0], dut.domain_valid[0]);
  always @(posedge dut.word_clk[1])
    domain_edge_seen(1, dut.resets.port[1].word_soft.soft_rst, dut.word_rst[1], dut.domain_valid[1]);
  always @(posedge dut.ecc_clk) domain_edge_seen(2, dut.resets.ecc_soft.soft_rst, dut.ecc_rst, dut.domain_valid[3]);
  for (genvar c = 0; c < 8; c++) begin : channel_probe
    always @(posedge dut.sys_clk)
      domain_edge_seen(3 + c, dut.resets.channel[c].channel_soft.soft_rst, dut.channel_rst[c], dut.domain_valid[2]);
  end

  // each target's pin state when its channel's reset rises
  logic [7:0] reset_command [8][4];
  int reset_address_cycles [8][4];
  int reset_data_cycles [8][4];
  bit reset_data_input [8][4];
  int reset_operation [8][4];

  for (genvar c = 0; c < 8; c++) begin : channel_reset_probe
    always @(posedge dut.channel_rst[c]) begin
      for (int t = 0; t < 4; t++) begin
        reset_operation[c][t] = flash_operation(c, t);
        reset_command[c][t] = last_command[c][t];
        reset_address_cycles[c][t] = address_cycles[c][t];
        reset_data_cycles[c][t] = data_cycles[c][t];
        reset_data_input[c][t] = data_input[c][t];
      end
    end
  end

  // Frame commits of each port's receiver, and their distance from the
  // partner's EDF. A partner word lasts 2.5 word-clock cycles, so the
  // distance takes one value for EDFs on even partner words and another for
  // odd ones.
  real commit_time [2];
  int commit_seq [2];
  longint commits [2];
  real commit_latency [2][2] = '{'{-1.0, -1.0}, '{-1.0, -1.0}};
  bit accept_seen [2];
  real commit_edge_time [2];

  function automatic int word_phase(real edf_time);
    return int'($floor(edf_time / 20.0 + 0.5)) % 2;
  endfunction

  function automatic real predicted_commit(int port, real edf_time);
    real latency;
    latency = commit_latency[port][word_phase(edf_time)];
    return latency < 0.0 ? -1.0 : edf_time + latency;
  endfunction

  function automatic bit latency_known(int port);
    return commit_latency[port][0] >= 0.0 && commit_latency[port][1] >= 0.0;
  endfunction

  task automatic commit_edge_seen(int port, logic accept, logic [7:0] expected);
    real edf_time;
    if (accept && !accept_seen[port]) begin
      commit_time[port] = commit_edge_time[port];
      commit_seq[port] = (int'(expected) + 255) % 256;
      commits[port]++;
      edf_time = partner_frame_time(handle_of(port), commit_seq[port], "end");
      if (edf_time >= 0.0 && edf_time < commit_time[port])
        commit_latency[port][word_phase(edf_time)] = commit_time[port] - edf_time;
    end
    accept_seen[port] = accept;
    commit_edge_time[port] = $realtime;
  endtask

  always @(posedge dut.word_clk[0])
    commit_edge_seen(0, dut.link[0].link_layer.frame_accept, dut.link[0].link_layer.expected);
  always @(posedge dut.word_clk[1])
    commit_edge_seen(1, dut.link[1].link_layer.frame_accept, dut.link[1].link_layer.expected);

  // INITs at port 0's lane interface both ways, and port 0's link transitions
  typedef struct {
    real time_ns;
    int  expected;
    int  flags;
  } init_record;

  init_record inits_sent [$];
  init_record inits_received [$];
  real port0_up_times [$];
  real port0_down_times [$];
  logic port0_up_last = 1'b0;

  function automatic init_record init_of(logic [31:0] word);
    init_record entry;
    entry.time_ns = $realtime;
    entry.expected = int'(word[15:8]);
    entry.flags = int'(word[23:16]);
    return entry;
  endfunction

  always @(posedge dut.word_clk[0]) begin
    port0_up_last <= dut.link[0].link_layer.link_up;
    if (dut.link[0].link_layer.link_up && !port0_up_last)
      port0_up_times.push_back($realtime);
    if (!dut.link[0].link_layer.link_up && port0_up_last)
      port0_down_times.push_back($realtime);
    if (dut.link[0].link_layer.rx_valid && !dut.link[0].link_layer.rx_error && dut.link[0].link_layer.rx_k == 4'h1 &&
        dut.link[0].link_layer.rx_data[7:0] == 8'hFB)
      inits_received.push_back(init_of(dut.link[0].link_layer.rx_data));
    if (dut.link[0].link_layer.tx_valid && dut.link[0].link_layer.tx_ready && dut.link[0].link_layer.tx_k == 4'h1 &&
        dut.link[0].link_layer.tx_data[7:0] == 8'hFB)
      inits_sent.push_back(init_of(dut.link[0].link_layer.tx_data));
  end

  function automatic bit time_between(real times [$], real from_ns, real to_ns);
    foreach (times[index])
      if (times[index] > from_ns && times[index] < to_ns)
        return 1;
    return 0;
  endfunction

  function automatic string flags_text(int flags);
    string text;
    text = "";
    if (flags[0])
      text = {text, " SEEN"};
    if (flags[1])
      text = {text, " COLD"};
    if (flags[2])
      text = {text, " UP"};
    return text == "" ? " none" : text;
  endfunction

  function automatic void show_inits(int sent_from, int received_from, int limit);
    for (int index = received_from; index < inits_received.size() && index < received_from + limit; index++)
      $display("%0.3f us: port 0 receives INIT(%0d), flags%s", inits_received[index].time_ns / 1000.0,
               inits_received[index].expected, flags_text(inits_received[index].flags));
    for (int index = sent_from; index < inits_sent.size() && index < sent_from + limit; index++)
      $display("%0.3f us: port 0 sends INIT(%0d), flags%s", inits_sent[index].time_ns / 1000.0,
               inits_sent[index].expected, flags_text(inits_sent[index].flags));
  endfunction

  // host accesses as the register bus sees them
  real host_request_time = -1.0;
  real host_done_time = -1.0;
  always @(posedge dut.host_valid) host_request_time = $realtime;
  always @(negedge dut.host_valid) host_done_time = $realtime;

  // A placed host access parks the processor, the register bus's other
  // master, between two of its accesses by holding its request low, so that
  // the arbiter never delays the host. The request is forced to its driver's
  // value before the release, because a released net keeps its forced value
  // until the driver changes.
  bit parked = 0;
  int park_fault = 0;
  int parked_accesses = 0;
  int parked_grants = 0;

  task automatic processor_park();
    @(negedge dut.cpu_clk);
    while (dut.fabric.arbiter.busy && dut.fabric.arbiter.owner)
      @(negedge dut.cpu_clk);
    // a bad input for the check below: the request is left alone
    if (!park_fault)
      force dut.cpu_valid = 1'b0;
    parked = 1;
    parked_accesses++;
  endtask

  task automatic processor_unpark();
    @(negedge dut.cpu_clk);
    parked = 0;
    if (dut.processor.external_valid && !dut.processor.memory_address[28])
      force dut.cpu_valid = 1'b1;
    release dut.cpu_valid;
  endtask

  // the arbiter must never serve the processor while it is parked
  always @(posedge dut.cpu_clk)
    if (parked && dut.fabric.arbiter.busy && dut.fabric.arbiter.owner)
      parked_grants++;

  // Register-controlled resets are driven at their synchronizer input, as the
  // RESET bit drives them. The input is forced to 1 and then to 0, and freed
  // only once it is 0 like the bit, because a release in Verilator 5.046
  // leaves the forced value on the net until its driver changes.
`define FORCE_RESET(path) \
    case (action) \
      0: force path = 1'b0; \
      1: force path = 1'b1; \
      default: release path; \
    endcase

  task automatic drive_reset(int domain, int action);
    case (domain)
      0: `FORCE_RESET(dut.resets.port[0].word_soft.soft_rst)
      1: `FORCE_RESET(dut.resets.port[1].word_soft.soft_rst)
      2: `FORCE_RESET(dut.resets.ecc_soft.soft_rst)
      3: `FORCE_RESET(dut.resets.channel[0].channel_soft.soft_rst)
      4: `FORCE_RESET(dut.resets.channel[1].channel_soft.soft_rst)
      5: `FORCE_RESET(dut.resets.channel[2].channel_soft.soft_rst)
      6: `FORCE_RESET(dut.resets.channel[3].channel_soft.soft_rst)
      7: `FORCE_RESET(dut.resets.channel[4].channel_soft.soft_rst)
      8: `FORCE_RESET(dut.resets.channel[5].channel_soft.soft_rst)
      9: `FORCE_RESET(dut.resets.channel[6].channel_soft.soft_rst)
      default: `FORCE_RESET(dut.resets.channel[7].channel_soft.soft_rst)
    endcase
  endtask

  task automatic hold_reset(int domain, bit hold);
    drive_reset(domain, int'(hold));
    if (!hold)
      fork
        begin
          #100;
          drive_reset(domain, 2);
        end
      join_none
  endtask

  // host port, SPI mode 0 at 12.5 MHz
  localparam real SCK_HALF = 40.0;

  // Every clock of the design repeats its phase every 40 ns, so two accesses
  // launched on this grid meet the same edges.
  localparam real GRID = 40.0;
  localparam real GRID_PHASE = 7.0;

  // An armed access stops before the rising SCK edge that launches it (the
  // last address bit of a read, the last data bit of a write) and waits for
  // another process to set launch_at.
  bit launch_armed = 0;
  bit launch_waiting = 0;
  real launch_at = -1.0;
  real launched = -1.0;
  int status_bytes = 0;

  function automatic real next_grid(real after);
    return $ceil((after - GRID_PHASE) / GRID) * GRID + GRID_PHASE;
  endfunction

  task automatic spi_bit(input logic out, output logic in, input bit launch);
    spi_mosi = out;
    if (launch) begin
      launch_waiting = 1;
      wait (launch_at >= 0.0);
      launch_waiting = 0;
      if (launch_at - $realtime < 10.0)
        check(0, $sformatf("launch at %0.3f us leaves less than 10 ns of MOSI setup", launch_at / 1000.0));
      else
        #(launch_at - $realtime);
      launched = $realtime;
      launch_at = -1.0;
      launch_armed = 0;
    end else begin
      #(SCK_HALF);
    end
    spi_sck = 1'b1;
    in = spi_miso;
    #(SCK_HALF);
    spi_sck = 1'b0;
  endtask

  task automatic spi_byte(input logic [7:0] out, output logic [7:0] in, input bit launch_last);
    for (int position = 7; position >= 0; position--)
      spi_bit(out[position], in[position], launch_last && position == 0);
  endtask

  // One process drives the host port for every access. The simulator build
  // copies a task's body into each place that calls it, so the SPI frame
  // would otherwise be copied into every register access of the bench.
  bit access_request = 0;
  bit access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [7:0] access_status;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [7:0] status);
    wait (!access_request);
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_request = 1;
    wait (!access_request);
    rdata = access_rdata;
    status = access_status;
  endtask

  initial
    forever begin
      wait (access_request);
      spi_frame(access_write, access_address, access_wdata, access_rdata, access_status);
      access_request = 0;
    end

  task automatic spi_frame(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output logic [7:0] status);
    logic [7:0] unused;
    bit launch;
    launch = launch_armed;
    if (launch)
      processor_park();
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    spi_byte(write ? 8'h02 : 8'h03, unused, 0);
    spi_byte(address[15:8], unused, 0);
    spi_byte(address[7:0], unused, launch && !write);
    if (write)
      for (int index = 3; index >= 0; index--)
        spi_byte(wdata[8 * index +: 8], unused, launch && index == 0);

    // the register bus gives up after 256 cpu_clk cycles, well inside 64 status bytes
    status = 8'h00;
    status_bytes = 0;
    for (int tries = 0; tries < 64 && status == 8'h00; tries++) begin
      spi_byte(8'h00, status, 0);
      status_bytes++;
    end
    rdata = '0;
    if (!write && status == 8'h80)
      for (int index = 3; index >= 0; index--)
        spi_byte(8'h00, rdata[8 * index +: 8], 0);
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    if (launch)
      processor_unpark();
    #(4 * SCK_HALF);
    if (status != 8'h80 && status != 8'h81)
      $display("%0.3f us: host port returned status 0x%02x at 0x%04x", $realtime / 1000.0, status, address);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic [7:0] status;
    reg_access(1, address, value, unused, status);
    if (status != 8'h80) begin
      bus_errors++;
      check(0, $sformatf("write 0x%08x to 0x%04x ended with status 0x%02x", value, address, status));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    reg_access(0, address, '0, value, status);
    if (status != 8'h80) begin
      bus_errors++;
      check(0, $sformatf("read of 0x%04x ended with status 0x%02x", address, status));
    end
  endtask

  function automatic logic [15:0] port_register(int port, logic [15:0] offset);
    return PORT_BASE + 16'(port) * 16'h0100 + offset;
  endfunction

  function automatic int handle_of(int port);
    return port == 0 ? partner0.handle : partner1.handle;
  endfunction

  // Host commands. With +program the processor runs a firmware image, and
  // with +commands=firmware the file commands go to it through the HOST
  // registers instead of to the file engine and playback registers.
  localparam logic [7:0] COMMAND_RECORD = 8'h01;
  localparam logic [7:0] COMMAND_CLOSE = 8'h02;
  localparam logic [7:0] COMMAND_PLAY = 8'h03;
  localparam logic [7:0] COMMAND_LIST = 8'h04;
  localparam logic [7:0] COMMAND_DELETE = 8'h05;
  localparam logic [7:0] COMMAND_FORMAT = 8'h06;
  localparam logic [7:0] REPLY_DONE = 8'h00;
  localparam logic [7:0] REPLY_UNKNOWN = 8'h01;
  localparam logic [7:0] REPLY_BAD_ARGUMENT = 8'h02;
  localparam logic [7:0] REPLY_REFUSED = 8'h03;

  bit firmware_loaded = 0;
  bit firmware_commands = 0;
  int closed_pages [16] = '{default: -1};
  int close_corrupt = 0;
  int files_closed = 0;
  // error-plan totals of the pages that the page search of CLOSE read
  longint search_plan_bits = 0;
  longint search_plan_uncorrectable = 0;
  logic [7:0] host_sequence = 8'd0;
  logic [31:0] host_arguments [2];
  bit host_arguments_known = 0;
  int host_commands_sent = 0;

  // Every access of a command goes through one call of reg_access, because
  // the simulator build copies a task's body into each place that calls it.
  task automatic host_command(input logic [7:0] command, input logic [31:0] argument0, input logic [31:0] argument1,
                              input int results, output logic [7:0] reply_code, output logic [31:0] result0,
                              output logic [31:0] result1, output logic [31:0] result2);
    logic [31:0] reply;
    logic [31:0] value;
    logic [31:0] data;
    logic [15:0] address;
    logic [7:0] status;
    real deadline;
    int step;
    host_sequence++;
    host_commands_sent++;
    deadline = $realtime + timeout_us * 1000.0;
    reply = '0;
    result0 = '0;
    result1 = '0;
    result2 = '0;

    // the arguments that changed, the command, HOST_REPLY until it answers, the results
    step = argument0 == host_arguments[0] && host_arguments_known ? 1 : 0;
    while (step < 4 + results) begin
      if (step == 1 && argument1 == host_arguments[1] && host_arguments_known)
        step = 2;
      address = step < 2 ? HOST_ARGUMENT + 16'(4 * step) : step == 2 ? HOST_COMMAND :
                step == 3 ? HOST_REPLY : HOST_RESULT + 16'(4 * (step - 4));
      data = step == 0 ? argument0 : step == 1 ? argument1 : {16'd0, host_sequence, command};
      reg_access(step < 3, address, data, value, status);
      if (status != 8'h80) begin
        bus_errors++;
        check(0, $sformatf("host command access to 0x%04x ended with status 0x%02x", address, status));
      end
      case (step)
        0: host_arguments[0] = argument0;
        1: begin
          host_arguments[1] = argument1;
          host_arguments_known = 1;
        end
        3: reply = value;
        4: result0 = value;
        5: result1 = value;
        6: result2 = value;
        default: ;
      endcase
      if (step == 3 && reply[15:8] != host_sequence && $realtime < deadline)
        #2000;
      else
        step++;
    end
    check(reply[15:8] == host_sequence, $sformatf("host command 0x%02x (sequence %0d) answered within %0.0f us",
                                                 command, host_sequence, timeout_us));
    reply_code = reply[15:8] == host_sequence ? reply[7:0] : 8'hFF;
  endtask

  // the firmware answers once it has restored the directory and entered its main loop
  task automatic wait_firmware();
    logic [7:0] reply;
    logic [31:0] number;
    logic [31:0] unused;
    logic [31:0] value;
    host_command(COMMAND_LIST, 0, 0, 1, reply, number, unused, unused);
    figure("firmware in its main loop", $sformatf("%0.1f us", $realtime / 1000.0));
    check(reply == REPLY_DONE && number == 32'hFFFF,
          $sformatf("LIST of an empty directory replies 0x%02x with file 0x%04x", reply, number));
    reg_read(GLOBAL_BOOT, value);
    check(value[1:0] == 2'b00, $sformatf("BOOT reads 0x%08x in the golden image", value));
  endtask

  // directory as LIST reports it
  int listed_files = 0;
  bit listing_valid = 0;
  int listed_number [128];
  int listed_first [128];
  int listed_superblocks [128];
  bit listed_recording [128];

  task automatic list_directory();
    logic [7:0] reply;
    logic [31:0] number;
    logic [31:0] first;
    logic [31:0] extent;
    listed_files = 0;
    number = '0;
    while (number != 32'hFFFF && listed_files < 128) begin
      host_command(COMMAND_LIST, 32'(listed_files), 0, 3, reply, number, first, extent);
      check(reply == REPLY_DONE, $sformatf("LIST %0d replies 0x%02x", listed_files, reply));
      if (reply != REPLY_DONE)
        number = 32'hFFFF;
      if (number != 32'hFFFF) begin
        listed_number[listed_files] = int'(number);
        listed_first[listed_files] = int'(first);
        listed_superblocks[listed_files] = int'(extent[15:0]);
        listed_recording[listed_files] = extent[31];
        listed_files++;
      end
    end
    listing_valid = 1;
  endtask

  function automatic int listed_index(int file);
    for (int index = 0; index < listed_files; index++)
      if (listed_number[index] == file)
        return index;
    return -1;
  endfunction

  // stream setup
  bit [15:0] streams = '0;
  longint words_per_stream = 1500;
  longint stream_words [16];
  real stream_start [16];
  real stream_rate [16] = '{default: -1.0};
  real rate = 0.0;
  real start_time = 0.0;
  int frame_lengths [8] = '{256, 100, 17, 64, 255, 1, 200, 37};
  logic [31:0] write_count_start;
  int dropped_stream = -1;

  function automatic int file_of(int stream);
    return 'h100 + stream;
  endfunction

  task automatic bring_up();
    logic [31:0] value;
    real deadline;
    bit up;

    #1000;
    check(flash_count(-1, "errors") == 0,
          $sformatf("flash models logged %0d errors before the reset release", flash_count(-1, "errors")));
    figure("strobes with every CE# high before the reset release",
           $sformatf("%0d", flash_count(-1, "write_deselected") + flash_count(-1, "read_deselected")));
    reset_n = 1'b1;

    // PLLs
    deadline = $realtime + 200_000.0;
    value = '0;
    while (value[2:0] != 3'b111 && $realtime < deadline) begin
      #2000;
      reg_read(GLOBAL_STATUS, value);
    end
    check(value[2:0] == 3'b111, $sformatf("PLLs locked (STATUS 0x%08x)", value));

    reg_read(GLOBAL_ID, value);
    check(value == 32'h53535243, $sformatf("ID reads 0x%08x", value));
    reg_read(GLOBAL_VERSION, value);
    $display("VERSION 0x%08x", value);
    reg_read(GLOBAL_CAPABILITY, value);
    $display("CAPABILITY 0x%08x", value);
    reg_write(GLOBAL_SCRATCH, 32'hA5C3_0F96);
    reg_read(GLOBAL_SCRATCH, value);
    check(value == 32'hA5C3_0F96, $sformatf("SCRATCH reads back 0x%08x", value));

    // both links up, seen from both ends
    deadline = $realtime + timeout_us * 1000.0;
    up = 0;
    while (!up && $realtime < deadline) begin
      #5000;
      up = partner_link_up(partner0.handle) != 0 && partner_link_up(partner1.handle) != 0;
    end
    check(up, $sformatf("both partners up within %0.0f us", timeout_us));
    reg_read(GLOBAL_STATUS, value);
    check(value[5:4] == 2'b11, $sformatf("both ports up in STATUS 0x%08x", value));
    figure("links up", $sformatf("%0.1f us", $realtime / 1000.0));

    if (firmware_loaded)
      wait_firmware();
    check(firmware_loaded || !firmware_commands, "+commands=firmware needs a firmware image (+program)");
  endtask

  task automatic configure_streams();
    logic [31:0] value;
    reg_read(FILE_WRITE_COUNT, write_count_start);
    sb_write_count_start(int'(write_count_start));
    reg_write(SWITCH_PEAK_USED, 0);
    for (int stream = 0; stream < 16; stream++)
      if (streams[stream]) begin
        // a dropped stream is recorded by the link and its pages are discarded by the file engine
        if (firmware_commands)
          record_file(stream);
        else
          reg_write(FILE_STREAM + 16'(4 * stream), {16'(file_of(stream)), 15'd0, stream != dropped_stream});
        sb_stream(stream, file_of(stream));
      end
    if (!firmware_commands)
      reg_write(FILE_CONTROL, 1);
    reg_read(FILE_CONTROL, value);
    check(value[0], "recording enabled");
  endtask

  task automatic start_sources(real delay);
    start_time = $realtime + delay;
    for (int stream = 0; stream < 16; stream++)
      if (streams[stream])
        partner_source(handle_of(stream / 8), stream % 8, 1, stream_rate[stream] >= 0.0 ? stream_rate[stream] : rate,
                       frame_lengths[stream % 8],
                       start_time + stream_start[stream], stream_words[stream] > 0 ? stream_words[stream]
                                                                                   : words_per_stream);
  endtask

  function automatic bit sources_done();
    return partner_sources_done(partner0.handle) != 0 && partner_sources_done(partner1.handle) != 0;
  endfunction

  task automatic wait_sources(real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!sources_done() && $realtime < deadline)
      #1000;
    check(sources_done(), $sformatf("every frame acknowledged within %0.0f us", limit_us));
  endtask

  // close every stream once the acknowledged words have left the VC buffers, then wait for the queues
  task automatic close_and_drain(real limit_us);
    #20000;
    close_streams(streams);
    drain_queues(limit_us);
  endtask

  task automatic close_streams(bit [15:0] mask);
    int closed;
    int counted;
    real started;
    closed = 0;
    counted = 0;
    started = $realtime;
    for (int stream = 0; stream < 16; stream++)
      if (mask[stream]) begin
        if (!firmware_commands) begin
          reg_write(FILE_CLOSE, 32'(stream));
        end else if (stream != dropped_stream) begin
          close_file(stream);
          closed++;
          counted += closed_pages[stream] == expected_pages(stream);
        end
      end
    if (firmware_commands)
      figure("files closed by CLOSE, page counts equal to the acknowledged words",
             $sformatf("%0d of %0d in %0.1f us", counted, closed, ($realtime - started) / 1000.0));
  endtask

  // RECORD and CLOSE. The page count that CLOSE reports must cover the words
  // that the partner saw acknowledged.
  function automatic int expected_pages(int stream);
    return int'((partner_vc_count(handle_of(stream / 8), stream % 8, "words_acknowledged") + 1023) / 1024);
  endfunction

  task automatic record_file(int stream);
    logic [7:0] reply;
    logic [31:0] unused;
    // a dropped stream is left out, so its record bit stays clear
    if (stream == dropped_stream)
      return;
    host_command(COMMAND_RECORD, 32'(stream), 32'(file_of(stream)), 0, reply, unused, unused, unused);
    check(reply == REPLY_DONE, $sformatf("RECORD of stream %0d into file 0x%04x replies 0x%02x", stream,
                                         file_of(stream), reply));
    listing_valid = 0;
  endtask

  task automatic close_file(int stream);
    logic [7:0] reply;
    logic [31:0] pages;
    logic [31:0] unused;
    longint reads;
    longint bits;
    longint correctable;
    longint uncorrectable;
    longint bits_before;
    longint uncorrectable_before;
    int expected;
    sb_plan_totals(reads, bits_before, correctable, uncorrectable_before);
    host_command(COMMAND_CLOSE, 32'(stream), 0, 1, reply, pages, unused, unused);
    sb_plan_totals(reads, bits, correctable, uncorrectable);
    search_plan_bits += bits - bits_before;
    search_plan_uncorrectable += uncorrectable - uncorrectable_before;
    check(reply == REPLY_DONE, $sformatf("CLOSE of stream %0d replies 0x%02x", stream, reply));
    closed_pages[stream] = int'(pages);
    // a bad input for the fault check: one page more is expected of the first file closed
    expected = expected_pages(stream) + (close_corrupt && files_closed == 0 ? 1 : 0);
    files_closed++;
    check(int'(pages) == expected, $sformatf("CLOSE of stream %0d reports %0d pages, %0d expected", stream,
                                             int'(pages), expected));
    listing_valid = 0;
  endtask

  task automatic drain_queues(real limit_us);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    value = 32'hFFFF_FFFF;
    while ((value[5:0] != 0 || ready_pins != '1) && $realtime < deadline) begin
      #5000;
      reg_read(FILE_STATUS, value);
    end
    check(value[5:0] == 0, $sformatf("file engine queues empty within %0.0f us (STATUS 0x%08x)", limit_us, value));
    check(value[8] == 0, "superblocks not exhausted");
    #10000;
  endtask

  task automatic finish_test();
    logic [31:0] value;
    logic [31:0] programmed;
    logic [31:0] failures;
    longint acknowledged;
    longint total;
    int board_failures;
    longint model_errors;

    // the words of each stream that the design acknowledged, counted by its partner
    for (int port = 0; port < 2; port++) begin
      check(partner_count(handle_of(port), "frames_lost") == 0, $sformatf("port %0d: no frame lost", port));
      for (int vc = 0; vc < 8; vc++)
        if (streams[8 * port + vc]) begin
          acknowledged = partner_vc_count(handle_of(port), vc, "words_acknowledged");
          total = partner_vc_count(handle_of(port), vc, "words_total");
          check(acknowledged == total, $sformatf("stream %0d: %0d of %0d words acknowledged", 8 * port + vc,
                                                 acknowledged, total));
          sb_acked(8 * port + vc, acknowledged);
        end
      reg_read(port_register(port, PORT_PROTOCOL_ERRORS), value);
      $display("port %0d PROTOCOL_ERRORS %0d", port, value);
      reg_read(port_register(port, PORT_CRC_ERRORS), value);
      $display("port %0d CRC_ERRORS %0d", port, value);
      reg_read(port_register(port, PORT_NACK_TX), value);
      $display("port %0d NACK_TX %0d", port, value);
    end

    reg_read(FILE_PAGES_PROGRAMMED, programmed);
    figure("PAGES_PROGRAMMED", $sformatf("%0d", programmed));
    reg_read(FILE_PROGRAM_FAILURES, failures);
    figure("PROGRAM_FAILURES", $sformatf("%0d", failures));
    reg_read(FILE_PAGES_DROPPED, value);
    if (value != 0)
      figure("PAGES_DROPPED", $sformatf("%0d", value));
    reg_read(FILE_WRITE_COUNT, value);
    board_failures = sb_finish(longint'(value));
    check(board_failures == 0, $sformatf("scoreboard: %0d failed checks", board_failures));
    check(failures == sb_failed_programs() + sb_unconfirmed_programs(),
          $sformatf("PROGRAM_FAILURES %0d against %0d failed, repeated or unconfirmed programs", failures,
                    sb_failed_programs() + sb_unconfirmed_programs()));
    check(programmed == sb_programs() - sb_failed_programs(),
          $sformatf("PAGES_PROGRAMMED %0d against %0d passing programs", programmed,
                    sb_programs() - sb_failed_programs()));

    // errors that the models logged
    model_errors = flash_count(-1, "errors");
    check(model_errors == 0, $sformatf("flash models logged %0d errors", model_errors));
    for (int port = 0; port < 2; port++) begin
      check(partner_error_count(handle_of(port)) == 0,
            $sformatf("partner %0d logged %0d protocol errors", port, partner_error_count(handle_of(port))));
      for (int index = 0; index < partner_error_count(handle_of(port)) && index < 10; index++)
        $display("partner %0d: %s", port, partner_error_text(handle_of(port), index));
      partner_report(handle_of(port));
    end
    for (int channel = 0; channel < 8; channel++)
      flash_report(channel);
    figure("strobes with every CE# high, ignored by the flash models",
           $sformatf("%0d", flash_count(-1, "write_deselected") + flash_count(-1, "read_deselected")));
    figure("flash model sectors read, correctable, uncorrectable",
           $sformatf("%0d, %0d, %0d", flash_count(-1, "sectors_read"), flash_count(-1, "sectors_correctable"),
                     flash_count(-1, "sectors_uncorrectable")));
    figure("simulated time", $sformatf("%0.1f us", $realtime / 1000.0));

    // the firmware still serves commands, and the configuration flash saw no error
    if (firmware_loaded) begin
      logic [7:0] reply;
      logic [31:0] number;
      logic [31:0] unused;
      host_command(COMMAND_LIST, 32'hFFFF, 0, 1, reply, number, unused, unused);
      check(reply == REPLY_DONE && number == 32'hFFFF, "the firmware answers at the end of the test");
      figure("host commands", $sformatf("%0d", host_commands_sent));
    end
    check(spinor_errors(configuration_flash.model) == 0,
          $sformatf("configuration flash logged %0d errors", spinor_errors(configuration_flash.model)));
    for (int index = 0; index < spinor_errors(configuration_flash.model) && index < 10; index++)
      $display("configuration flash: %s", spinor_error(configuration_flash.model, index));
    check(reloads == 0, $sformatf("%0d configuration reloads", reloads));
    if (parked_accesses > 0)
      figure("placed accesses with the processor parked", $sformatf("%0d", parked_accesses));
    check(parked_grants == 0, $sformatf("the arbiter served the parked processor in %0d cycles", parked_grants));

    $display("%0d passed, %0d failed", passed, failed);
    $display("test %s: %s", test_name, failed == 0 ? "PASS" : "FAIL");
    sb_exit(failed == 0 ? 0 : 1);
  endtask

  task automatic start_recording();
    configure_streams();
    start_sources(2000.0);
  endtask

  task automatic finish_recording(real limit_us);
    wait_sources(limit_us);
    close_and_drain(limit_us);
  endtask

  task automatic wait_traffic(int port);
    if (port >= 0)
      while (partner_count(partner0.handle, "frames_sent") <= 8 || partner_count(partner1.handle, "frames_sent") <= 8)
        #100;
    else
      while (sb_programs() <= 4 && !sources_done())
        #100;
  endtask

  // launch times
  task automatic launch_on_grid();
    wait (launch_waiting);
    launch_at = next_grid($realtime + 20.0);
  endtask

  // An ordinary read of a domain's register, launched on the grid, gives the
  // time from the launching SCK edge to the edge at which the domain side of
  // the crossing takes the request.
  real request_latency [DOMAINS];

  task automatic measure_request_latency(int domain, logic [15:0] address, bit answered);
    logic [31:0] value;
    logic [7:0] status;
    real started;
    started = $realtime;
    fork
      launch_on_grid();
    join_none
    launch_armed = 1;
    reg_access(0, address, '0, value, status);
    check(status == (answered ? 8'h80 : 8'h81),
          $sformatf("read of 0x%04x before the reset ended with status 0x%02x", address, status));
    request_latency[domain] = request_time[domain] - launched;
    check(request_time[domain] > started && request_latency[domain] > 6.0 * domain_period[domain],
          $sformatf("request of domain %0d taken %0.3f ns after its launch", domain, request_latency[domain]));
  endtask

  // The domain is held in reset at its synchronizer input. The read is launched
  // on the grid and the hold is released so that the reset ends one edge
  // before the one at which the crossing would take the request: the
  // synchronizer needs reset_chain edges, measured when the reset rose, and
  // the crossing answers a request that arrives while its domain is in reset
  // with an error.
  task automatic first_cycle_access(int domain, logic [15:0] address, bit answered, output int distance);
    logic [31:0] value;
    logic [7:0] status;
    real release_at;
    release_at = -1.0;
    reset_end_edge[domain] = -1;
    request_edge[domain] = -1;
    fork
      begin
        launch_on_grid();
        release_at = launch_at + request_latency[domain] - (real'(reset_chain[domain]) + 0.5) * domain_period[domain];
        #(release_at - $realtime);
        hold_reset(domain, 0);
      end
    join_none
    launch_armed = 1;
    reg_access(0, address, '0, value, status);
    check(status == (answered ? 8'h80 : 8'h81),
          $sformatf("read of 0x%04x after the reset ended with status 0x%02x", address, status));
    distance = reset_end_edge[domain] >= 0 && request_edge[domain] >= 0 ?
               int'(request_edge[domain] - reset_end_edge[domain]) : -99;
    figure($sformatf("domain %0d: reset released at %0.3f us, request taken %0d edges after the reset ended",
                     domain, release_at / 1000.0, distance), distance == 1 ? string'("first cycle") : string'("missed"));
    check(distance == 1, $sformatf("domain %0d: the crossing takes the request at the first edge after the reset (%0d)",
                                   domain, distance));
  endtask

  // Read path, until the processor exists: playback, scrub, the factory scan
  // and the decoder counters through the host port registers.

  // Every extent of a stream's file is queued for a port's transmit VC. The
  // partner checks every played word against the stream, except the words
  // of sectors that the error plan put past the correction limit.
  int play_corrupt = 0;
  int played_files = 0;

  task automatic play_file(int stream, int port, int vc, output longint words);
    logic [31:0] value;
    int superblock;
    int first_page;
    int pages;
    int count;
    int handle;
    handle = handle_of(port);
    words = partner_vc_count(handle_of(stream / 8), stream % 8, "words_acknowledged");
    partner_drain(handle, vc, 1, 0.0);
    // a bad input for the fault check: the first file is compared one word off
    partner_check(handle, vc, 1, stream, play_corrupt && played_files == 0 ? 1 : 0);
    played_files++;
    for (int page = 0; page * 1024 < words; page++)
      for (int sector = 0; sector < 4; sector++) begin
        count = sb_planned_count(stream, page, sector);
        if (count > 24)
          partner_check_skip(handle, vc, page * 1024 + sector * 256, 256);
      end
    if (firmware_commands) begin
      play_by_command(stream, port, vc);
    end else begin
      reg_write(PLAYBACK_CONTROL, 1);
      for (int index = 0; sb_file_extent(stream, index, superblock, first_page, pages) != 0; index++)
        queue_extent(superblock, first_page, pages, port, vc);
    end
  endtask

  // The firmware pushes the extents of a PLAY. Its directory must agree with
  // the pages that the scoreboard found in flash, and a play that is still
  // pushing the extents of the file before refuses the next one.
  task automatic play_by_command(int stream, int port, int vc);
    logic [7:0] reply;
    logic [31:0] extents;
    logic [31:0] unused;
    real deadline;
    int index;
    int superblock;
    int first_page;
    int pages;
    int first_superblock;
    int expected_extents;
    int expected_pages;
    if (!listing_valid)
      list_directory();
    index = listed_index(file_of(stream));
    first_superblock = -1;
    expected_extents = 0;
    expected_pages = 0;
    while (sb_file_extent(stream, expected_extents, superblock, first_page, pages) != 0) begin
      if (expected_extents == 0)
        first_superblock = superblock;
      expected_extents++;
      expected_pages += pages;
    end
    check(index >= 0, $sformatf("LIST shows file 0x%04x", file_of(stream)));
    if (index >= 0)
      check(listed_first[index] == first_superblock && listed_superblocks[index] == expected_extents &&
            !listed_recording[index],
            $sformatf("LIST shows file 0x%04x closed from superblock %0d with %0d superblocks (%0d with %0d in flash)",
                      file_of(stream), listed_first[index], listed_superblocks[index], first_superblock,
                      expected_extents));
    check(closed_pages[stream] == expected_pages, $sformatf("stream %0d: CLOSE reported %0d pages, %0d in flash",
                                                            stream, closed_pages[stream], expected_pages));

    deadline = $realtime + timeout_us * 1000.0;
    reply = REPLY_REFUSED;
    while (reply == REPLY_REFUSED && $realtime < deadline) begin
      host_command(COMMAND_PLAY, 32'(file_of(stream)), {25'd0, 3'(vc), 3'd0, 1'(port)}, 1, reply, extents, unused,
                   unused);
      if (reply == REPLY_REFUSED)
        #20000;
    end
    check(reply == REPLY_DONE, $sformatf("PLAY of file 0x%04x replies 0x%02x", file_of(stream), reply));
    check(int'(extents) == expected_extents, $sformatf("PLAY of file 0x%04x queues %0d extents, %0d expected",
                                                       file_of(stream), extents, expected_extents));
    extents_pushed += int'(extents);
    pages_pushed += closed_pages[stream];
  endtask

  int extents_pushed = 0;
  int pages_pushed = 0;

  // one extent, pushed once the queue has room
  task automatic queue_extent(int superblock, int first_page, int pages, int port, int vc);
    logic [31:0] value;
    value = 32'hF0;
    while (value[7:4] >= 4) begin
      reg_read(PLAYBACK_STATUS, value);
      if (value[7:4] >= 4)
        #5000;
    end
    reg_write(PLAYBACK_EXTENT_SUPERBLOCK, 32'(superblock));
    reg_write(PLAYBACK_EXTENT_PAGES, {4'd0, 12'(pages), 5'd0, 11'(first_page)});
    reg_write(PLAYBACK_EXTENT_TARGET, {23'd0, 1'b1, 1'b0, 3'(vc), 3'd0, 1'(port)});
    reg_write(PLAYBACK_EXTENT_PUSH, 1);
    extents_pushed++;
    pages_pushed += pages;
  endtask

  // the partner has received every word of a played file, and every compared word was right
  task automatic wait_played(int stream, int port, int vc, longint words, real limit_us);
    real deadline;
    int handle;
    handle = handle_of(port);
    deadline = $realtime + limit_us * 1000.0;
    while (partner_vc_count(handle, vc, "words_delivered") < words && $realtime < deadline)
      #5000;
    // a repeated frame would arrive after the last word
    #20000;
    figure($sformatf("stream %0d played on port %0d VC %0d", stream, port, vc),
           $sformatf("%0d of %0d words, %0d not compared, %0d mismatches", partner_vc_count(handle, vc, "words_delivered"),
                     words, partner_vc_count(handle, vc, "words_skipped"), partner_vc_count(handle, vc, "mismatches")));
    check(partner_vc_count(handle, vc, "words_delivered") == words,
          $sformatf("stream %0d: %0d of %0d words played back", stream, partner_vc_count(handle, vc, "words_delivered"),
                    words));
    check(partner_vc_count(handle, vc, "mismatches") == 0, $sformatf("stream %0d: played words equal the recorded ones",
                                                                      stream));
  endtask

  // scrub over a range of superblocks
  task automatic start_scrub(int first_superblock, int last_superblock);
    reg_write(SCRUB_RANGE, {4'd0, 12'(last_superblock), 4'd0, 12'(first_superblock)});
    reg_write(SCRUB_CONTROL, 1);
  endtask

  // the factory mark of pages 0 and 1 of every listed block on every die
  task automatic factory_scan(int first_block, int blocks, output int marked);
    logic [31:0] value;
    logic [31:0] unused;
    logic [7:0] reply;
    real deadline;
    if (firmware_commands) begin
      // FORMAT of a range that does not start at block 0 adds to the tables
      host_command(COMMAND_FORMAT, {4'd0, 12'(blocks), 4'd0, 12'(first_block)}, 0, 1, reply, value, unused, unused);
      check(reply == REPLY_DONE, $sformatf("FORMAT replies 0x%02x", reply));
      marked = int'(value);
      return;
    end
    reg_write(FILE_SCAN_BLOCKS, {4'd0, 12'(blocks), 4'd0, 12'(first_block)});
    reg_write(FILE_SCAN_START, 1);
    deadline = $realtime + timeout_us * 1000.0;
    value = 32'h1;
    while (value[0] && $realtime < deadline) begin
      #5000;
      reg_read(FILE_SCAN_STATUS, value);
    end
    check(!value[0], "factory scan finished");
    marked = int'(value[31:16]);
  endtask

  // decoder counters against the reads of planned pages at the pins
  task automatic check_decoded(longint corrected_before, longint uncorrectable_before);
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    longint reads;
    longint bits;
    longint correctable_sectors;
    longint uncorrectable_sectors;
    sb_plan_totals(reads, bits, correctable_sectors, uncorrectable_sectors);
    reg_read(DECODER_BITS_CORRECTED, corrected);
    reg_read(DECODER_SECTORS_UNCORRECTABLE, uncorrectable);
    figure("planned reads, bits corrected, sectors correctable and past the limit",
           $sformatf("%0d, %0d, %0d, %0d", reads, bits, correctable_sectors, uncorrectable_sectors));
    figure("decoder BITS_CORRECTED, SECTORS_UNCORRECTABLE", $sformatf("%0d, %0d", corrected, uncorrectable));
    // the page search of CLOSE reads planned pages before the decoder counters are first read
    check(longint'(corrected) - corrected_before == bits - search_plan_bits,
          "decoder bits corrected equal the planned ones");
    check(longint'(uncorrectable) - uncorrectable_before == uncorrectable_sectors - search_plan_uncorrectable,
          "decoder sectors past the limit equal the planned ones");
    check(flash_count(-1, "sectors_uncorrectable") == uncorrectable_sectors,
          "the flash model's sectors past the limit equal the planned ones");
  endtask

  // tests
  task automatic test_smoke();
    streams = 16'hFFFF;
    start_recording();
    finish_recording(timeout_us);
  endtask

  task automatic test_lane_errors();
    real ber;
    longint first_word;
    ber = 1e-5;
    void'($value$plusargs("ber=%f", ber));
    streams = 16'hFFFF;
    start_recording();

    // random errors on every lane plus one known error word per lane
    first_word = longint'(($realtime + 10_000.0) / 20.0);
    for (int lane = 0; lane < 4; lane++) begin
      partner_error_rate(partner0.handle, lane, ber);
      partner_error_rate(partner1.handle, lane, ber);
      partner_error_word(partner0.handle, lane, first_word + 400 * lane);
      partner_error_word(partner1.handle, lane, first_word + 400 * lane + 200);
    end
    wait_sources(timeout_us);
    for (int lane = 0; lane < 4; lane++) begin
      partner_error_rate(partner0.handle, lane, 0.0);
      partner_error_rate(partner1.handle, lane, 0.0);
    end
    close_and_drain(timeout_us);

    for (int port = 0; port < 2; port++) begin
      int handle;
      handle = handle_of(port);
      figure($sformatf("port %0d bit errors injected", port), $sformatf("%0d", partner_count(handle, "bit_errors_injected")));
      figure($sformatf("port %0d NACKs received, frames resent", port),
             $sformatf("%0d, %0d", partner_count(handle, "nacks_received"), partner_count(handle, "frames_resent")));
      check(partner_count(handle, "bit_errors_injected") > 0, $sformatf("port %0d: bit errors injected", port));
      check(partner_count(handle, "frames_resent") > 0, $sformatf("port %0d: frames resent after errors", port));
    end
  endtask

  // the file engine erases ahead once recording is enabled, 16 superblocks on every die
  task automatic wait_erased_ahead(longint erases, real limit_us);
    real deadline;
    bit busy;
    deadline = $realtime + limit_us * 1000.0;
    busy = 1;
    while ((flash_count(-1, "erases") < erases || busy) && $realtime < deadline) begin
      #10000;
      busy = 0;
      for (int channel = 0; channel < 8; channel++)
        for (int target = 0; target < 4; target++)
          if (flash_operation(channel, target) != 0) busy = 1;
    end
    figure("erases ahead before the streams start", $sformatf("%0d, done at %0.1f us", flash_count(-1, "erases"),
                                                              $realtime / 1000.0));
    check(flash_count(-1, "erases") >= erases && !busy, $sformatf("%0d erases ahead within %0.0f us", erases, limit_us));
  endtask

  task automatic test_aligned16();
    logic [31:0] peak;
    real finished;
    real offered;
    real achieved;
    rate = 2.5;
    words_per_stream = 4096;
    void'($value$plusargs("words=%d", words_per_stream));
    streams = 16'hFFFF;
    if ($test$plusargs("erase_ahead_wait")) begin
      configure_streams();
      wait_erased_ahead(16 * 32, timeout_us);
      start_sources(2000.0);
    end else
      start_recording();
    wait_sources(timeout_us);
    finished = $realtime;
    close_and_drain(timeout_us);
    reg_read(SWITCH_PEAK_USED, peak);

    // bytes acknowledged over the time from the common start to the last acknowledgment
    offered = 16.0 * rate * 4.0;
    achieved = 16.0 * real'(words_per_stream) * 4.0 / ((finished - start_time) / 1000.0);
    figure("offered rate", $sformatf("%0.1f MB/s", offered));
    figure("sustained recording rate", $sformatf("%0.1f MB/s", achieved));
    figure("peak pool occupancy", $sformatf("%0d of 48 slots", peak));
    check(achieved >= 0.95 * offered, "sustained rate within 5 % of the offered 160 MB/s");
    check(peak <= 48, "peak occupancy within the pool");
  endtask

  task automatic test_clock_drop();
    longint acks_before;
    longint acks_after;
    real drop_us;
    logic [31:0] value;
    drop_us = 20.0;
    void'($value$plusargs("drop_us=%f", drop_us));
    streams = 16'hFFFF;
    start_recording();
    wait_traffic(0);
    acks_before = partner_count(partner1.handle, "acks_received");
    partner0.drop_clock(drop_us * 1000.0, 0);
    #(drop_us * 1000.0);
    acks_after = partner_count(partner1.handle, "acks_received");
    figure("port 1 ACKs during the drop", $sformatf("%0d", acks_after - acks_before));
    check(acks_after > acks_before, "port 1 kept recording while port 0 had no clock");
    finish_recording(timeout_us);
    reg_read(port_register(0, PORT_CLOCK_LOSSES), value);
    figure("port 0 CLOCK_LOSSES", $sformatf("%0d", value));
    check(value >= 1, "port 0 counted the clock loss");
    reg_read(port_register(1, PORT_CLOCK_LOSSES), value);
    check(value == 0, $sformatf("port 1 CLOCK_LOSSES %0d", value));
    check(partner_count(partner0.handle, "link_ups") >= 2, "port 0 came up again");
  endtask

  // the EDF of the frame that the port's receiver expects next, as the partner takes it for its lanes
  task automatic wait_expected_edf(int port, output int seq, output real edf_time);
    real since;
    since = $realtime;
    seq = int'(port == 0 ? dut.link[0].link_layer.expected : dut.link[1].link_layer.expected);
    edf_time = -1.0;
    while (edf_time < since) begin
      #2;
      edf_time = partner_frame_time(handle_of(port), seq, "end");
    end
  endtask

  task automatic wait_link_up_again(int port, longint ups_before);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (partner_count(handle_of(port), "link_ups") <= ups_before && $realtime < deadline)
      #1000;
    check(partner_count(handle_of(port), "link_ups") > ups_before, $sformatf("port %0d came up again", port));
    // commits after the link-up measure the EDF-to-commit times afresh
    commit_latency[port] = '{-1.0, -1.0};
    while (!latency_known(port) && $realtime < deadline)
      #100;
  endtask

  function automatic real modulo_grid(real value);
    return value - GRID * $floor(value / GRID);
  endfunction

  // Port 0 is reset through the RESET register three times, the write
  // launched on the grid so that the reset rises after a frame's commit and
  // before its ACK leaves. A launch on the grid has a fixed latency to the
  // reset, so the reset rises at a fixed phase of the grid, and the bench
  // waits for a frame whose predicted commit falls 0.25 to 2.75 cycles before
  // such a phase. The partner then sees the frame released by the INIT that
  // follows the reset, which is the observation of a pending ACK.
  task automatic test_port_reset_ack();
    int hits;
    int seq;
    int distance;
    int resets;
    real edf_time;
    real reset_latency;
    real commit_at;
    longint ups;
    longint by_init;
    longint commits_before;
    bit committed;
    resets = 3;
    streams = 16'hFFFF;
    for (int stream = 0; stream < 8; stream++)
      stream_rate[stream] = 0.2;
    start_recording();
    wait_traffic(0);
    while (!latency_known(0))
      #100;

    // first estimate of the latency: the register bus writes RESET one cpu_clk cycle after the request,
    // three word edges before the reset
    fork
      launch_on_grid();
    join_none
    launch_armed = 1;
    reg_write(GLOBAL_SCRATCH, 32'h0000_5A5A);
    reset_latency = host_request_time + 20.0 - launched + 3.0 * domain_period[0];

    hits = 0;
    for (int index = 0; index < resets; index++) begin
      ups = partner_count(partner0.handle, "link_ups");
      by_init = partner_count(partner0.handle, "frames_acknowledged_by_init");
      commits_before = commits[0];
      fork
        begin
          bit chosen;
          real launch;
          real lead;
          wait (launch_waiting);
          chosen = 0;
          while (!chosen) begin
            wait_expected_edf(0, seq, edf_time);
            commit_at = predicted_commit(0, edf_time);
            lead = modulo_grid(GRID_PHASE + reset_latency - commit_at);
            launch = commit_at + lead - reset_latency;
            chosen = commit_at > 0.0 && lead >= 0.25 * domain_period[0] && lead <= 2.75 * domain_period[0] &&
                     launch > $realtime + 10.0;
          end
          launch_at = launch;
        end
      join_none
      launch_armed = 1;
      reg_write(GLOBAL_RESET, 32'h1);
      reset_latency = reset_rise_time[0] - launched;
      committed = commits[0] > commits_before && commit_seq[0] == seq;
      if (committed)
        commit_at = commit_time[0];
      distance = int'($floor((reset_rise_time[0] - commit_at) / domain_period[0] + 0.5));
      #2000;
      reg_write(GLOBAL_RESET, 32'h0);
      wait_link_up_again(0, ups);
      by_init = partner_count(partner0.handle, "frames_acknowledged_by_init") - by_init;
      if (by_init > 0)
        hits++;
      figure($sformatf("reset %0d: EDF(%0d), reset %0d cycles after the %s, far end expects %0d",
                       index, seq, distance, committed ? string'("commit edge") : string'("predicted commit edge"),
                       partner_far_expected(partner0.handle)),
             $sformatf("%0d frames acknowledged by INIT", by_init));
    end
    finish_recording(timeout_us);
    figure("resets that found an ACK pending", $sformatf("%0d of %0d", hits, resets));
    figure("port 0 link ups", $sformatf("%0d", partner_count(partner0.handle, "link_ups")));
    figure("port 0 frames resent", $sformatf("%0d", partner_count(partner0.handle, "frames_resent")));
    check(hits > 0, "a port reset found a committed frame with its ACK pending");
  endtask

  // Port 0's reset is placed on the word clock one edge before, at and one
  // edge after the commit of a frame. A reset before the commit edge keeps
  // the frame out, a reset at or after it keeps it in, and the INIT after the
  // reset says which. A reset aimed with a synchronizer length that its own
  // rise disproves is made again.
  task automatic test_port_reset_commit();
    int aims [3] = '{-1, 0, 1};
    int index;
    int attempts;
    int chain;
    int seq;
    int distance;
    int expected_after;
    real edf_time;
    real force_at;
    longint ups;
    longint commits_before;
    bit committed;
    streams = 16'hFFFF;
    for (int stream = 0; stream < 8; stream++)
      stream_rate[stream] = 0.2;
    start_recording();
    wait_traffic(0);
    while (!latency_known(0))
      #100;
    index = 0;
    attempts = 0;
    while (index < $size(aims) && attempts < $size(aims) + 2) begin
      attempts++;
      ups = partner_count(partner0.handle, "link_ups");
      wait_expected_edf(0, seq, edf_time);
      commits_before = commits[0];
      // the synchronizer's output rises at the reset_chain-th edge after its input
      chain = reset_chain[0];
      force_at = predicted_commit(0, edf_time) + (real'(aims[index] - chain) + 0.5) * domain_period[0];
      check(force_at > $realtime, $sformatf("reset %0d placed %0.3f ns ahead", index, force_at - $realtime));
      if (force_at > $realtime)
        #(force_at - $realtime);
      hold_reset(0, 1);
      #2000;
      distance = commits[0] > commits_before && commit_seq[0] == seq ?
                 int'($floor((reset_rise_time[0] - commit_time[0]) / domain_period[0] + 0.5)) :
                 int'($floor((reset_rise_time[0] - predicted_commit(0, edf_time)) / domain_period[0] + 0.5));
      hold_reset(0, 0);
      wait_link_up_again(0, ups);
      expected_after = partner_far_expected(partner0.handle);
      committed = expected_after == (seq + 1) % 256;
      figure($sformatf("reset %0d: EDF(%0d), reset %0d cycles after the commit edge, synchronizer of %0d edges",
                       index, seq, distance, reset_chain[0]),
             $sformatf("far end expects %0d, frame %s", expected_after,
                       committed ? string'("committed") : string'("not committed")));
      check(committed == (distance >= 0) && (committed || expected_after == seq),
            $sformatf("reset %0d cycles from the commit of frame %0d: the far end expects %0d", distance, seq,
                      expected_after));
      if (reset_chain[0] == chain) begin
        check(distance == aims[index], $sformatf("reset %0d landed %0d cycles from the commit edge, aimed at %0d",
                                                 index, distance, aims[index]));
        index++;
      end
    end
    check(index == $size(aims), $sformatf("%0d of %0d resets placed", index, $size(aims)));
    finish_recording(timeout_us);
    figure("port 0 frames acknowledged by INIT", $sformatf("%0d",
           partner_count(partner0.handle, "frames_acknowledged_by_init")));
    figure("port 0 frames resent", $sformatf("%0d", partner_count(partner0.handle, "frames_resent")));
  endtask

  task automatic test_reset_domain(string domain_name);
    logic [31:0] mask;
    logic [31:0] value;
    logic [15:0] address;
    longint acks_before;
    int port;
    int channel;
    int domain;
    int distance;
    bit answered;
    port = -1;
    channel = -1;
    answered = 1;
    if (domain_name == "port0" || domain_name == "port1") begin
      port = domain_name == "port0" ? 0 : 1;
      domain = port;
      mask = 32'(1) << port;
      address = port_register(port, PORT_STATUS);
    end else if (domain_name == "ecc") begin
      domain = 2;
      mask = 32'h4;
      address = DECODER_STATUS;
    end else if (domain_name.len() == 8 && domain_name.substr(0, 6) == "channel") begin
      channel = domain_name.substr(7, 7).atoi();
      domain = 3 + channel;
      mask = 32'(1) << (8 + channel);
      address = CHANNEL_BASE + 16'(channel) * 16'h0100;
    end else begin
      check(0, {"no reset test for domain ", domain_name});
      return;
    end

    streams = 16'hFFFF;
    start_recording();
    wait_traffic(port);
    measure_request_latency(domain, address, answered);
    acks_before = partner_count(handle_of(port == 0 ? 1 : 0), "acks_received");
    reg_write(GLOBAL_RESET, mask);
    #5000;
    reg_read(GLOBAL_RESET, value);
    check(value == mask, $sformatf("RESET reads back 0x%08x", value));

    // the register releases the reset while the bench still holds it, then the access meets its end
    hold_reset(domain, 1);
    reg_write(GLOBAL_RESET, 0);
    first_cycle_access(domain, address, answered, distance);
    if (port >= 0)
      check(partner_count(handle_of(1 - port), "acks_received") > acks_before, "the other port kept recording");
    finish_recording(timeout_us);
  endtask

  // the first page of the file on every die fails to program
  task automatic test_program_failure();
    logic [31:0] superblock;
    logic [31:0] value;
    streams = 16'h0001;
    words_per_stream = 8 * 1024;
    void'($value$plusargs("words=%d", words_per_stream));
    reg_read(FILE_NEXT_SUPERBLOCK, superblock);
    for (int channel = 0; channel < 8; channel++)
      for (int target = 0; target < 4; target++)
        sb_program_fail(channel, target, int'(superblock), 0);
    start_recording();
    finish_recording(timeout_us);
    reg_read(FILE_PROGRAM_FAILURES, value);
    check(value >= 1, "program failures counted");
  endtask

  // Stream 0 fills more than one page per die, so its blocks are erased,
  // before stream 1 opens a superblock next to it. Every erase of stream 1's
  // blocks then runs while stream 0's next page waits on the same die.
  task automatic test_erase_suspend();
    longint suspends;
    longint resumes;
    for (int channel = 0; channel < 8; channel++)
      flash_configure(channel, "times=maximum");
    streams = 16'h0003;
    stream_words[0] = 48 * 1024;
    stream_words[1] = 8 * 1024;
    stream_start[1] = 800_000.0;
    start_recording();
    finish_recording(timeout_us);
    suspends = flash_count(-1, "suspends");
    resumes = flash_count(-1, "resumes");
    figure("erase suspends, resumes", $sformatf("%0d, %0d", suspends, resumes));
    figure("programs during a suspended erase", $sformatf("%0d", sb_suspended_programs()));
    check(suspends > 0, "erases were suspended");
    check(resumes == suspends, "every suspended erase was resumed");
    check(sb_suspended_programs() > 0, "pages were programmed while an erase was suspended");
  endtask

  // A channel reset is launched through the RESET register when a target of
  // the channel is in tPROG, or has started the data input of a program. The
  // target's state when the reset rises is the observation: its last command
  // at the pins, and for tPROG the flash model's array operation.
  task automatic test_channel_reset(bit during_program);
    int channel;
    int hit_target;
    real launch_found;
    logic [31:0] value;
    channel = 3;
    streams = 16'hFFFF;
    start_recording();
    fork
      begin
        bit found;
        real deadline;
        wait (launch_waiting);
        found = 0;
        deadline = $realtime + timeout_us * 1000.0;
        while (!found && $realtime < deadline) begin
          #5;
          for (int t = 0; t < 4; t++)
            if (during_program ? last_command[channel][t] == 8'h10 && flash_operation(channel, t) == 2
                               : data_input[channel][t] && address_cycles[channel][t] == 5 &&
                                 data_cycles[channel][t] >= 64)
              found = 1;
        end
        launch_found = $realtime;
        launch_at = $realtime + 10.0;
      end
    join_none
    launch_armed = 1;
    reg_write(GLOBAL_RESET, 32'(1) << (8 + channel));
    #5000;
    reg_write(GLOBAL_RESET, 0);

    hit_target = -1;
    for (int t = 0; t < 4; t++)
      if (during_program ? reset_command[channel][t] == 8'h10 && reset_operation[channel][t] == 2
                         : reset_data_input[channel][t] && reset_address_cycles[channel][t] == 5 &&
                           reset_data_cycles[channel][t] > 0 && reset_data_cycles[channel][t] < 4352)
        hit_target = t;
    figure("channel reset", $sformatf("rose %0.3f us after the launch, target %0d %s",
           (reset_rise_time[3 + channel] - launch_found) / 1000.0, hit_target,
           hit_target < 0 ? string'("none caught") : during_program ? string'("in tPROG") :
           $sformatf("after %0d data bytes", reset_data_cycles[channel][hit_target])));
    check(hit_target >= 0, $sformatf("channel %0d reset with a target %s", channel,
                                     during_program ? string'("in tPROG") : string'("in data input")));
    reg_read(CHANNEL_BASE + 16'(channel) * 16'h0100, value);
    finish_recording(timeout_us);
    reg_read(FILE_PROGRAM_FAILURES, value);
    check(value >= 1, "the interrupted program is counted as a program failure");
  endtask

  // Port 0's forwarded clock stops while a read of port 0's STATUS is in the
  // register crossing. The access must end within the 256 cpu_clk cycles of
  // the register bus, later accesses must work, and port 1 keeps recording.
  task automatic test_reg_clock_loss();
    logic [31:0] value;
    logic [7:0] status;
    longint acks_before;
    real drop_us;
    real stop_at;
    real drop_end;
    bit seen_absent;
    int worst_bytes;
    drop_us = 40.0;
    streams = 16'hFFFF;
    start_recording();
    wait_traffic(0);
    measure_request_latency(0, port_register(0, PORT_STATUS), 1);
    acks_before = partner_count(partner1.handle, "acks_received");
    fork
      begin
        launch_on_grid();
        // the forwarded clock stops after the crossing has taken the request
        stop_at = launch_at + request_latency[0] + 2.0;
        #(stop_at - $realtime);
        partner0.drop_clock(drop_us * 1000.0, 0);
      end
    join_none
    launch_armed = 1;
    reg_access(0, port_register(0, PORT_STATUS), '0, value, status);
    drop_end = stop_at + drop_us * 1000.0;
    // the partner's forwarded clock makes no edge after the first one that follows the stop
    figure("forwarded clock stop, ns after the request reached the register bus",
           $sformatf("stop %0.3f, access ended %0.3f", stop_at - host_request_time,
                     host_done_time - host_request_time));
    check(stop_at > host_request_time && stop_at + 2.0 < host_done_time,
          "the forwarded clock stopped during the access");
    check(host_done_time - host_request_time < 256 * 20.0, "the access ended within 256 cpu_clk cycles");
    check(status == 8'h80, $sformatf("read of port 0 STATUS during the clock stop ended with status 0x%02x", status));

    // more accesses to both ports during the stop
    seen_absent = 0;
    worst_bytes = 0;
    while ($realtime < drop_end - 16_000.0) begin
      reg_access(0, port_register(0, PORT_STATUS), '0, value, status);
      worst_bytes = status_bytes > worst_bytes ? status_bytes : worst_bytes;
      check(status == 8'h80, $sformatf("port 0 STATUS read during the stop ended with status 0x%02x", status));
      if (status == 8'h80 && !value[0])
        seen_absent = 1;
      reg_read(port_register(1, PORT_STATUS), value);
      check(value[2], "port 1 is up during the stop");
    end
    check(seen_absent, "port 0 STATUS showed the forwarded clock absent");
    figure("most status bytes of a port 0 access during the stop", $sformatf("%0d", worst_bytes));
    #(drop_end - $realtime + 1000.0);
    check(partner_count(partner1.handle, "acks_received") > acks_before, "port 1 kept recording during the stop");
    finish_recording(timeout_us);
    reg_read(port_register(0, PORT_CLOCK_LOSSES), value);
    figure("port 0 CLOCK_LOSSES", $sformatf("%0d", value));
    check(value >= 1, "port 0 counted the clock loss");
    check(partner_count(partner0.handle, "link_ups") >= 2, "port 0 came up again");
  endtask

  // read-path tests

  // stream s is played on the other port, on VC (s + 4) mod 8, so every port and VC carries one file
  function automatic int play_port(int stream);
    return 1 - stream / 8;
  endfunction

  function automatic int play_vc(int stream);
    return (stream % 8 + 4) % 8;
  endfunction

  function automatic longint acknowledged_words(bit [15:0] mask);
    longint total;
    total = 0;
    for (int stream = 0; stream < 16; stream++)
      if (mask[stream])
        total += partner_vc_count(handle_of(stream / 8), stream % 8, "words_acknowledged");
    return total;
  endfunction

  function automatic bit streams_acknowledged(bit [15:0] mask);
    for (int stream = 0; stream < 16; stream++)
      if (mask[stream] && partner_vc_count(handle_of(stream / 8), stream % 8, "words_acknowledged") <
                          partner_vc_count(handle_of(stream / 8), stream % 8, "words_total"))
        return 0;
    return 1;
  endfunction

  task automatic wait_acknowledged(bit [15:0] mask, real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!streams_acknowledged(mask) && $realtime < deadline)
      #1000;
    check(streams_acknowledged(mask), $sformatf("streams 0x%04x acknowledged within %0.0f us", mask, limit_us));
  endtask

  // every page of the closed streams is in flash
  task automatic wait_in_flash(bit [15:0] mask, real limit_us);
    real deadline;
    bit done;
    deadline = $realtime + limit_us * 1000.0;
    done = 0;
    while (!done && $realtime < deadline) begin
      #5000;
      done = 1;
      for (int stream = 0; stream < 16; stream++)
        if (mask[stream] && longint'(sb_stream_pages(stream)) * 1024 <
                            partner_vc_count(handle_of(stream / 8), stream % 8, "words_acknowledged"))
          done = 0;
    end
    check(done, $sformatf("every page of streams 0x%04x in flash within %0.0f us", mask, limit_us));
  endtask

  longint played_words [16];

  task automatic play_streams(bit [15:0] mask);
    for (int stream = 0; stream < 16; stream++)
      if (mask[stream])
        play_file(stream, play_port(stream), play_vc(stream), played_words[stream]);
  endtask

  task automatic wait_streams_played(bit [15:0] mask, real limit_us);
    for (int stream = 0; stream < 16; stream++)
      if (mask[stream])
        wait_played(stream, play_port(stream), play_vc(stream), played_words[stream], limit_us);
  endtask

  // playback counters against the extents pushed and the words played
  task automatic check_playback_counters(longint sectors_lost_expected, longint words_expected);
    logic [31:0] sent;
    logic [31:0] words;
    logic [31:0] lost;
    logic [31:0] unreadable;
    logic [31:0] erased;
    logic [31:0] done;
    reg_read(PLAYBACK_PAGES_SENT, sent);
    reg_read(PLAYBACK_WORDS_SENT, words);
    reg_read(PLAYBACK_SECTORS_LOST, lost);
    reg_read(PLAYBACK_PAGES_UNREADABLE, unreadable);
    reg_read(PLAYBACK_EXTENTS_ENDED_ERASED, erased);
    reg_read(PLAYBACK_EXTENTS_DONE, done);
    figure("playback PAGES_SENT, WORDS_SENT, SECTORS_LOST, PAGES_UNREADABLE, EXTENTS_DONE",
           $sformatf("%0d, %0d, %0d, %0d, %0d", sent, words, lost, unreadable, done));
    check(sent == pages_pushed, $sformatf("PAGES_SENT %0d against %0d pages pushed", sent, pages_pushed));
    check(words == words_expected, $sformatf("WORDS_SENT %0d against %0d words played", words, words_expected));
    // sectors past the limit that the page search of CLOSE read are in the plan's totals, not in playback's
    check(longint'(lost) == sectors_lost_expected - search_plan_uncorrectable,
          $sformatf("SECTORS_LOST %0d against %0d", lost, sectors_lost_expected - search_plan_uncorrectable));
    check(unreadable == 0 && erased == 0, "no page unreadable and no extent ended by an erased page");
    check(done == extents_pushed, $sformatf("EXTENTS_DONE %0d against %0d extents pushed", done, extents_pushed));
  endtask

  function automatic longint words_played(bit [15:0] mask);
    longint total;
    total = 0;
    for (int stream = 0; stream < 16; stream++)
      if (mask[stream])
        total += played_words[stream];
    return total;
  endfunction

  // The files of VCs 0 to 3 are closed and played back while the streams of
  // VCs 4 to 7 still record, and then those are played too.
  task automatic test_playback_all();
    bit [15:0] early;
    bit [15:0] late;
    longint acked_before;
    longint acked_during;
    early = 16'h0F0F;
    late = ~early;
    streams = 16'hFFFF;
    for (int stream = 0; stream < 16; stream++)
      if (late[stream]) begin
        stream_words[stream] = 6000;
        stream_rate[stream] = 1.0;
      end
    start_recording();
    wait_acknowledged(early, timeout_us);
    #20000;
    close_streams(early);
    wait_in_flash(early, timeout_us);

    acked_before = acknowledged_words(late);
    check(!streams_acknowledged(late), "the other streams still record when playback starts");
    play_streams(early);
    wait_streams_played(early, timeout_us);
    acked_during = acknowledged_words(late) - acked_before;
    figure("words recorded while the first files were played", $sformatf("%0d", acked_during));
    check(acked_during > 0, "recording went on during playback");

    wait_sources(timeout_us);
    #20000;
    close_streams(late);
    drain_queues(timeout_us);
    play_streams(late);
    wait_streams_played(late, timeout_us);
    check_playback_counters(0, words_played(16'hFFFF));
  endtask

  // files recorded under the error plan and played back
  task automatic test_bit_errors();
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] peak;
    longint reads;
    longint bits;
    longint correctable_sectors;
    longint uncorrectable_sectors;
    int seed;
    int clean_files;
    int worst;
    seed = 1;
    void'($value$plusargs("plan_seed=%d", seed));
    streams = 16'hFFFF;
    sb_error_plan(1, seed);
    start_recording();
    finish_recording(timeout_us);
    sb_error_plan(0, seed);

    reg_read(DECODER_BITS_CORRECTED, corrected);
    reg_read(DECODER_SECTORS_UNCORRECTABLE, uncorrectable);
    reg_write(DECODER_PEAK_SECTOR, 0);
    play_streams(streams);
    wait_streams_played(streams, timeout_us);
    check_decoded(longint'(corrected), longint'(uncorrectable));
    sb_plan_totals(reads, bits, correctable_sectors, uncorrectable_sectors);
    check(uncorrectable_sectors > 0 && correctable_sectors > 0, "the plan put sectors on both sides of the limit");
    check_playback_counters(uncorrectable_sectors, words_played(streams));

    // files whose every sector is within the limit
    clean_files = 0;
    worst = 0;
    for (int stream = 0; stream < 16; stream++) begin
      bit clean;
      clean = 1;
      for (int page = 0; page * 1024 < played_words[stream]; page++)
        for (int sector = 0; sector < 4; sector++) begin
          if (sb_planned_count(stream, page, sector) > 24)
            clean = 0;
          else if (sb_planned_count(stream, page, sector) > worst)
            worst = sb_planned_count(stream, page, sector);
        end
      clean_files += clean;
    end
    figure("files with every sector within the limit, played bit-exact", $sformatf("%0d of 16", clean_files));
    check(clean_files > 0, "a file with only correctable errors was played");
    reg_read(DECODER_PEAK_SECTOR, peak);
    figure("decoder PEAK_SECTOR", $sformatf("%0d, planned %0d", peak, worst));
    check(int'(peak) == worst, "PEAK_SECTOR equals the largest planned count within the limit");
    figure("flash model bits flipped in codewords", $sformatf("%0d in %0d sectors read",
           flash_count(-1, "bits_flipped_codeword"), flash_count(-1, "sectors_read")));
  endtask

  // A file of another stream stored through the back door, with page n on die n mod 32
  // (offset 0) of superblock first_superblock.
  task automatic load_file(int stream, int superblock, int pages);
    int die;
    for (int page = 0; page < pages; page++) begin
      die = page % 32;
      sb_load_page(die % 8, die / 8, superblock * 64 + page / 32, stream, page, superblock, 8'h18,
                   32'h4000_0000 + page);
    end
  endtask

  // Scrub reads at the file engine's request port. PAGES_READ counts results,
  // which trail their requests by a read, so the pace is taken from the
  // requests inside the measuring window.
  real scrub_request_times [$];
  always @(posedge dut.sys_clk)
    if (dut.sc_rd_valid && dut.sc_rd_ready)
      scrub_request_times.push_back($realtime);

  // Times of playback reads, of decoding and of slots held for sending,
  // summed while the window of three_flows is open.
  bit flow_window = 0;
  real playback_requested [16];
  real playback_done [64];
  real decode_started [64];
  real flow_read_sum = 0.0;
  real flow_read_max = 0.0;
  real flow_send_sum = 0.0;
  real flow_decode_sum = 0.0;
  real flow_decode_max = 0.0;
  int flow_reads = 0;
  int flow_sends = 0;
  int flow_decodes = 0;
  longint flow_cycles = 0;
  longint flow_cycles_decoders_full = 0;

  // The steps of a read by slot: slot taken, READ issued to the channel and
  // accepted, read complete, decoder request and result.
  real read_step [64][6];
  real flow_step_sum [7] = '{default: 0.0};
  int channel_read_slot [8][4];
  bit issue_seen [64];
  always @(posedge dut.sys_clk) begin
    if (dut.alloc_valid && dut.alloc_ready)
      read_step[dut.alloc_slot][0] = $realtime;
    for (int channel = 0; channel < 8; channel++) begin
      if (dut.cmd_valid[channel] && dut.cmd_op[3 * channel +: 3] == 3'd1
          && !issue_seen[dut.cmd_slot[6 * channel +: 6]]) begin
        read_step[dut.cmd_slot[6 * channel +: 6]][1] = $realtime;
        issue_seen[dut.cmd_slot[6 * channel +: 6]] = 1;
      end
      if (dut.cmd_valid[channel] && dut.cmd_ready[channel] && dut.cmd_op[3 * channel +: 3] == 3'd1) begin
        read_step[dut.cmd_slot[6 * channel +: 6]][2] = $realtime;
        issue_seen[dut.cmd_slot[6 * channel +: 6]] = 0;
        channel_read_slot[channel][dut.cmd_target[2 * channel +: 2]] = dut.cmd_slot[6 * channel +: 6];
      end
      if (dut.cpl_valid[channel] && dut.cpl_ready[channel]
          && channel_read_slot[channel][dut.cpl_target[2 * channel +: 2]] >= 0) begin
        read_step[channel_read_slot[channel][dut.cpl_target[2 * channel +: 2]]][3] = $realtime;
        channel_read_slot[channel][dut.cpl_target[2 * channel +: 2]] = -1;
      end
    end
    if (dut.dec_valid && dut.dec_ready)
      read_step[dut.dec_slot][4] = $realtime;
    if (dut.res_valid && dut.res_ready)
      read_step[dut.res_slot][5] = $realtime;
    if (dut.pb_done_valid && dut.pb_done_ready && flow_window) begin
      flow_step_sum[0] += read_step[dut.pb_done_slot][0] - playback_requested[dut.pb_done_tag];
      for (int step = 1; step < 6; step++)
        flow_step_sum[step] += read_step[dut.pb_done_slot][step] - read_step[dut.pb_done_slot][step - 1];
      flow_step_sum[6] += $realtime - read_step[dut.pb_done_slot][5];
    end
  end

  initial
    foreach (channel_read_slot[channel, target])
      channel_read_slot[channel][target] = -1;

  always @(posedge dut.sys_clk) begin
    if (dut.pb_rd_valid && dut.pb_rd_ready)
      playback_requested[dut.pb_rd_tag] = $realtime;
    if (dut.pb_done_valid && dut.pb_done_ready) begin
      playback_done[dut.pb_done_slot] = $realtime;
      if (flow_window) begin
        flow_reads++;
        flow_read_sum += $realtime - playback_requested[dut.pb_done_tag];
        if ($realtime - playback_requested[dut.pb_done_tag] > flow_read_max)
          flow_read_max = $realtime - playback_requested[dut.pb_done_tag];
      end
    end
    if (dut.pb_ret_valid && dut.pb_ret_ready && flow_window) begin
      flow_sends++;
      flow_send_sum += $realtime - playback_done[dut.pb_ret_slot];
    end
    if (dut.dec_valid && dut.dec_ready)
      decode_started[dut.dec_slot] = $realtime;
    if (dut.res_valid && dut.res_ready && flow_window) begin
      flow_decodes++;
      flow_decode_sum += $realtime - decode_started[dut.res_slot];
      if ($realtime - decode_started[dut.res_slot] > flow_decode_max)
        flow_decode_max = $realtime - decode_started[dut.res_slot];
    end
    if (flow_window) begin
      flow_cycles++;
      if (dut.dec_valid && !dut.dec_ready)
        flow_cycles_decoders_full++;
    end
  end

  // Recording, playback and scrub at once, each offered 5 % above its
  // target, so that a rate at or above the target shows that the design
  // keeps up. The rates are taken over one window, from 10 % to 90 % of the
  // recorded words acknowledged. +words scales the recording, and the played
  // file grows with it so that playback outlasts recording.
  task automatic test_three_flows();
    logic [31:0] peak;
    logic [31:0] scrub_pages;
    logic [31:0] scrub_bits;
    logic [31:0] value;
    real window_start;
    real window_end;
    real recording;
    real playback;
    real scrubbing;
    real first_request;
    real last_request;
    real divisor;
    longint total;
    longint acked;
    longint acked_start;
    longint acked_end;
    longint delivered_start;
    longint delivered_end;
    int loaded_pages;
    int source;
    int superblock;
    int requests;
    int die;
    int errors;
    source = 16;
    superblock = 3000;
    errors = 24;
    void'($value$plusargs("flow_errors=%d", errors));
    rate = 2.625;
    words_per_stream = 8192;
    void'($value$plusargs("words=%d", words_per_stream));
    loaded_pages = int'(words_per_stream * 3 / 512);
    if (loaded_pages > 2048)
      loaded_pages = 2048;
    total = 16 * words_per_stream;

    // the played and scrubbed file, every sector at the correction limit unless +flow_errors says otherwise
    load_file(source, superblock, loaded_pages);
    for (int page = 0; page < loaded_pages; page++) begin
      die = page % 32;
      for (int sector = 0; sector < 4; sector++)
        sb_inject(die % 8, die / 8, superblock * 64 + page / 32, sector, errors);
    end
    streams = 16'hFFFF;
    start_recording();

    // playback drained at 10.5 words/us (42 MB/s), scrub paced for 16.8 MB/s
    partner_drain(partner0.handle, 0, 1, 10.5);
    partner_check(partner0.handle, 0, 1, source, 0);
    reg_write(SCRUB_INTERVAL, 24381);
    reg_write(SCRUB_THRESHOLD, 255);
    if (start_time > $realtime)
      #(start_time - $realtime);
    reg_write(PLAYBACK_CONTROL, 1);
    queue_extent(superblock, 0, loaded_pages, 0, 0);
    start_scrub(superblock, superblock);

    // measuring window
    window_start = -1.0;
    window_end = -1.0;
    while (window_end < 0.0 && !sources_done() && $realtime < start_time + timeout_us * 1000.0) begin
      #1000;
      acked = acknowledged_words(16'hFFFF);
      if (window_start < 0.0 && acked * 10 >= total) begin
        window_start = $realtime;
        flow_window = 1;
        acked_start = acked;
        delivered_start = partner_vc_count(partner0.handle, 0, "words_delivered");
      end else if (window_start >= 0.0 && acked * 10 >= total * 9) begin
        window_end = $realtime;
        flow_window = 0;
        acked_end = acked;
        delivered_end = partner_vc_count(partner0.handle, 0, "words_delivered");
      end
    end
    check(window_end > window_start && window_start >= 0.0, "the window from 10 % to 90 % of the recording was seen");
    reg_read(SWITCH_PEAK_USED, peak);
    wait_sources(timeout_us);

    recording = 0.0;
    playback = 0.0;
    scrubbing = 0.0;
    requests = 0;
    first_request = -1.0;
    last_request = -1.0;
    if (window_end > window_start && window_start >= 0.0) begin
      recording = real'(acked_end - acked_start) * 4.0 / ((window_end - window_start) / 1000.0);
      playback = real'(delivered_end - delivered_start) * 4.0 / ((window_end - window_start) / 1000.0);
      foreach (scrub_request_times[index])
        if (scrub_request_times[index] >= window_start && scrub_request_times[index] <= window_end) begin
          if (first_request < 0.0)
            first_request = scrub_request_times[index];
          last_request = scrub_request_times[index];
          requests++;
        end
      if (requests >= 2)
        scrubbing = real'(requests - 1) * 4096.0 / ((last_request - first_request) / 1000.0);
    end
    figure("measuring window", $sformatf("%0.1f to %0.1f us", window_start / 1000.0, window_end / 1000.0));
    figure("sustained recording rate", $sformatf("%0.1f MB/s of 160.0 (offered 168.0)", recording));
    figure("sustained playback rate", $sformatf("%0.1f MB/s of 40.0 (offered 42.0, %0d words)", playback,
                                                delivered_end - delivered_start));
    figure("sustained scrub rate", $sformatf("%0.1f MB/s of 16.0 (offered 16.8, %0d reads requested)", scrubbing,
                                             requests));
    figure("peak pool occupancy", $sformatf("%0d of 48 slots", peak));
    figure("playback read, mean and longest", $sformatf("%0.1f us, %0.1f us over %0d reads",
           flow_reads > 0 ? flow_read_sum / flow_reads / 1000.0 : 0.0, flow_read_max / 1000.0, flow_reads));
    divisor = flow_reads > 0 ? real'(flow_reads) * 1000.0 : 1.0;
    figure("playback read steps, mean (us)",
           $sformatf("slot %0.1f, queued %0.1f, issued %0.1f, read %0.1f, to the decoder %0.1f, decoded %0.1f, to the result %0.1f",
                     flow_step_sum[0] / divisor, flow_step_sum[1] / divisor, flow_step_sum[2] / divisor,
                     flow_step_sum[3] / divisor, flow_step_sum[4] / divisor, flow_step_sum[5] / divisor,
                     flow_step_sum[6] / divisor));
    figure("playback slot held from result to return, mean", $sformatf("%0.1f us over %0d pages",
           flow_sends > 0 ? flow_send_sum / flow_sends / 1000.0 : 0.0, flow_sends));
    figure("decoding, mean and longest", $sformatf("%0.1f us, %0.1f us over %0d pages, a request waiting on both decoders %0.1f %% of the time",
           flow_decodes > 0 ? flow_decode_sum / flow_decodes / 1000.0 : 0.0, flow_decode_max / 1000.0, flow_decodes,
           flow_cycles > 0 ? 100.0 * real'(flow_cycles_decoders_full) / real'(flow_cycles) : 0.0));
    figure("programs and erases, slow ones", $sformatf("%0d programs, %0d slow, %0d erases, %0d slow",
           flash_count(-1, "programs"), flash_count(-1, "slow_programs"), flash_count(-1, "erases"),
           flash_count(-1, "slow_erases")));
    check(recording >= 160.0, "sustained recording at least 160 MB/s");
    check(playback >= 40.0, "sustained playback at least 40 MB/s");
    check(scrubbing >= 16.0, "sustained scrub at least 16 MB/s");
    check(peak <= 48, "peak occupancy within the pool");

    close_and_drain(timeout_us);
    wait_played(source, 0, 0, longint'(loaded_pages) * 1024, timeout_us);

    // scrub's figures, taken while no result arrives between the reads
    reg_write(SCRUB_CONTROL, 0);
    do begin
      reg_read(SCRUB_PAGES_READ, scrub_pages);
      reg_read(SCRUB_BITS_CORRECTED, scrub_bits);
      reg_read(SCRUB_PAGES_READ, value);
    end while (value != scrub_pages);
    figure("scrub PAGES_READ, BITS_CORRECTED", $sformatf("%0d, %0d", scrub_pages, scrub_bits));
    check(scrub_bits == 4 * errors * (scrub_pages < loaded_pages ? scrub_pages : loaded_pages),
          $sformatf("scrub corrected %0d bits in %0d pages of %0d bits each", scrub_bits, scrub_pages, 4 * errors));
    reg_read(SCRUB_RELOCATIONS, value);
    check(value == 0, $sformatf("scrub relocated %0d blocks", value));
  endtask

  // A file of eight pages with sector 3 past the limit on page 3 and on page
  // 7, its last. Each of the two records is stored with other valid bytes
  // than it was encoded with, as flips in the record leave it: page 3 reads
  // 1,000 bytes for 4,096 and page 7 reads 1,912 for 1,904 with the
  // last-page flag. Page 3 must be sent whole and page 7 not at all.
  task automatic test_metadata_lost();
    logic [31:0] sent;
    logic [31:0] words;
    logic [31:0] lost;
    logic [31:0] unreadable;
    logic [31:0] erased;
    logic [31:0] done;
    int superblock;
    int source;
    int pages;
    int vc;
    int die;
    logic [31:0] status;
    real deadline;
    longint delivered;
    longint skipped;
    superblock = 3000;
    source = 16;
    pages = 8;
    vc = 2;
    for (int page = 0; page < pages; page++) begin
      die = page % 32;
      if (page == 3)
        sb_load_page_record(die % 8, die / 8, superblock * 64 + page / 32, source, page, superblock, 8'h18,
                            32'h4000_0000 + page, 4096, 0, 1000, 0);
      else if (page == pages - 1)
        sb_load_page_record(die % 8, die / 8, superblock * 64 + page / 32, source, page, superblock, 8'h18,
                            32'h4000_0000 + page, 1904, 1, 1912, 1);
      else
        sb_load_page(die % 8, die / 8, superblock * 64 + page / 32, source, page, superblock, 8'h18,
                     32'h4000_0000 + page);
    end
    sb_inject(3, 0, superblock * 64, 3, 25);
    sb_inject(pages - 1, 0, superblock * 64, 3, 25);

    // played while the streams record
    streams = 16'hFFFF;
    start_recording();
    partner_drain(partner0.handle, vc, 1, 0.0);
    partner_check(partner0.handle, vc, 1, source, 0);
    partner_check_skip(partner0.handle, vc, 3 * 1024 + 768, 256);
    reg_write(PLAYBACK_CONTROL, 1);
    queue_extent(superblock, 0, pages, 0, vc);
    wait_played(source, 0, vc, longint'(pages - 1) * 1024, timeout_us);

    // the last page's result can come after the other pages are sent
    deadline = $realtime + timeout_us * 1000.0;
    status = 32'h1;
    while (status[0] && $realtime < deadline) begin
      #5000;
      reg_read(PLAYBACK_STATUS, status);
    end
    check(!status[0], $sformatf("playback idle within %0.0f us (STATUS 0x%08x)", timeout_us, status));
    #20000;
    delivered = partner_vc_count(partner0.handle, vc, "words_delivered");
    skipped = partner_vc_count(partner0.handle, vc, "words_skipped");
    check(delivered == longint'(pages - 1) * 1024, $sformatf("%0d words received once playback was idle, %0d expected",
                                                            delivered, (pages - 1) * 1024));
    check(skipped == 256, $sformatf("%0d words of sector 3 of page 3 not compared, 256 expected", skipped));

    reg_read(PLAYBACK_PAGES_SENT, sent);
    reg_read(PLAYBACK_WORDS_SENT, words);
    reg_read(PLAYBACK_SECTORS_LOST, lost);
    reg_read(PLAYBACK_PAGES_UNREADABLE, unreadable);
    reg_read(PLAYBACK_EXTENTS_ENDED_ERASED, erased);
    reg_read(PLAYBACK_EXTENTS_DONE, done);
    figure("playback PAGES_SENT, WORDS_SENT, SECTORS_LOST, PAGES_UNREADABLE, EXTENTS_DONE",
           $sformatf("%0d, %0d, %0d, %0d, %0d", sent, words, lost, unreadable, done));
    check(sent == 32'(pages - 1) && words == 32'((pages - 1) * 1024),
          "every page but the last sent whole, and no word of the last");
    check(lost == 1 && unreadable == 1, "SECTORS_LOST counts sector 3 of page 3 and PAGES_UNREADABLE page 7");
    check(erased == 0 && done == 1, "the extent ends at its last page");
    finish_recording(timeout_us);
    check(sb_loaded_changed() == 0, $sformatf("%0d loaded pages changed in flash", sb_loaded_changed()));
  endtask

  // Restarts of playback after a port reset, and those inside a page, whose
  // first frames the sender had already counted as taken.
  int playback_restarts = 0;
  int playback_restarts_inside = 0;
  bit rewind_seen = 0;
  always @(posedge dut.sys_clk) begin
    if (dut.playback.rewind_apply && !rewind_seen) begin
      playback_restarts++;
      if (dut.playback.rewind_offset != 0)
        playback_restarts_inside++;
      $display("%0.3f us: playback restarts at word %0d of a page", $realtime / 1000.0, dut.playback.rewind_offset);
    end
    rewind_seen = dut.playback.rewind_apply;
  end

  task automatic test_playback_port_reset();
    longint words;
    longint ups;
    real deadline;
    int resets;
    streams = 16'h0101;
    stream_words[0] = 12 * 1024;
    stream_words[8] = 4 * 1024;
    start_recording();
    finish_recording(timeout_us);

    // credit at 4 words/us stretches the file over 3 ms
    play_file(0, 0, 2, words);
    partner_drain(partner0.handle, 2, 1, 4.0);
    resets = 0;
    while (resets < 8 && (resets < 3 || playback_restarts_inside == 0) &&
           partner_vc_count(partner0.handle, 2, "words_delivered") < words - 2048) begin
      #(150_000.0 + 37_000.0 * resets);
      ups = partner_count(partner0.handle, "link_ups");
      reg_write(GLOBAL_RESET, 32'h1);
      #2000;
      reg_write(GLOBAL_RESET, 32'h0);
      resets++;
      deadline = $realtime + timeout_us * 1000.0;
      while (partner_count(partner0.handle, "link_ups") <= ups && $realtime < deadline)
        #1000;
      check(partner_count(partner0.handle, "link_ups") > ups, "port 0 came up again");
    end
    wait_played(0, 0, 2, words, timeout_us);
    figure("port resets during playback", $sformatf("%0d", resets));
    figure("playback restarts, inside a page", $sformatf("%0d, %0d", playback_restarts, playback_restarts_inside));
    check(playback_restarts_inside > 0, "a port reset met a page whose first frames were taken");
    play_file(8, 1, 6, played_words[8]);
    wait_played(8, 1, 6, played_words[8], timeout_us);
    check_playback_counters(0, words + played_words[8]);
  endtask

  // Decoder requests taken at the first sys_clk edge at which dec_ready is
  // back after an ecc reset, and resets that found pages in the decoders.
  longint decodes_taken = 0;
  longint decodes_done = 0;
  bit ecc_reset_seen = 0;
  bit ecc_ready_wait = 0;
  bit ecc_ready_low = 0;
  int ecc_resets_with_pages = 0;
  int ecc_first_ready = 0;
  int ecc_first_cycle_requests = 0;

  always @(posedge dut.sys_clk) begin
    if (ecc_ready_wait && !dut.dec_ready)
      ecc_ready_low = 1;
    if (ecc_ready_wait && ecc_ready_low && dut.dec_ready && !dut.ecc_rst) begin
      ecc_first_ready++;
      if (dut.dec_valid)
        ecc_first_cycle_requests++;
      $display("%0.3f us: decoders ready after the ecc reset, request %s", $realtime / 1000.0,
               dut.dec_valid ? "taken" : "absent");
      ecc_ready_wait = 0;
    end
    if (dut.dec_valid && dut.dec_ready)
      decodes_taken++;
    if (dut.res_valid && dut.res_ready)
      decodes_done++;
  end

  always @(posedge dut.ecc_clk) begin
    if (dut.ecc_rst && !ecc_reset_seen && reset_n) begin
      if (decodes_taken > decodes_done)
        ecc_resets_with_pages++;
      $display("%0.3f us: ecc reset with %0d pages in the decoders", $realtime / 1000.0, decodes_taken - decodes_done);
      ecc_ready_wait = 1;
      ecc_ready_low = 0;
    end
    ecc_reset_seen = dut.ecc_rst;
  end

  task automatic test_ecc_reset_decoding();
    longint reads;
    longint bits;
    longint correctable_sectors;
    longint uncorrectable_sectors;
    logic [31:0] value;
    int seed;
    seed = 2;
    void'($value$plusargs("plan_seed=%d", seed));
    streams = 16'hFFFF;
    sb_error_plan(1, seed);
    start_recording();
    finish_recording(timeout_us);
    sb_error_plan(0, seed);
    ecc_resets_with_pages = 0;
    ecc_first_ready = 0;
    ecc_first_cycle_requests = 0;

    // the reset is long enough for finished reads to queue in front of the decoders
    for (int stream = 0; stream < 16; stream++) begin
      play_file(stream, play_port(stream), play_vc(stream), played_words[stream]);
      if (stream % 4 == 3) begin
        reg_write(GLOBAL_RESET, 32'h4);
        #150000;
        reg_read(GLOBAL_RESET, value);
        check(value == 32'h4, $sformatf("RESET reads back 0x%08x", value));
        reg_write(GLOBAL_RESET, 32'h0);
      end
    end
    wait_streams_played(streams, timeout_us);
    sb_plan_totals(reads, bits, correctable_sectors, uncorrectable_sectors);
    check_playback_counters(uncorrectable_sectors, words_played(streams));
    figure("ecc resets with pages in the decoders", $sformatf("%0d of 4", ecc_resets_with_pages));
    figure("requests taken at the first ready edge after an ecc reset",
           $sformatf("%0d of %0d", ecc_first_cycle_requests, ecc_first_ready));
    check(ecc_resets_with_pages > 0, "an ecc reset met pages being decoded");
    check(ecc_first_cycle_requests > 0, "a decoder request was taken in the first cycle after an ecc reset");
  endtask

  // the walk of the scrub range has ended and no relocation is under way
  task automatic wait_scrub_done(real limit_us);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    value = 32'h0;
    while ((value[1:0] != 2'b10) && $realtime < deadline) begin
      #10000;
      reg_read(SCRUB_STATUS, value);
    end
    check(value[1:0] == 2'b10, $sformatf("scrub range done within %0.0f us (STATUS 0x%08x)", limit_us, value));
  endtask

  // Pages of t = 32 and of strengths that no image writes, loaded into a
  // superblock beside pages of t = 24. Page 37 on die 5 (after the unknown
  // page 5) and page 20 on die 20 (before the unknown page 52) carry 48
  // correctable bits, enough to start a relocation.
  task automatic test_unknown_strength();
    logic [31:0] value;
    logic [31:0] unknown_before;
    logic [31:0] sent;
    logic [31:0] unreadable;
    int superblock;
    int source;
    int content_page;
    int strength;
    int die;
    int unknown_pages;
    superblock = 3000;
    source = 16;
    content_page = 0;
    unknown_pages = 0;
    sb_stream(source, 'h1F0);
    // the content skips the unknown pages, so the played words run on without a gap
    for (int page = 0; page < 64; page++) begin
      die = page % 32;
      strength = page == 5 || page == 52 ? 8'h20 : page == 9 ? 8'h1C : page == 14 ? 8'h13 : 8'h18;
      if (strength == 8'h18) begin
        sb_load_page(die % 8, die / 8, superblock * 64 + page / 32, source, content_page, superblock, strength,
                     32'h4000_0000 + page);
        content_page++;
      end else begin
        sb_load_page(die % 8, die / 8, superblock * 64 + page / 32, source, 1000 + page, superblock, strength,
                     32'h4000_0000 + page);
        unknown_pages++;
      end
    end
    for (int sector = 0; sector < 2; sector++) begin
      sb_inject(5, 0, superblock * 64 + 1, sector, 24);
      sb_inject(4, 2, superblock * 64, sector, 24);
    end

    streams = 16'hFFFF;
    start_recording();
    finish_recording(timeout_us);

    reg_read(DECODER_PAGES_UNKNOWN, unknown_before);
    reg_write(SCRUB_INTERVAL, 2560);
    sb_relocation(1);
    start_scrub(superblock, superblock);
    wait_scrub_done(timeout_us);
    reg_write(SCRUB_CONTROL, 0);
    sb_relocation(0);
    reg_read(SCRUB_PAGES_READ, value);
    figure("scrub PAGES_READ", $sformatf("%0d", value));
    reg_read(SCRUB_PAGES_UNKNOWN, value);
    figure("scrub PAGES_UNKNOWN", $sformatf("%0d", value));
    check(value == 5, $sformatf("scrub PAGES_UNKNOWN %0d, expected 5 (4 walk reads and 1 copy read)", value));
    reg_read(SCRUB_RELOCATIONS, value);
    figure("scrub RELOCATIONS", $sformatf("%0d", value));
    check(value == 0, "no block with an unknown page is relocated");
    reg_read(SCRUB_RELOCATION_FAILURES, value);
    figure("scrub RELOCATION_FAILURES", $sformatf("%0d", value));
    check(value == 1, "the relocation of die 20 is abandoned at its unknown page");

    // playback of the superblock
    partner_drain(partner0.handle, 1, 1, 0.0);
    partner_check(partner0.handle, 1, 1, source, 0);
    reg_write(PLAYBACK_CONTROL, 1);
    queue_extent(superblock, 0, 64, 0, 1);
    wait_played(source, 0, 1, longint'(64 - unknown_pages) * 1024, timeout_us);
    reg_read(PLAYBACK_PAGES_SENT, sent);
    reg_read(PLAYBACK_PAGES_UNREADABLE, unreadable);
    figure("playback PAGES_SENT, PAGES_UNREADABLE", $sformatf("%0d, %0d", sent, unreadable));
    check(sent == 32'(64 - unknown_pages) && unreadable == 32'(unknown_pages),
          $sformatf("%0d pages sent and %0d unreadable", sent, unreadable));
    reg_read(DECODER_PAGES_UNKNOWN, value);
    figure("decoder PAGES_UNKNOWN", $sformatf("%0d", value - unknown_before));
    check(value - unknown_before == 32'(5 + unknown_pages), "decoder PAGES_UNKNOWN counts the scrub and playback reads");

    // the blocks as loaded, and no command on them but reads
    figure("programs and erases of block 3000 at the pins", $sformatf("%0d", sb_block_commands(superblock)));
    check(sb_block_commands(superblock) == 0, "no program or erase of the loaded blocks");
    check(sb_loaded_changed() == 0, $sformatf("%0d loaded pages changed in flash", sb_loaded_changed()));
    figure("relocation programs", $sformatf("%0d", sb_relocated_programs()));
  endtask

  // A sector past the limit in page 0 of stream 0: scrub relocates its block
  // with a threshold of 4 bits and the copy carries the sector as lost.
  task automatic test_relocate_lost();
    logic [31:0] value;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] lost;
    longint words;
    int superblock;
    int first_page;
    int pages;
    int channel;
    int target;
    int row;
    int die;
    streams = 16'h0001;
    stream_words[0] = 4096;
    start_recording();
    finish_recording(timeout_us);
    // The file ends on a page boundary, so the close finds an empty page and the
    // superblock stays open, which a relocation refuses, until STREAM is written.
    reg_write(FILE_STREAM, {16'(file_of(0)), 15'd0, 1'b1});
    check(sb_file_extent(0, 0, superblock, first_page, pages) != 0, "stream 0 has a superblock");
    check(sb_page_location(0, 0, channel, target, row) != 0, "stream 0 page 0 is in flash");
    die = channel + 8 * target;
    sb_inject(channel, target, row, 0, 5);
    sb_inject(channel, target, row, 1, 31);

    reg_write(SCRUB_THRESHOLD, 4);
    reg_write(SCRUB_INTERVAL, 2560);
    sb_relocation(1);
    start_scrub(superblock, superblock);
    wait_scrub_done(timeout_us);
    reg_write(SCRUB_CONTROL, 0);
    sb_relocation(0);
    reg_read(SCRUB_RELOCATIONS, value);
    figure("scrub RELOCATIONS", $sformatf("%0d", value));
    check(value == 1, "the block is relocated");
    reg_read(SCRUB_LAST_RELOCATION, value);
    figure("scrub LAST_RELOCATION", $sformatf("superblock %0d die %0d, page 0 on die %0d of superblock %0d",
                                              value[11:0], value[20:16], die, superblock));
    check(int'(value[11:0]) == superblock && int'(value[20:16]) == die, "LAST_RELOCATION names the block");
    reg_read(SCRUB_SECTORS_UNCORRECTABLE, value);
    check(value >= 1, "scrub met the sector past the limit");
    figure("relocation programs, lost mask of the first", $sformatf("%0d, 0x%0x", sb_relocated_programs(),
                                                                     sb_relocated_lost(0)));
    check(sb_relocated_programs() == 1 && sb_relocated_lost(0) == 2, "the copy is programmed with sector 1 lost");

    // the copy is read, decodes clean and reports sector 1 lost
    reg_read(DECODER_BITS_CORRECTED, corrected);
    reg_read(DECODER_SECTORS_UNCORRECTABLE, uncorrectable);
    partner_check_skip(partner1.handle, 3, 256, 256);
    play_file(0, 1, 3, words);
    wait_played(0, 1, 3, words, timeout_us);
    reg_read(PLAYBACK_SECTORS_LOST, lost);
    figure("playback SECTORS_LOST", $sformatf("%0d", lost));
    check(lost == 1, "the lost sector is reported on the relocated copy");
    reg_read(DECODER_BITS_CORRECTED, value);
    check(value == corrected, $sformatf("the copy needs no correction (%0d bits)", value - corrected));
    reg_read(DECODER_SECTORS_UNCORRECTABLE, value);
    check(value == uncorrectable, "the copy has no sector past the limit, so the old block was not read");
  endtask

  // Factory bad blocks found by the scan before the first recording, a program
  // failure and an erase failure during it.
  task automatic test_bad_blocks();
    logic [31:0] next;
    logic [31:0] value;
    int marked;
    reg_read(FILE_NEXT_SUPERBLOCK, next);
    sb_factory_bad(3, 0, int'(next));
    sb_factory_bad(1, 2, int'(next));
    factory_scan(int'(next), 1, marked);
    figure("factory scan of block NEXT_SUPERBLOCK", $sformatf("%0d marked blocks", marked));
    check(marked == 2, "the scan finds both marked blocks");
    reg_write(FILE_ACCESS_COMMAND, 5);
    sb_program_fail(4, 2, int'(next) + 1, 0);
    sb_erase_fail(2, 3, int'(next) + 1);

    streams = 16'h0101;
    stream_words[0] = 32 * 1024;
    stream_words[8] = 32 * 1024;
    start_recording();
    finish_recording(timeout_us);
    reg_read(FILE_ERASE_FAILURES, value);
    figure("ERASE_FAILURES", $sformatf("%0d", value));
    check(value == 1, "the failed erase is counted");
    play_streams(streams);
    wait_streams_played(streams, timeout_us);
    check_playback_counters(0, words_played(streams));
  endtask

  // Two files recorded through RECORD and CLOSE and listed, one played back
  // through PLAY, the other deleted, and the directory listed again.
  task automatic test_host_commands();
    logic [7:0] reply;
    logic [31:0] unused;
    int kept;
    int deleted;
    int index;
    int superblock;
    int first_page;
    int pages;
    int extents;
    kept = 2;
    deleted = 11;
    check(firmware_loaded, "host_commands needs a firmware image (+program)");
    streams = (16'(1) << kept) | (16'(1) << deleted);
    start_recording();
    finish_recording(timeout_us);

    list_directory();
    figure("files listed after recording", $sformatf("%0d", listed_files));
    check(listed_files == 2, $sformatf("LIST shows %0d files, 2 recorded", listed_files));
    index = listed_index(file_of(deleted));
    extents = 0;
    while (sb_file_extent(deleted, extents, superblock, first_page, pages) != 0)
      extents++;
    check(index >= 0 && !listed_recording[index] && listed_superblocks[index] == extents,
          $sformatf("LIST shows file 0x%04x closed with %0d superblocks", file_of(deleted), extents));

    // refusals
    host_command(COMMAND_RECORD, 32'(kept), 32'(file_of(kept)), 0, reply, unused, unused, unused);
    check(reply == REPLY_BAD_ARGUMENT, $sformatf("RECORD into a closed file replies 0x%02x", reply));
    host_command(COMMAND_CLOSE, 32'(kept), 0, 0, reply, unused, unused, unused);
    check(reply == REPLY_BAD_ARGUMENT, $sformatf("CLOSE of a stream that does not record replies 0x%02x", reply));
    host_command(8'h00, 0, 0, 0, reply, unused, unused, unused);
    check(reply == REPLY_UNKNOWN, $sformatf("command 0 replies 0x%02x", reply));

    play_file(kept, play_port(kept), play_vc(kept), played_words[kept]);
    wait_played(kept, play_port(kept), play_vc(kept), played_words[kept], timeout_us);
    check_playback_counters(0, played_words[kept]);

    host_command(COMMAND_DELETE, 32'(file_of(deleted)), 0, 0, reply, unused, unused, unused);
    check(reply == REPLY_DONE, $sformatf("DELETE of file 0x%04x replies 0x%02x", file_of(deleted), reply));
    host_command(COMMAND_DELETE, 32'(file_of(deleted)), 0, 0, reply, unused, unused, unused);
    check(reply == REPLY_BAD_ARGUMENT, $sformatf("a second DELETE replies 0x%02x", reply));
    host_command(COMMAND_PLAY, 32'(file_of(deleted)), 0, 0, reply, unused, unused, unused);
    check(reply == REPLY_BAD_ARGUMENT, $sformatf("PLAY of the deleted file replies 0x%02x", reply));
    list_directory();
    figure("files listed after the delete", $sformatf("%0d", listed_files));
    check(listed_files == 1 && listed_number[0] == file_of(kept),
          $sformatf("LIST shows %0d files, the first 0x%04x", listed_files, listed_number[0]));
  endtask

  // one access command on a die, polled until ACCESS_STATUS shows it ended
  task automatic access_command(int die, int row, int command, output logic [31:0] status,
                                output logic [31:0] result);
    real deadline;
    reg_write(FILE_ACCESS_ADDRESS, (32'(die) << 18) | 32'(row));
    reg_write(FILE_ACCESS_COMMAND, 32'(command));
    deadline = $realtime + timeout_us * 1000.0;
    status = 32'h1;
    while (status[0] && $realtime < deadline) begin
      #5000;
      reg_read(FILE_ACCESS_STATUS, status);
    end
    check(!status[0], $sformatf("access command %0d of die %0d row %0d ended within %0.0f us", command, die, row,
                                timeout_us));
    reg_read(FILE_ACCESS_RESULT, result);
  endtask

  // An access read of die 12 (channel 4, target 1) whose target stays busy
  // for 400 us, past the channel's read time-out of 250 us, and a read of the
  // next row issued while that target would still be busy. The time-out
  // leaves the target's state unknown, so a RESET must reach it before the
  // second read, which must return its own row.
  task automatic test_access_timeout();
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] timeouts;
    logic [31:0] reads;
    logic [31:0] failures;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int channel;
    int target;
    int die;
    int source;
    int slow_row;
    int next_row;
    int reset_seen;
    int read_seen;
    int mismatches;
    int words [4] = '{0, 1, 256, 511};
    real timed_out;
    channel = 4;
    target = 1;
    die = 12;
    source = 16;
    slow_row = 19_201;
    next_row = 19_202;
    check(flash_count(channel, "resets") >= 4, "every target of channel 4 was reset at power-up");

    // two pages of one stream, so that each row has its own data
    sb_stream(source, 'h1F0);
    sb_load_page(channel, target, slow_row, source, 0, slow_row / 64, 8'h18, 32'h4000_0000);
    sb_load_page(channel, target, next_row, source, 1, next_row / 64, 8'h18, 32'h4000_0001);
    flash_configure(channel, $sformatf("slow_read=%0d:%0d:400", target, slow_row));
    watch_channel = channel;
    watch_target = target;
    watch_ready_pin();

    reg_read(CHANNEL_BASE + 16'(channel) * 16'h0100 + CHANNEL_TIMEOUTS, timeouts);
    reg_read(FILE_READS, reads);
    reg_read(FILE_READ_FAILURES, failures);

    // the slow read times out
    access_command(die, slow_row, 1, status, result);
    timed_out = $realtime;
    figure("slow read of row 19,201", $sformatf("R/B# low from %0.3f us, status 0x%08x and result 0x%08x read %0.1f us later",
                                                watch_fall_time / 1000.0, status, result,
                                                (timed_out - watch_fall_time) / 1000.0));
    check(status[3:2] == 2'd2, $sformatf("ACCESS_STATUS bits 3:2 read %0d after the time-out, 2 expected",
                                         status[3:2]));
    check(result == 32'h0000_0003, $sformatf("ACCESS_RESULT 0x%08x after the time-out, 0x00000003 expected", result));
    reg_read(CHANNEL_BASE + 16'(channel) * 16'h0100 + CHANNEL_TIMEOUTS, value);
    check(value - timeouts == 1, $sformatf("channel 4 TIMEOUTS rose by %0d, 1 expected", value - timeouts));
    reg_read(FILE_READS, value);
    check(value - reads == 1, $sformatf("READS rose by %0d, 1 expected", value - reads));
    reg_read(FILE_READ_FAILURES, value);
    check(value - failures == 1, $sformatf("READ_FAILURES rose by %0d, 1 expected", value - failures));

    // the next row, issued before the 400 us of the slow read have passed
    check(watch_fall_time > 0.0 && $realtime < watch_fall_time + 400_000.0,
          $sformatf("read of row %0d issued %0.1f us after R/B# fell, inside the 400 us", next_row,
                    ($realtime - watch_fall_time) / 1000.0));
    access_command(die, next_row, 1, status, result);
    check(status[3:2] == 2'd0, $sformatf("ACCESS_STATUS bits 3:2 read %0d for row %0d, 0 expected", status[3:2],
                                         next_row));
    check(result == 32'h0000_0000, $sformatf("ACCESS_RESULT 0x%08x for row %0d, a clean decoded page expected", result,
                                             next_row));

    // a RESET between the slow read's confirm and the next read's confirm
    reset_seen = -1;
    read_seen = -1;
    foreach (watch_code[index]) begin
      if (watch_code[index] == 8'h30 && watch_row[index] == next_row && read_seen < 0)
        read_seen = index;
      if (watch_code[index] == 8'hFF && read_seen < 0 && watch_time[index] > watch_fall_time)
        reset_seen = index;
    end
    foreach (watch_code[index])
      $display("channel %0d target %0d: command %02Xh at %0.3f us%s", channel, target, watch_code[index],
               watch_time[index] / 1000.0, watch_row[index] >= 0 ? $sformatf(", row %0d", watch_row[index]) : string'(""));
    check(read_seen >= 0, $sformatf("a READ of row %0d reached the target", next_row));
    check(reset_seen >= 0, $sformatf("a RESET (FFh) reached the target after the time-out and before the read of row %0d",
                                     next_row));

    // the slot holds row 19,202, words 2w and 2w + 1 of stream page 1
    mismatches = 0;
    foreach (words[index]) begin
      reg_write(FILE_WINDOW_ADDRESS, 32'(words[index]));
      reg_read(FILE_WINDOW_LOW, low);
      reg_read(FILE_WINDOW_HIGH, high);
      if (low != stream_word(source, 1024 + 2 * words[index]) || high != stream_word(source, 1025 + 2 * words[index]))
        begin
        mismatches++;
        $display("pool word %0d reads 0x%08x%08x, row %0d holds 0x%08x%08x", words[index], high, low, next_row,
                 stream_word(source, 1025 + 2 * words[index]), stream_word(source, 1024 + 2 * words[index]));
      end
    end
    check(mismatches == 0, $sformatf("%0d of 4 pool words of the access slot differ from row %0d", mismatches,
                                     next_row));
    reg_write(FILE_ACCESS_COMMAND, 5);

    figure("flash model slow reads, reads ended by RESET", $sformatf("%0d, %0d", flash_count(channel, "slow_reads"),
                                                                     flash_count(channel, "aborted_reads")));
    check(flash_count(channel, "slow_reads") == 1, "the slow read was issued once");
  endtask

  // one host access whose status byte must be the given one
  task automatic expect_access(bit write, logic [15:0] address, logic [7:0] expected);
    logic [31:0] value;
    logic [7:0] status;
    reg_access(write, address, 32'h0000_0000, value, status);
    check(status == expected, $sformatf("%s of 0x%04x ended with status 0x%02x%s, 0x%02x expected",
                                        write ? string'("write") : string'("read"), address, status,
                                        !write && status == 8'h80 ? $sformatf(" and data 0x%08x", value) : string'(""),
                                        expected));
  endtask

  // The decoders answer 0x4000 to 0x40FF only. Addresses in 0x4100 to 0x4FFF
  // and one address past the end of every other block that is not a block
  // base are outside every block, so reads and writes end with a bus error.
  task automatic test_reg_aliases();
    logic [15:0] outside [] = '{16'h4100, 16'h4104, 16'h411C, 16'h4200, 16'h4610, 16'h4800, 16'h4A1C, 16'h4F00,
                                16'h4FFC, 16'h0300, 16'h1100, 16'h2200, 16'h3800, 16'h5100, 16'h0FFC, 16'h6000,
                                16'hFFFC};
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] peak;
    int die;
    int row;

    // every decoder register still answers
    for (int offset = 0; offset < 32; offset += 4)
      expect_access(0, DECODER_STATUS + 16'(offset), 8'h80);
    reg_read(DECODER_STATUS, status);
    check(status[15:8] == 8'd24, $sformatf("decoder STATUS 0x%08x shows T_MAX 24", status));
    expect_access(0, 16'h4020, 8'h81);
    expect_access(0, 16'h40FC, 8'h81);

    // a page with 5 errors in sector 0 decoded through the access slot, so PEAK_SECTOR is 5
    die = 3;
    row = 19_201;
    sb_stream(16, 'h1F0);
    sb_load_page(die, 0, row, 16, 0, row / 64, 8'h18, 32'h4000_0000);
    sb_inject(die, 0, row, 0, 5);
    reg_write(DECODER_PEAK_SECTOR, 0);
    access_command(die, row, 1, status, result);
    reg_write(FILE_ACCESS_COMMAND, 5);
    reg_read(DECODER_PEAK_SECTOR, peak);
    figure("access read with 5 errors in sector 0", $sformatf("ACCESS_RESULT 0x%08x, PEAK_SECTOR %0d", result, peak));
    check(result[1:0] == 2'd0 && result[23:16] == 8'd5 && peak == 5,
          $sformatf("the access read decoded 5 bits (ACCESS_RESULT 0x%08x, PEAK_SECTOR %0d)", result, peak));

    foreach (outside[index]) begin
      expect_access(0, outside[index], 8'h81);
      expect_access(1, outside[index], 8'h81);
    end

    // a write to an alias of PEAK_SECTOR must not clear it
    reg_read(DECODER_PEAK_SECTOR, peak);
    check(peak == 5, $sformatf("PEAK_SECTOR reads %0d after writes outside the block, 5 expected", peak));
    expect_access(0, DECODER_PEAK_SECTOR, 8'h80);
    expect_access(1, DECODER_PEAK_SECTOR, 8'h80);
    reg_read(DECODER_PEAK_SECTOR, peak);
    check(peak == 0, $sformatf("PEAK_SECTOR reads %0d after its own write", peak));
  endtask

  // Port 0 is up and stream 3 (VC 3) has recorded 2,000 words when partner 0
  // restarts cold. Its one INIT, with COLD and without SEEN, takes the design
  // from up to seen. The partner goes to seen on the design's first INIT with
  // SEEN and up, with a cold start, on the second, without an INIT of its own
  // in between, so the design's only report of COLD is the INIT that reached
  // it while up. The partner's answer to the design's next INIT (SEEN and UP,
  // without COLD) takes the design up, which must then be a cold start too.
  task automatic test_cold_restart_up();
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    logic [31:0] value;
    longint acknowledged_before;
    longint ups_before;
    longint inits_before;
    longint inits_sent;
    longint answers_before;
    longint frames_acked;
    longint out_of_window;
    longint words;
    real deadline;
    int first_grant [8];
    int missing;
    int handle;
    int new_words;
    handle = partner0.handle;
    new_words = 1000;
    streams = 16'h0008;
    stream_words[3] = 2000;
    start_recording();
    wait_sources(timeout_us);
    #20000;
    reg_read(port_register(0, PORT_FRAMES_RX), frames_before);
    // the partner holds GRANT x 64 - SENT words of credit, and SENT is the words sent since its last cold start
    figure("before the restart", $sformatf("FRAMES_RX %0d, GRANT held for VC 3 %0d, design expects SEQ %0d",
                                           frames_before, (partner_vc_count(handle, 3, "credit") +
                                                           partner_vc_count(handle, 3, "words_sent")) / 64,
                                           dut.link[0].link_layer.expected));

    // cold restart of the far end
    ups_before = partner_count(handle, "link_ups");
    inits_before = partner_count(handle, "inits_sent");
    answers_before = partner_count(handle, "init_answers");
    acknowledged_before = partner_vc_count(handle, 3, "words_acknowledged");
    frames_acked = partner_count(handle, "frames_acknowledged");
    out_of_window = partner_count(handle, "acks_out_of_window");
    partner0.cold_restart(1000.0);
    deadline = $realtime + 1_000_000.0;
    while (partner_count(handle, "link_ups") == ups_before && $realtime < deadline)
      #10;
    inits_sent = partner_count(handle, "inits_sent") - inits_before;
    check(partner_count(handle, "link_ups") > ups_before, "the partner came up again within 1 ms");
    check(inits_sent == 1, $sformatf("the partner sent %0d INITs before it came up, 1 expected", inits_sent));

    // the first FCT of each VC after the partner's link-up
    missing = 8;
    while ($realtime < deadline && missing > 0) begin
      #100;
      missing = 0;
      for (int vc = 0; vc < 8; vc++)
        missing += partner_vc_count(handle, vc, "first_grant") < 0;
    end
    foreach (first_grant[vc])
      first_grant[vc] = int'(partner_vc_count(handle, vc, "first_grant"));
    figure("first FCT GRANT of VCs 0 to 7 after the restart", $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d",
           first_grant[0], first_grant[1], first_grant[2], first_grant[3], first_grant[4], first_grant[5],
           first_grant[6], first_grant[7]));
    for (int vc = 0; vc < 8; vc++)
      check(first_grant[vc] == 16, $sformatf("the first FCT of VC %0d after the restart carries GRANT %0d, 16 expected",
                                             vc, first_grant[vc]));
    figure("partner cold starts", $sformatf("%0d", partner_count(handle, "cold_starts")));
    reg_read(port_register(0, PORT_STATUS), value);
    check(value[2], $sformatf("port 0 up after the restart (STATUS 0x%08x)", value));
    check(partner_count(handle, "inits_sent") - inits_before == 2 &&
          partner_count(handle, "init_answers") - answers_before == 1,
          $sformatf("the partner sent %0d INITs, %0d of them answers, 2 and 1 expected",
                    partner_count(handle, "inits_sent") - inits_before,
                    partner_count(handle, "init_answers") - answers_before));

    // new words of stream 3 after the restart
    partner_add_words(handle, 3, new_words);
    deadline = $realtime + 2_000_000.0;
    while (partner_vc_count(handle, 3, "words_acknowledged") < acknowledged_before + new_words && $realtime < deadline)
      #1000;
    words = partner_vc_count(handle, 3, "words_acknowledged") - acknowledged_before;
    reg_read(port_register(0, PORT_FRAMES_RX), frames_after);
    frames_acked = partner_count(handle, "frames_acknowledged") - frames_acked;
    out_of_window = partner_count(handle, "acks_out_of_window") - out_of_window;
    figure("after the restart", $sformatf("%0d of %0d new words acknowledged, FRAMES_RX %0d, %0d frames acknowledged",
                                          words, new_words, frames_after, frames_acked));
    figure("ACKs and NACKs outside the partner's window after the restart", $sformatf("%0d", out_of_window));
    check(words == new_words, $sformatf("%0d of %0d words sent after the restart acknowledged within 2 ms", words,
                                        new_words));
    check(frames_after - frames_before == 32'(frames_acked) && frames_acked > 0,
          $sformatf("FRAMES_RX rose by %0d, the partner saw %0d frames acknowledged", frames_after - frames_before,
                    frames_acked));
    check(out_of_window == 0, $sformatf("the partner received %0d ACK or NACK outside its window", out_of_window));

    // the whole file in flash, then played back on the restarted port
    close_and_drain(timeout_us);
    play_file(3, 0, 7, words);
    wait_played(3, 0, 7, words, timeout_us);
  endtask

  // each VC's first GRANT after partner 0's cold start, while it stays in that link-up
  task automatic check_first_grants(string label, longint starts_before, real deadline_ns);
    int grant [8];
    longint ups;
    bit waiting;
    int handle;
    handle = partner0.handle;
    grant = '{default: -1};
    ups = partner_count(handle, "link_ups");
    waiting = partner_count(handle, "cold_starts") > starts_before;
    while (waiting && $realtime < deadline_ns) begin
      waiting = 0;
      for (int vc = 0; vc < 8; vc++) begin
        if (grant[vc] < 0)
          grant[vc] = int'(partner_vc_count(handle, vc, "first_grant"));
        if (grant[vc] < 0)
          waiting = 1;
      end
      if (partner_count(handle, "link_ups") != ups || partner_link_up(handle) == 0)
        waiting = 0;
      if (waiting)
        #100;
    end
    figure("first FCT GRANT of VCs 0 to 7 after the cold start", $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d",
           grant[0], grant[1], grant[2], grant[3], grant[4], grant[5], grant[6], grant[7]));
    for (int vc = 0; vc < 8; vc++)
      check(grant[vc] == 16, $sformatf("%s: first FCT of VC %0d after the cold start carries %s, GRANT 16 expected",
            label, vc, grant[vc] < 0 ? "nothing" : $sformatf("GRANT %0d", grant[vc])));
  endtask

  // More words of port 0's streams after the cold start, acknowledged and counted in FRAMES_RX. Every frame is
  // acknowledged to the partner exactly once, so FRAMES_RX rises by the frames that it saw acknowledged, and no
  // ACK or NACK may fall outside its window.
  task automatic record_after_cold_start(string label, longint errors_expected, logic [31:0] frames_before,
                                         longint acknowledged_frames_before, longint out_of_window_before);
    logic [31:0] frames_after;
    logic [31:0] errors;
    longint words_before [8];
    longint frames_acked;
    longint new_words;
    int handle;
    real deadline;
    bit done;
    handle = partner0.handle;
    new_words = 1000;
    for (int vc = 0; vc < 8; vc++)
      words_before[vc] = partner_vc_count(handle, vc, "words_acknowledged");
    for (int stream = 0; stream < 8; stream++)
      if (streams[stream])
        partner_add_words(handle, stream, new_words);
    deadline = $realtime + 2_000_000.0;
    done = 0;
    while (!done && $realtime < deadline) begin
      #1000;
      done = 1;
      for (int stream = 0; stream < 8; stream++)
        if (streams[stream] && partner_vc_count(handle, stream, "words_acknowledged") < words_before[stream] + new_words)
          done = 0;
    end
    check(done, $sformatf("%s: %0d more words of each port 0 stream acknowledged within 2 ms", label, new_words));
    reg_read(port_register(0, PORT_FRAMES_RX), frames_after);
    reg_read(port_register(0, PORT_PROTOCOL_ERRORS), errors);
    frames_acked = partner_count(handle, "frames_acknowledged") - acknowledged_frames_before;
    figure("port 0 after the cold start", $sformatf("FRAMES_RX %0d to %0d, %0d frames acknowledged, PROTOCOL_ERRORS %0d",
                                                    frames_before, frames_after, frames_acked, errors));
    check(frames_after - frames_before == 32'(frames_acked) && frames_acked > 0,
          $sformatf("%s: FRAMES_RX rose by %0d, the partner saw %0d frames acknowledged", label,
                    frames_after - frames_before, frames_acked));
    check(longint'(errors) == errors_expected, $sformatf("%s: PROTOCOL_ERRORS %0d, %0d expected", label, errors,
                                                         errors_expected));
    check(partner_count(handle, "acks_out_of_window") == out_of_window_before &&
          partner_count(handle, "window_restarts") == 0,
          $sformatf("%s: %0d ACK or NACK values outside the partner's window, %0d partner restarts", label,
                    partner_count(handle, "acks_out_of_window") - out_of_window_before,
                    partner_count(handle, "window_restarts")));
  endtask

  // Port 0 records streams 0 and 3 (1,000 words each) and stream 8 records on port 1. Partner 0 then makes a warm
  // reset. Its INIT without SEEN takes the design to seen, the partner goes to seen on the design's INIT and sends
  // INIT with SEEN at once, which takes the design up warm, and again 16 word periods later, which the design
  // answers. A cold reset of the partner of 20 ns starts as that second INIT leaves, and the partner sends no INIT
  // for 100 word periods, so the answer finds it down. Its next INIT has SEEN and COLD, and the design must keep
  // that COLD and leave UP, so that both ends start cold.
  task automatic test_warm_then_reset();
    string label;
    logic [31:0] frames_before;
    logic [31:0] errors_before;
    longint starts_before;
    longint resets_before;
    longint acknowledged_frames;
    longint out_of_window;
    int handle;
    int sent_mark;
    int received_mark;
    int seen [$];
    int after_answer;
    real partner_up_time;
    real deadline;
    label = "warm_then_reset";
    handle = partner0.handle;
    streams = 16'h0109;
    stream_words[0] = 1000;
    stream_words[3] = 1000;
    stream_words[8] = 3000;
    start_recording();
    wait_sources(timeout_us);
    #20000;
    reg_read(port_register(0, PORT_FRAMES_RX), frames_before);
    reg_read(port_register(0, PORT_PROTOCOL_ERRORS), errors_before);
    figure("port 0 before the resets", $sformatf("FRAMES_RX %0d, PROTOCOL_ERRORS %0d, design expects SEQ %0d",
                                                 frames_before, errors_before, dut.link[0].link_layer.expected));

    // warm reset, then a cold one of 20 ns after the second INIT with SEEN, with no INIT for 100 word periods
    starts_before = partner_count(handle, "cold_starts");
    resets_before = partner_count(handle, "cold_resets");
    acknowledged_frames = partner_count(handle, "frames_acknowledged");
    out_of_window = partner_count(handle, "acks_out_of_window");
    sent_mark = inits_sent.size();
    received_mark = inits_received.size();
    partner_reset_on_init(handle, 1, 2, 1, 20.0, 100);
    partner0.reset_link(0, 200.0);
    deadline = $realtime + 100_000.0;
    while (partner_count(handle, "cold_resets") == resets_before && $realtime < deadline)
      #20;
    partner_reset_on_init(handle, 0, 0, 0, 0.0, 0);
    check(partner_count(handle, "cold_resets") == resets_before + 1,
          $sformatf("%s: partner reset cold after its second INIT with SEEN", label));
    while (partner_link_up(handle) == 0 && $realtime < deadline)
      #20;
    partner_up_time = $realtime;
    check(partner_link_up(handle) != 0 && partner_count(handle, "cold_starts") == starts_before + 1 &&
          partner_sequence(handle, "next_seq") == 0 && partner_sequence(handle, "expected") == 0,
          $sformatf("%s: partner up with a cold start, SEQ %0d, expected %0d", label,
                    partner_sequence(handle, "next_seq"), partner_sequence(handle, "expected")));
    check_first_grants(label, starts_before, $realtime + 20_000.0);
    #1000;
    show_inits(sent_mark, received_mark, 8);

    // sequence at port 0's lanes
    foreach (inits_received[index])
      if (index >= received_mark && inits_received[index].flags == 1)
        seen.push_back(index);
    check(seen.size() > 0 && inits_received.size() > received_mark && inits_received[received_mark].flags == 0 &&
          time_between(port0_down_times, inits_received[received_mark].time_ns, inits_received[seen[0]].time_ns),
          $sformatf("%s: port 0 left UP on the partner's INIT with SEEN and COLD clear", label));
    check(seen.size() >= 2 && seen[1] == seen[0] + 1 &&
          time_between(port0_up_times, inits_received[seen[0]].time_ns, inits_received[seen[1]].time_ns),
          $sformatf("%s: port 0 went up on the partner's first INIT with SEEN, before its second", label));
    after_answer = -1;
    if (seen.size() >= 2)
      foreach (inits_sent[index])
        if (index >= sent_mark && after_answer < 0 && inits_sent[index].time_ns > inits_received[seen[1]].time_ns)
          after_answer = index;
    check(after_answer >= 0 && inits_sent[after_answer].flags == 5 &&
          (seen[1] + 1 >= inits_received.size() ||
           inits_sent[after_answer].time_ns < inits_received[seen[1] + 1].time_ns),
          $sformatf("%s: port 0 answered the second INIT with SEEN and UP", label));
    check(seen.size() >= 2 && seen[1] + 1 < inits_received.size() && inits_received[seen[1] + 1].flags == 3,
          $sformatf("%s: the partner's next INIT after its reset has SEEN and COLD", label));
    check(seen.size() >= 2 && seen[1] + 1 < inits_received.size() &&
          time_between(port0_down_times, inits_received[seen[1] + 1].time_ns, partner_up_time),
          $sformatf("%s: port 0 left UP on the INIT with SEEN and COLD, before the partner went up", label));
    deadline = $realtime + 100_000.0;
    while (!(dut.link[0].link_layer.link_up && partner_link_up(handle) != 0) && $realtime < deadline)
      #100;
    check(dut.link[0].link_layer.link_up && partner_link_up(handle) != 0,
          $sformatf("%s: both ends up after the resets", label));

    record_after_cold_start(label, longint'(errors_before), frames_before, acknowledged_frames, out_of_window);
    close_and_drain(timeout_us);
  endtask

  // Port 0 records streams 0 and 3 (1,000 words each) and stream 8 records on port 1. Partner 0 then sends
  // ACK(64) while port 0 has sent no frame, so that its window holds SEQ 0 alone. PROTOCOL_ERRORS must rise by one,
  // the design's next INIT must carry COLD with SEEN clear, every INIT until it is up again must carry COLD, and
  // both ends must start cold.
  task automatic test_window_error_cold();
    string label;
    logic [31:0] frames_before;
    logic [31:0] errors_before;
    logic [31:0] errors;
    longint starts_before;
    longint acknowledged_frames;
    longint out_of_window;
    int handle;
    int sent_mark;
    int received_mark;
    int first_after;
    bit all_cold;
    real sent_time;
    real deadline;
    label = "window_error_cold";
    handle = partner0.handle;
    streams = 16'h0109;
    stream_words[0] = 1000;
    stream_words[3] = 1000;
    stream_words[8] = 3000;
    start_recording();
    wait_sources(timeout_us);
    #20000;
    reg_read(port_register(0, PORT_FRAMES_RX), frames_before);
    reg_read(port_register(0, PORT_PROTOCOL_ERRORS), errors_before);
    figure("port 0 before the ACK", $sformatf("FRAMES_RX %0d, PROTOCOL_ERRORS %0d, FRAMES_TX %0d", frames_before,
                                              errors_before, dut.link[0].link_layer.frames_tx));
    check(dut.link[0].link_layer.frames_tx == 0, $sformatf("%s: port 0 sent no frame", label));

    starts_before = partner_count(handle, "cold_starts");
    acknowledged_frames = partner_count(handle, "frames_acknowledged");
    out_of_window = partner_count(handle, "acks_out_of_window");
    sent_mark = inits_sent.size();
    received_mark = inits_received.size();
    partner_send_ack(handle, 0, 64);
    sent_time = $realtime;
    $display("%0.3f us: partner 0 sends ACK(64)", $realtime / 1000.0);

    // the design's first INIT after the ACK
    deadline = $realtime + 50_000.0;
    while (inits_sent.size() == sent_mark && $realtime < deadline)
      #100;
    first_after = inits_sent.size() > sent_mark ? sent_mark : -1;
    check(time_between(port0_down_times, sent_time, $realtime),
          $sformatf("%s: port 0 left UP within 50 us of the ACK", label));
    check(first_after >= 0 && inits_sent[first_after].flags == 2,
          $sformatf("%s: port 0's first INIT after the ACK has flags%s, COLD alone expected", label,
                    first_after < 0 ? " (none sent)" : flags_text(inits_sent[first_after].flags)));
    reg_read(port_register(0, PORT_PROTOCOL_ERRORS), errors);
    check(errors == errors_before + 1, $sformatf("%s: PROTOCOL_ERRORS %0d after the ACK, %0d before", label, errors,
                                                 errors_before));

    deadline = $realtime + 100_000.0;
    while (!(dut.link[0].link_layer.link_up && partner_link_up(handle) != 0) && $realtime < deadline)
      #100;
    check(dut.link[0].link_layer.link_up && partner_link_up(handle) != 0,
          $sformatf("%s: both ends up again", label));
    show_inits(sent_mark, received_mark, 6);
    all_cold = first_after >= 0;
    foreach (inits_sent[index])
      if (first_after >= 0 && index >= first_after && !inits_sent[index].flags[2] && !inits_sent[index].flags[1])
        all_cold = 0;
    check(all_cold, $sformatf("%s: every INIT of port 0 carries COLD until it is up", label));
    check(partner_count(handle, "cold_starts") == starts_before + 1 && partner_count(handle, "window_restarts") == 0,
          $sformatf("%s: partner made one cold start without a window error of its own", label));
    check_first_grants(label, starts_before, $realtime + 20_000.0);

    record_after_cold_start(label, longint'(errors_before) + 1, frames_before, acknowledged_frames, out_of_window);
    close_and_drain(timeout_us);
  endtask

  initial begin
    int corrupt;
    string commands;
    corrupt = 0;
    commands = "registers";
    firmware_loaded = $test$plusargs("program");
    void'($value$plusargs("commands=%s", commands));
    firmware_commands = commands == "firmware";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("words=%d", words_per_stream));
    void'($value$plusargs("sb_corrupt=%d", corrupt));
    void'($value$plusargs("drop_stream=%d", dropped_stream));
    void'($value$plusargs("play_corrupt=%d", play_corrupt));
    void'($value$plusargs("close_corrupt=%d", close_corrupt));
    void'($value$plusargs("park_fault=%d", park_fault));
    sb_init(corrupt);
    $display("test %s", test_name);
    if (test_name == "host_commands")
      firmware_commands = 1;
    check(commands == "firmware" || commands == "registers", {"+commands=", commands, " is neither registers nor firmware"});
    $display("firmware %s, file commands through the %s", firmware_loaded ? string'("loaded") : string'("not loaded"),
             firmware_commands ? string'("firmware") : string'("registers"));

    bring_up();
    if (test_name == "smoke")
      test_smoke();
    else if (test_name == "lane_errors")
      test_lane_errors();
    else if (test_name == "aligned16")
      test_aligned16();
    else if (test_name == "clock_drop")
      test_clock_drop();
    else if (test_name == "port_reset_ack")
      test_port_reset_ack();
    else if (test_name == "port_reset_commit")
      test_port_reset_commit();
    else if (test_name.len() > 6 && test_name.substr(0, 5) == "reset_")
      test_reset_domain(test_name.substr(6, test_name.len() - 1));
    else if (test_name == "program_failure")
      test_program_failure();
    else if (test_name == "erase_suspend")
      test_erase_suspend();
    else if (test_name == "channel_reset_tprog")
      test_channel_reset(1);
    else if (test_name == "channel_reset_datain")
      test_channel_reset(0);
    else if (test_name == "reg_clock_loss")
      test_reg_clock_loss();
    else if (test_name == "playback_all")
      test_playback_all();
    else if (test_name == "bit_errors")
      test_bit_errors();
    else if (test_name == "three_flows")
      test_three_flows();
    else if (test_name == "metadata_lost")
      test_metadata_lost();
    else if (test_name == "playback_port_reset")
      test_playback_port_reset();
    else if (test_name == "ecc_reset_decoding")
      test_ecc_reset_decoding();
    else if (test_name == "unknown_strength")
      test_unknown_strength();
    else if (test_name == "relocate_lost")
      test_relocate_lost();
    else if (test_name == "bad_blocks")
      test_bad_blocks();
    else if (test_name == "host_commands")
      test_host_commands();
    else if (test_name == "access_timeout")
      test_access_timeout();
    else if (test_name == "reg_aliases")
      test_reg_aliases();
    else if (test_name == "cold_restart_up")
      test_cold_restart_up();
    else if (test_name == "warm_then_reset")
      test_warm_then_reset();
    else if (test_name == "window_error_cold")
      test_window_error_cold();
    else
      check(0, {"unknown test ", test_name});
    finish_test();
  end

  // a hung design must not hang the run
  initial begin
    real limit_us;
    limit_us = 200_000.0;
    void'($value$plusargs("sim_limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("%0.3f us: simulation time limit reached", $realtime / 1000.0);
    check(0, "test finished within the simulation time limit");
    $display("%0d passed, %0d failed", passed, failed);
    $display("test %s: FAIL", test_name);
    sb_exit(1);
  end

endmodule
