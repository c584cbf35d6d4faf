`timescale 1ns/1ps
`default_nettype none

module port_unit_tb;

  import link_partner_dpi::*;

`ifndef TAP_SYMBOLS
  `define TAP_SYMBOLS 32
`endif

  localparam int PORT = 0;
  localparam int RX_STREAM_BASE = 8 * PORT;
  localparam int TX_STREAM_BASE = 16;
  localparam real WORD_NS = 20.0;

  // reference clock and external reset
  logic ref_clk = 1'b0;
  logic reset_n = 1'b0;
  always #10 ref_clk = ~ref_clk;

  // clocks, with the settings of the top level's LRC and ULC PLLs
  wire sys_clk, core_locked;
  wire tx_eclk, tx_locked;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0)
  ) core_pll (
    .CLKI(ref_clk), .CLKFB(sys_clk), .CLKOP(sys_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(core_locked),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) port_pll (
    .CLKI(ref_clk), .CLKFB(tx_eclk), .CLKOP(tx_eclk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(tx_locked),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // resets of the top level, the unused domains unclocked
  wire word_clk;
  wire sys_rst;
  wire [1:0] word_hard_rst, register_word_rst;
  logic [15:0] soft_reset = '0;

  reset_gen resets (
    .reset_n       (reset_n),
    .core_locked   (core_locked),
    .tx_locked     ({tx_locked, tx_locked}),
    .cpu_clk       (1'b0),
    .sys_clk       (sys_clk),
    .fio_clk       (1'b0),
    .ecc_clk       (1'b0),
    .word_clk      ({word_clk, word_clk}),
    .soft_reset    (soft_reset),
    .cpu_rst       (),
    .sys_rst       (sys_rst),
    .fio_rst       (),
    .ecc_hard_rst  (),
    .ecc_rst       (),
    .word_hard_rst (word_hard_rst),
    .word_rst      (register_word_rst),
    .channel_rst   (),
    .sys_unit_rst       (),
    .word_unit_hard_rst (),
    .word_unit_rst      (),
    .channel_unit_rst   ()
  );

  // A register reset reaches word_rst three cycles after its request, so the
  // timed port resets are ORed in from a word_clk flop to land on an exact cycle.
  logic timed_reset = 1'b0;
  wire word_rst = register_word_rst[PORT] | timed_reset;

  // the port
  wire [4:0] design_tx, design_rx, partner_rx;
  logic [3:0] wire_error = '0;

  wire        rx_valid, rx_error, lane_up, tx_ready, tx_valid;
  wire [31:0] rx_data, tx_data;
  wire [3:0]  rx_k, tx_k;
  wire        clock_present, lanes_deskewed;
  wire [3:0]  lane_trained, init_state;
  wire [2:0]  train_state;
  wire [27:0] lane_taps;
  wire [63:0] code_errors;
  wire [7:0]  retrains;

  lane_port #(.TAP_SYMBOLS(`TAP_SYMBOLS)) lanes (
    .rx_clk_pin     (design_rx[4]),
    .rx_lane_pin    (design_rx[3:0]),
    .tx_clk_pin     (design_tx[4]),
    .tx_lane_pin    (design_tx[3:0]),
    .tx_eclk        (tx_eclk),
    .word_clk       (word_clk),
    .word_rst       (word_rst),
    .word_hard_rst  (word_hard_rst[PORT]),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_k           (rx_k),
    .rx_error       (rx_error),
    .lane_up        (lane_up),
    .tx_ready       (tx_ready),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_k           (tx_k),
    .retrain        (1'b0),
    .clock_present  (clock_present),
    .lanes_deskewed (lanes_deskewed),
    .lane_trained   (lane_trained),
    .train_state    (train_state),
    .lane_taps      (lane_taps),
    .code_errors    (code_errors),
    .retrains       (retrains)
  );

  wire [8*11-1:0] vc_avail;
  wire            vc_ready, vc_rd_valid;
  logic           vc_rd = 1'b0;
  logic [2:0]     vc_rd_vc = '0;
  wire [31:0]     vc_rd_data;

  logic        src_valid = 1'b0;
  wire         src_ready;
  logic [2:0]  src_vc = '0;
  logic [8:0]  src_length = '0;
  logic [31:0] src_data = '0;
  logic        src_last = 1'b0;

  wire        link_up;
  wire [31:0] crc_errors, frames_rx, frames_tx, nack_rx, nack_tx, resent, ack_timeouts, protocol_errors;

  data_link link_layer (
    .word_clk        (word_clk),
    .word_rst        (word_rst),
    .word_hard_rst   (word_hard_rst[PORT]),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_k            (rx_k),
    .rx_error        (rx_error),
    .lane_up         (lane_up),
    .tx_ready        (tx_ready),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .tx_k            (tx_k),
    .sys_clk         (sys_clk),
    .sys_rst         (sys_rst),
    .vc_avail        (vc_avail),
    .vc_ready        (vc_ready),
    .vc_rd           (vc_rd),
    .vc_rd_vc        (vc_rd_vc),
    .vc_rd_valid     (vc_rd_valid),
    .vc_rd_data      (vc_rd_data),
    .src_valid       (src_valid),
    .src_ready       (src_ready),
    .src_vc          (src_vc),
    .src_length      (src_length),
    .src_data        (src_data),
    .src_last        (src_last),
    .link_up         (link_up),
    .init_state      (init_state),
    .crc_errors      (crc_errors),
    .frames_rx       (frames_rx),
    .frames_tx       (frames_tx),
    .nack_rx         (nack_rx),
    .nack_tx         (nack_tx),
    .resent          (resent),
    .ack_timeouts    (ack_timeouts),
    .protocol_errors (protocol_errors)
  );

  // bit errors on the design's transmit lanes are added on the wire
  assign partner_rx = design_tx ^ {1'b0, wire_error};

  link_partner #(.PORT(PORT)) partner (.tx_p(design_rx), .tx_n(), .rx_p(partner_rx));

  // checks and figures
  string test_name = "bring_up";
  int passed = 0;
  int failed = 0;
  int monitor_errors = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0.3f us: FAIL %s", $realtime / 1000.0, what);
    end
  endfunction

  function automatic void monitor_error(string what);
    monitor_errors++;
    if (monitor_errors <= 20)
      $display("%0.3f us: FAIL %s", $realtime / 1000.0, what);
  endfunction

  function automatic void figure(string name, string value);
    $display("figure %s: %s", name, value);
  endfunction

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  // lane side rules
  logic       rx_valid_last = 1'b0;
  logic       tx_ready_last = 1'b0;
  logic       tx_offer_open = 1'b0;
  logic [35:0] tx_offer = '0;
  logic       src_in_frame = 1'b0;

  always @(posedge word_clk) begin
    if (rx_valid && rx_valid_last)
      monitor_error("rx_valid in two consecutive cycles");
    if (tx_ready && tx_ready_last)
      monitor_error("tx_ready in two consecutive cycles");
    if (tx_ready && !tx_valid)
      monitor_error("tx_ready without tx_valid");
    if (word_rst && tx_ready)
      monitor_error("tx_ready while word_rst is asserted");
    if (word_rst && src_ready)
      monitor_error("src_ready while word_rst is asserted");
    if (tx_offer_open && !word_rst && (!tx_valid || {tx_k, tx_data} != tx_offer))
      monitor_error($sformatf("offered word %09x withdrawn or changed before tx_ready", tx_offer));
    if (src_in_frame && !word_rst && !(src_valid && src_ready))
      monitor_error("source word after the first not taken in the next cycle");
    rx_valid_last <= rx_valid;
    tx_ready_last <= tx_ready;
    tx_offer_open <= tx_valid && !tx_ready && !word_rst;
    tx_offer <= {tx_k, tx_data};
    src_in_frame <= src_valid && src_ready && !src_last && !word_rst;
  end

  // link events for the log
  logic [3:0] state_last = '0;
  longint design_ups_seen = 0;
  logic link_up_last = 1'b0;

  longint cold_inits_while_up = 0;

  // INITs both ways, the design's last GRANT per VC and its link transitions
  typedef struct {
    real time_ns;
    int  expected;
    int  flags;
  } init_record;

  init_record inits_sent [$];
  init_record inits_received [$];
  real design_up_times [$];
  real design_down_times [$];
  real accept_times [$];
  real fct_received_times [$];
  real state_times [$];
  int  state_values [$];
  logic [3:0] init_state_last = '0;
  int  fct_grant_sent [8] = '{default: -1};

  function automatic init_record init_of(logic [31:0] word);
    init_record entry;
    entry.time_ns = $realtime;
    entry.expected = int'(word[15:8]);
    entry.flags = int'(word[23:16]);
    return entry;
  endfunction

  always @(posedge word_clk) begin
    link_up_last <= link_up;
    if (link_up && !link_up_last) begin
      design_ups_seen++;
      design_up_times.push_back($realtime);
    end
    if (!link_up && link_up_last)
      design_down_times.push_back($realtime);
    if (link_up && rx_valid && !rx_error && rx_k[0] && rx_data[7:0] == 8'hFB && rx_data[17:16] == 2'b11)
      cold_inits_while_up++;
    if (rx_valid && !rx_error && rx_k == 4'h1 && rx_data[7:0] == 8'hFB)
      inits_received.push_back(init_of(rx_data));
    if (link_up && rx_valid && !rx_error && rx_k == 4'h1 && rx_data[7:0] == 8'hF7)
      fct_received_times.push_back($realtime);
    if (link_layer.frame_accept)
      accept_times.push_back($realtime);
    init_state_last <= init_state;
    if (init_state != init_state_last) begin
      state_times.push_back($realtime);
      state_values.push_back(int'(init_state));
    end
    if (tx_valid && tx_ready && tx_k == 4'h1) begin
      if (tx_data[7:0] == 8'hFB)
        inits_sent.push_back(init_of(tx_data));
      if (tx_data[7:0] == 8'hF7)
        fct_grant_sent[tx_data[10:8]] = int'(tx_data[23:16]);
    end
  end

  int log_events = 0;

  always @(posedge word_clk) begin
    state_last <= {clock_present, lane_up, link_up, word_rst};
    if ({clock_present, lane_up, link_up, word_rst} != state_last)
      $display("%0.3f us: clock_present %0d lane_up %0d link_up %0d word_rst %0d", now_us(), clock_present,
               lane_up, link_up, word_rst);
    if (log_events > 0 && rx_valid && rx_error)
      $display("%0.3f us: design received a word with a code violation: %08x k %b", now_us(), rx_data, rx_k);
    if (log_events > 0 && tx_valid && tx_ready && tx_k[0] && tx_data[7:0] == 8'hDC)
      $display("%0.3f us: design sends NACK(%0d)", now_us(), tx_data[15:8]);
    if (log_events > 0 && tx_valid && tx_ready && tx_k[0] && tx_data[7:0] == 8'hFB)
      $display("%0.3f us: design sends INIT(%0d) flags %b", now_us(), tx_data[15:8], tx_data[23:16]);
    if (log_events > 1 && tx_valid && tx_ready && tx_k[0] && tx_data[7:0] == 8'h9C)
      $display("%0.3f us: design sends ACK(%0d)", now_us(), tx_data[15:8]);
    if (log_events > 1 && rx_valid && rx_k[0] && rx_data[7:0] == 8'h7C)
      $display("%0.3f us: design receives EDF(%0d)%s", now_us(), rx_data[15:8], rx_error ? " with a violation" : "");
  end

  // switch side rules
  int reset_cycles_seen = 0;
  logic sys_rst_last = 1'b0;

  // sys_rst is asserted between edges by the external reset, so vc_ready can only fall at the next one
  always @(posedge sys_clk) begin
    if (sys_rst && sys_rst_last && vc_ready)
      monitor_error("vc_ready while sys_rst is asserted");
    if (vc_rd && !vc_ready)
      monitor_error("vc_rd while vc_ready is low");
    sys_rst_last <= sys_rst;
    reset_cycles_seen <= word_rst ? reset_cycles_seen + 1 : 0;
    if (reset_cycles_seen >= 6 && vc_ready)
      monitor_error("vc_ready still high six sys_clk cycles into a port reset");
    for (int vc = 0; vc < 8; vc++)
      if (vc_avail[11 * vc +: 11] > 11'd1024)
        monitor_error($sformatf("vc_avail of VC %0d is %0d", vc, vc_avail[11 * vc +: 11]));
  end

  // switch-side reader
  real    trace_from = 1e9;
  real    trace_to = 0.0;
  real    read_rate = 0.0;
  bit     read_stop = 1'b0;
  bit [7:0] read_stop_vcs = '0;
  real    read_tokens = 0.0;
  longint delivered [8] = '{default: 0};
  int unsigned next_index [8] = '{default: 0};
  longint mismatches = 0;
  longint repeats = 0;
  longint words_lost = 0;
  longint lost [8] = '{default: 0};
  bit     gaps_allowed = 1'b0;
  int     plant_vc = -1;
  int unsigned plant_index = 0;
  logic [2:0] issued_vc [2];
  logic       issued [2] = '{default: 1'b0};
  int     read_pointer = 0;
  logic   vc_ready_last = 1'b0;
  int     first_cycle_reads = 0;

  function automatic bit [31:0] expected_word(int vc, int unsigned index);
    bit [31:0] word;
    word = stream_word(RX_STREAM_BASE + vc, index);
    if (vc == plant_vc && index == plant_index)
      word ^= 32'h0000_0100;
    return word;
  endfunction

  // a word that is not the next one is placed in the stream to tell a loss from a repeat
  task automatic classify(int vc, bit [31:0] word);
    int unsigned index;
    int found;
    found = 0;
    index = next_index[vc];
    for (int step = 1; step <= 8192 && found == 0; step++) begin
      if (stream_word(RX_STREAM_BASE + vc, index + step) == word)
        found = step;
      else if (index >= step && stream_word(RX_STREAM_BASE + vc, index - step) == word)
        found = -step;
    end
    if (found > 0 && gaps_allowed) begin
      words_lost += longint'(found);
      lost[vc] += longint'(found);
      $display("%0.3f us: VC %0d skips %0d words from index %0d", now_us(), vc, found, index);
      next_index[vc] = index + found + 1;
      return;
    end
    if (found < 0)
      repeats++;
    else
      mismatches++;
    if (mismatches + repeats <= 10)
      $display("%0.3f us: FAIL VC %0d word %0d is %08x, expected %08x (%s)", now_us(), vc, index, word,
               expected_word(vc, index),
               found > 0 ? $sformatf("word %0d, %0d ahead", index + found, found) :
               found < 0 ? $sformatf("word %0d, a repeat", index + found) : "not in the stream");
    if (found > 0)
      next_index[vc] = index + found + 1;
    else if (found == 0)
      next_index[vc] = index + 1;
  endtask

  // sampled and driven at the falling edge, like a switch that decides in the cycle from registered outputs
  always @(negedge sys_clk) begin
    int available;
    bit chosen;

    // read data, two cycles after the read
    issued[1] = issued[0];
    issued_vc[1] = issued_vc[0];
    issued[0] = vc_rd;
    issued_vc[0] = vc_rd_vc;
    if ($realtime >= trace_from * 1000.0 && $realtime <= trace_to * 1000.0)
      $display("%0.3f us: sys rd %0d vc %0d valid %0d data %08x ready %0d avail %0d %0d %0d", now_us(), vc_rd,
               vc_rd_vc, vc_rd_valid, vc_rd_data, vc_ready, vc_avail[11 * 2 +: 11], vc_avail[11 * 6 +: 11],
               vc_avail[11 * 0 +: 11]);
    if (vc_rd_valid != issued[1])
      monitor_error($sformatf("vc_rd_valid is %0d, two cycles after a vc_rd of %0d", vc_rd_valid, issued[1]));
    if (vc_rd_valid && issued[1]) begin
      if (vc_rd_data == expected_word(int'(issued_vc[1]), next_index[issued_vc[1]])) begin
        next_index[issued_vc[1]]++;
      end else begin
        classify(int'(issued_vc[1]), vc_rd_data);
      end
      delivered[issued_vc[1]]++;
    end

    // next read
    chosen = 0;
    if (read_rate > 0.0)
      read_tokens = read_tokens + read_rate / 100.0 > 2.0 ? 2.0 : read_tokens + read_rate / 100.0;
    if (vc_ready && !read_stop && (read_rate == 0.0 || read_tokens >= 1.0))
      for (int step = 0; step < 8 && !chosen; step++) begin
        int vc;
        vc = (read_pointer + step) % 8;
        available = int'(vc_avail[11 * vc +: 11]);
        if (available > 0 && !read_stop_vcs[vc]) begin
          chosen = 1;
          read_pointer = vc + 1;
          vc_rd_vc <= 3'(vc);
          if (read_rate > 0.0)
            read_tokens -= 1.0;
        end
      end
    if (chosen && vc_ready && !vc_ready_last)
      first_cycle_reads++;
    vc_ready_last <= vc_ready;
    vc_rd <= chosen;
  end

  // transmit source on the data link's src port
  int     source_lengths [8] = '{256, 1, 37, 256, 100, 2, 255, 64};
  longint source_total [8] = '{default: 0};
  longint source_sent [8] = '{default: 0};
  bit     source_on = 1'b0;
  int     source_vc = 0;
  int     source_left = 0;
  longint source_frames = 0;

  always @(posedge word_clk) begin
    bit start;
    if (src_valid && src_ready) begin
      source_sent[src_vc]++;
      source_left--;
      if (source_left == 0) begin
        src_valid <= 1'b0;
        source_frames++;
      end else begin
        src_data <= stream_word(TX_STREAM_BASE + int'(src_vc), 32'(source_sent[src_vc]));
        src_last <= source_left == 1;
      end
    end
    if (word_rst && src_valid && source_left != int'(src_length)) begin
      // a frame cut by a port reset is offered again from its first word
      source_sent[src_vc] -= longint'(int'(src_length)) - longint'(source_left);
      src_valid <= 1'b0;
    end
    start = 0;
    if (source_on && (!src_valid || word_rst) && !start)
      for (int step = 1; step <= 8 && !start; step++) begin
        int vc;
        int length;
        vc = (source_vc + step) % 8;
        length = source_lengths[vc];
        if (source_total[vc] - source_sent[vc] < longint'(length))
          length = int'(source_total[vc] - source_sent[vc]);
        if (length > 0) begin
          start = 1;
          source_vc = vc;
          source_left = length;
          src_valid <= 1'b1;
          src_vc <= 3'(vc);
          src_length <= 9'(length);
          src_data <= stream_word(TX_STREAM_BASE + vc, 32'(source_sent[vc]));
          src_last <= length == 1;
        end
      end
  end

  // EDF arrivals, and port resets timed from them
  longint edf_count = 0;
  int     reset_offset = -1;
  int     reset_countdown = 0;
  int     reset_hold = 0;
  bit     reset_armed = 1'b0;
  longint ack_words_seen = 0;
  longint timed_resets = 0;
  bit     ack_before_reset = 1'b0;
  int     edf_seq = 0;
  int     edfs_to_reset = 0;
  int     init_after_reset = -1;
  int     design_expected = -1;

  always @(posedge word_clk) begin
    if (rx_valid && rx_k[0] && rx_data[7:0] == 8'h7C) begin
      edf_count++;
      // only an EDF that the design will accept can show the commit cycle
      if (reset_armed && int'(rx_data[15:8]) == design_expected) begin
        reset_armed = 1'b0;
        reset_countdown = reset_offset;
        ack_before_reset = 1'b0;
        edf_seq = int'(rx_data[15:8]);
        edfs_to_reset = 1;
        init_after_reset = -1;
      end else if (reset_countdown > 0) begin
        edfs_to_reset++;
      end
    end
    if (tx_valid && tx_ready && tx_k[0] && (tx_data[7:0] == 8'h9C || tx_data[7:0] == 8'hFB))
      design_expected = int'(tx_data[15:8]);
    if (tx_valid && tx_ready && tx_k[0] && tx_data[7:0] == 8'h9C) begin
      ack_words_seen++;
      if (reset_countdown > 0)
        ack_before_reset = 1'b1;
    end
    if (tx_valid && tx_ready && tx_k[0] && tx_data[7:0] == 8'hFB && init_after_reset < 0 && timed_resets > 0 &&
        reset_hold == 0 && reset_countdown == 0)
      init_after_reset = int'(tx_data[15:8]);
    if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        timed_reset <= 1'b1;
        reset_hold = 16;
        timed_resets++;
      end
    end else if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0)
        timed_reset <= 1'b0;
    end
  end

  // bit errors on the design's lanes, each a 2 ns pulse that covers one sample of the partner
  int     flips_left = 0;
  int     flip_gap = 0;
  int     flip_lane = 0;

  real    flip_times [$];

  task automatic wire_flip(int lane);
    #40.37;
    flip_times.push_back($realtime);
    wire_error[lane] = 1'b1;
    #2.0;
    wire_error[lane] = 1'b0;
  endtask

  // placed about five word clocks after a data word is taken, inside the same frame
  always @(posedge word_clk) begin
    if (flip_gap > 0)
      flip_gap--;
    if (flips_left > 0 && flip_gap == 0 && tx_valid && tx_ready && tx_k == 4'h0) begin
      flips_left--;
      flip_gap = 750;
      flip_lane = (flip_lane + 1) % 4;
      fork
        wire_flip(flip_lane);
      join_none
    end
  end

  // helpers
  real limit_us = 3000.0;
  real reset_release = 0.0;

  task automatic wait_link_up(real timeout_us, string label);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (!(link_up && partner_link_up(partner.handle) != 0) && $realtime < deadline)
      #100;
    check(link_up && partner_link_up(partner.handle) != 0, {label, ": link up at both ends"});
  endtask

  task automatic start_sources(bit [7:0] vcs, longint words, real rate);
    for (int vc = 0; vc < 8; vc++)
      if (vcs[vc])
        partner_source(partner.handle, vc, 1, rate, source_lengths[(vc + 3) % 8], 0.0, words);
  endtask

  function automatic longint partner_total(int vc);
    return partner_vc_count(partner.handle, vc, "words_total");
  endfunction

  function automatic bit all_delivered();
    for (int vc = 0; vc < 8; vc++)
      if (delivered[vc] + lost[vc] < partner_total(vc))
        return 0;
    for (int vc = 0; vc < 8; vc++)
      if (source_sent[vc] < source_total[vc] ||
          partner_vc_count(partner.handle, vc, "words_delivered") < source_total[vc])
        return 0;
    return partner_sources_done(partner.handle) != 0;
  endfunction

  task automatic wait_delivered(string label);
    real deadline;
    deadline = limit_us * 1000.0;
    while (!all_delivered() && $realtime < deadline)
      #500;
    check(all_delivered(), $sformatf("%s: every word delivered by %0.0f us", label, limit_us));
    #2000;
  endtask

  // words of frames that the design committed and whose ACK a cold reset of the partner cleared
  longint acknowledgments_lost [8] = '{default: 0};

  task automatic final_checks(string label);
    longint total_lost;
    total_lost = 0;
    for (int vc = 0; vc < 8; vc++) begin
      check(delivered[vc] + lost[vc] == partner_total(vc),
            $sformatf("%s: VC %0d read %0d and skipped %0d words of %0d", label, vc, delivered[vc], lost[vc],
                      partner_total(vc)));
      if (!gaps_allowed)
        check(partner_vc_count(partner.handle, vc, "words_acknowledged") + acknowledgments_lost[vc] ==
              partner_total(vc),
              $sformatf("%s: VC %0d acknowledged %0d words of %0d, %0d acknowledgments lost in a reset", label, vc,
                        partner_vc_count(partner.handle, vc, "words_acknowledged"), partner_total(vc),
                        acknowledgments_lost[vc]));
      check(partner_vc_count(partner.handle, vc, "words_delivered") == source_total[vc] &&
            partner_vc_count(partner.handle, vc, "mismatches") == 0,
            $sformatf("%s: partner VC %0d took %0d of %0d source words, %0d mismatches", label, vc,
                      partner_vc_count(partner.handle, vc, "words_delivered"), source_total[vc],
                      partner_vc_count(partner.handle, vc, "mismatches")));
    end
    check(mismatches == 0, $sformatf("%s: %0d words read out of order or corrupted", label, mismatches));
    check(repeats == 0, $sformatf("%s: %0d words read twice", label, repeats));
    check(monitor_errors == 0, $sformatf("%s: %0d interface rule violations", label, monitor_errors));
    check(link_up && partner_link_up(partner.handle) != 0, {label, ": link up at both ends at the end"});
    check(partner_count(partner.handle, "grants_ignored") == 0,
          $sformatf("%s: partner ignored %0d GRANTs", label, partner_count(partner.handle, "grants_ignored")));
    check(partner_count(partner.handle, "out_of_window") == 0,
          $sformatf("%s: %0d values outside the partner's window", label, partner_count(partner.handle, "out_of_window")));
    // the partner may log a word that a bit error turned into another valid symbol
    begin
      int caused;
      int others;
      caused = 0;
      others = 0;
      for (int index = 0; index < partner_error_count(partner.handle); index++) begin
        real logged;
        bit near;
        near = 0;
        void'($sscanf(partner_error_text(partner.handle, index), "%f", logged));
        foreach (flip_times[flip])
          if (logged >= flip_times[flip] && logged < flip_times[flip] + 1000.0)
            near = 1;
        if (near)
          caused++;
        else
          others++;
        if (index < 10)
          $display("partner: %s%s", partner_error_text(partner.handle, index), near ? " (after a bit error)" : "");
      end
      if (caused > 0)
        figure("partner protocol errors within 1 us after an injected bit error", $sformatf("%0d", caused));
      check(others == 0, $sformatf("%s: partner logged %0d protocol errors", label, others));
    end
  endtask

  function automatic void report_design();
    figure("design frames_rx, frames_tx", $sformatf("%0d, %0d", frames_rx, frames_tx));
    figure("design crc_errors, nack_tx, nack_rx, resent", $sformatf("%0d, %0d, %0d, %0d", crc_errors, nack_tx,
           nack_rx, resent));
    figure("design ack_timeouts, protocol_errors, retrains", $sformatf("%0d, %0d, %0d", ack_timeouts,
           protocol_errors, retrains));
  endfunction

  // tests
  task automatic test_bring_up();
    real up_time;
    longint inits_at_up;
    wait_link_up(limit_us, "bring_up");
    up_time = $realtime - reset_release;
    figure("time to link up", $sformatf("%0.1f us after reset release (TAP_SYMBOLS %0d)", up_time / 1000.0,
           `TAP_SYMBOLS));
    figure("lane taps", $sformatf("%0d %0d %0d %0d", lane_taps[6:0], lane_taps[13:7], lane_taps[20:14],
           lane_taps[27:21]));
    check(lane_up && clock_present && lane_trained == 4'hF && train_state == 3'd7,
          "bring_up: lanes trained, forwarded clock present");
    check(init_state == 4'd3, $sformatf("bring_up: init_state %0d", init_state));
    check(partner_count(partner.handle, "inits_received") > 0 && partner_count(partner.handle, "inits_sent") > 0,
          "bring_up: INIT exchanged");
    check(partner_count(partner.handle, "link_ups") == 1,
          $sformatf("bring_up: partner link ups %0d", partner_count(partner.handle, "link_ups")));
    // INIT runs every 64 cycles until the link is up, and only answers after
    inits_at_up = partner_count(partner.handle, "inits_received");
    #20000;
    check(partner_count(partner.handle, "link_downs") == 0, "bring_up: link stays up for 20 us");
    check(partner_count(partner.handle, "inits_received") - inits_at_up <= 20,
          $sformatf("bring_up: %0d INITs received after link up",
                    partner_count(partner.handle, "inits_received") - inits_at_up));
    final_checks("bring_up");
  endtask

  task automatic test_traffic();
    longint words;
    longint start_words;
    longint end_words;
    real start_time;
    real end_time;
    real mbytes;
    longint total_delivered;
    words = 2048;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, "traffic");

    // mixed frame lengths
    start_sources(8'hFF, words, 0.0);
    wait_delivered("traffic mixed");

    // rate with full frames, measured between a quarter and seven eighths of the words
    for (int vc = 0; vc < 8; vc++)
      source_lengths[(vc + 3) % 8] = 256;
    total_delivered = 0;
    for (int vc = 0; vc < 8; vc++)
      total_delivered += delivered[vc];
    start_words = total_delivered + 8 * words / 4;
    end_words = total_delivered + 8 * words * 7 / 8;
    for (int vc = 0; vc < 8; vc++)
      partner_source(partner.handle, vc, 1, 0.0, 256, 0.0, partner_total(vc) + words);
    start_time = -1.0;
    end_time = -1.0;
    while (end_time < 0.0 && $realtime < limit_us * 1000.0) begin
      #20;
      total_delivered = 0;
      for (int vc = 0; vc < 8; vc++)
        total_delivered += delivered[vc];
      if (start_time < 0.0 && total_delivered >= start_words)
        start_time = $realtime;
      if (end_time < 0.0 && total_delivered >= end_words)
        end_time = $realtime;
    end
    mbytes = real'(end_words - start_words) * 4.0 / ((end_time - start_time) / 1000.0);
    figure("payload rate", $sformatf("%0.2f words/us, %0.1f MB/s (budget 196.8 MB/s)", mbytes / 4.0, mbytes));
    check(start_time > 0.0 && end_time > start_time && mbytes >= 196.0,
          $sformatf("traffic: payload rate %0.1f MB/s against 196 MB/s", mbytes));
    wait_delivered("traffic full frames");
    report_design();
    check(crc_errors == 0 && nack_tx == 0 && partner_count(partner.handle, "frames_resent") == 0,
          "traffic: no CRC error, NACK or resend on a clean link");
    final_checks("traffic");
  endtask

  task automatic test_lane_errors();
    longint words;
    longint first_word;
    int errors;
    words = 3000;
    errors = 24;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, "lane_errors");

    // one bit error in an idle word, which is an ALIGN or a control word
    #5000;
    first_word = longint'(($realtime - 5.0) / WORD_NS);
    partner_error_word(partner.handle, 2, first_word + 100);
    #10000;
    check(retrains == 0 && lane_up, $sformatf("lane_errors: one bit error on an idle link, %0d retrains", retrains));
    wait_link_up(limit_us, "lane_errors, before traffic");

    start_sources(8'hFF, words, 0.0);
    for (int vc = 0; vc < 8; vc++) begin
      source_total[vc] = words / 2;
      source_lengths[vc] = 256;
      partner_check(partner.handle, vc, 1, TX_STREAM_BASE + vc, 0);
    end
    source_on = 1'b1;
    #5000;

    // one error every 6 us each way, so no window of 256 words sees two
    first_word = longint'(($realtime - 5.0) / WORD_NS);
    for (int index = 0; index < errors; index++)
      partner_error_word(partner.handle, index % 4, first_word + 200 + 300 * index);
    flips_left = errors;
    wait_delivered("lane_errors");
    report_design();
    figure("partner bit errors injected, NACKs sent, NACKs received, frames resent",
           $sformatf("%0d, %0d, %0d, %0d", partner_count(partner.handle, "bit_errors_injected"),
                     partner_count(partner.handle, "nacks_sent"), partner_count(partner.handle, "nacks_received"),
                     partner_count(partner.handle, "frames_resent")));
    check(nack_tx > 0 && partner_count(partner.handle, "nacks_received") > 0 &&
          partner_count(partner.handle, "frames_resent") > 0, "lane_errors: design NACKs, partner resends");
    check(nack_rx > 0 && resent > 0 && partner_count(partner.handle, "nacks_sent") > 0,
          "lane_errors: partner NACKs, design resends");
    final_checks("lane_errors");
  endtask

  task automatic test_credit();
    longint waits_before;
    longint waits_after;
    longint stalled [8];
    longint words;
    words = 3000;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, "credit");
    read_stop = 1'b1;
    partner_source(partner.handle, 1, 1, 0.0, 64, 0.0, words);
    partner_source(partner.handle, 6, 1, 0.0, 256, 0.0, words);
    waits_before = partner_count(partner.handle, "credit_waits");
    #60000;
    for (int vc = 0; vc < 8; vc++)
      stalled[vc] = partner_vc_count(partner.handle, vc, "words_sent");
    #20000;
    waits_after = partner_count(partner.handle, "credit_waits");
    figure("words sent on VC 1 and 6 with the reader stopped", $sformatf("%0d, %0d", stalled[1], stalled[6]));
    check(partner_vc_count(partner.handle, 1, "words_sent") == stalled[1] &&
          partner_vc_count(partner.handle, 6, "words_sent") == stalled[6], "credit: partner stopped sending");
    check(stalled[1] <= 1024 && stalled[6] <= 1024 && stalled[1] >= 960 && stalled[6] >= 768,
          "credit: no more than the 1,024-word buffer sent, and most of it");
    check(waits_after > waits_before, "credit: partner waited for credit");
    check(partner_vc_count(partner.handle, 1, "credit") >= 0 && partner_vc_count(partner.handle, 6, "credit") >= 0,
          "credit: partner credit never negative");
    check(longint'(vc_avail[11 * 1 +: 11]) == stalled[1] && longint'(vc_avail[11 * 6 +: 11]) == stalled[6],
          $sformatf("credit: vc_avail %0d and %0d hold every word sent", vc_avail[11 * 1 +: 11],
                    vc_avail[11 * 6 +: 11]));
    read_stop = 1'b0;
    wait_delivered("credit");
    report_design();
    check(nack_tx == 0 && crc_errors == 0, "credit: no frame refused for lack of room");
    final_checks("credit");
  endtask

  task automatic test_clock_drop();
    longint words;
    real returned;
    longint delivered_at_drop;
    real drop_us;
    bit lost_seen;
    words = 3000;
    drop_us = 20.0;
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("drop_us=%f", drop_us));
    wait_link_up(limit_us, "clock_drop");
    start_sources(8'hFF, words, 0.0);
    for (int vc = 0; vc < 8; vc++) begin
      source_total[vc] = words / 4;
      partner_check(partner.handle, vc, 1, TX_STREAM_BASE + vc, 0);
    end
    source_on = 1'b1;
    #15000;
    partner.drop_clock(drop_us * 1000.0, 0);
    lost_seen = 0;
    for (int step = 0; step < int'(drop_us * 10.0); step++) begin
      #100;
      if (!clock_present && !lane_up && !link_up)
        lost_seen = 1;
    end
    check(lost_seen, "clock_drop: clock loss seen, lanes and link down");
    returned = $realtime;
    wait_link_up(limit_us, "clock_drop, after the drop");
    figure("link up again", $sformatf("%0.1f us after the clock returned", ($realtime - returned) / 1000.0));
    wait_delivered("clock_drop");
    report_design();
    check(partner_count(partner.handle, "link_ups") >= 2, "clock_drop: partner came up again");
    final_checks("clock_drop");
  endtask

  // A reset that blocks the commit is followed by an INIT that still expects the frame's SEQ. After the commit
  // the INIT expects a later SEQ, so the frame is a repeat, and frames whose EDF came before the reset can have
  // committed as well.
  task automatic test_port_reset(int offsets [$], string label);
    longint words;
    longint ups;
    int committed [$];
    int pending_acks;
    int ahead;
    pending_acks = 0;
    words = 4000;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, label);
    start_sources(8'hFF, words, 0.0);
    for (int vc = 0; vc < 8; vc++) begin
      source_total[vc] = 512;
      partner_check(partner.handle, vc, 1, TX_STREAM_BASE + vc, 0);
    end
    source_on = 1'b1;
    foreach (offsets[index]) begin
      #(3000 + 700 * index);
      ups = partner_count(partner.handle, "link_ups");
      reset_offset = offsets[index];
      reset_armed = 1'b1;
      wait (!reset_armed && reset_countdown == 0);
      wait (!link_up);
      wait_link_up(limit_us, $sformatf("%s, offset %0d", label, offsets[index]));
      check(partner_count(partner.handle, "link_ups") > ups, $sformatf("%s: partner came up again", label));
      $display("%0.3f us: port reset %0d cycles after EDF(%0d), %0d EDFs up to it, ACK %s before it, INIT(%0d) after it",
               now_us(), offsets[index], edf_seq, edfs_to_reset, ack_before_reset ? "sent" : "not sent",
               init_after_reset);
      ahead = (init_after_reset - edf_seq + 256) % 256;
      check(init_after_reset >= 0 && ahead <= edfs_to_reset,
            $sformatf("%s, offset %0d: INIT(%0d) after EDF(%0d) expects no frame whose EDF came after the reset",
                      label, offsets[index], init_after_reset, edf_seq));
      committed.push_back(int'(init_after_reset >= 0 && ahead >= 1 && ahead <= edfs_to_reset));
      if (committed[index] == 1 && !ack_before_reset)
        pending_acks++;
    end
    if (label == "port_reset_ack")
      check(pending_acks > 0, $sformatf("%s: %0d resets with the frame committed and its ACK pending", label,
            pending_acks));
    else
      check(committed.size() > 0 && committed[0] == 0 && committed[committed.size() - 1] == 1,
            $sformatf("%s: resets on both sides of the commit cycle", label));
    wait_delivered(label);
    report_design();
    figure("timed port resets", $sformatf("%0d", timed_resets));
    figure("partner frames resent", $sformatf("%0d", partner_count(partner.handle, "frames_resent")));
    figure("reads in the first cycle of vc_ready", $sformatf("%0d", first_cycle_reads));
    final_checks(label);
  endtask

  // a register reset through the top level's synchronizer, held as long as two register writes apart
  task automatic test_port_reset_register();
    longint words;
    longint far_retrains;
    bit ready_dropped;
    words = 3000;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, "port_reset_register");
    start_sources(8'hFF, words, 0.0);
    for (int vc = 0; vc < 8; vc++) begin
      source_total[vc] = 512;
      partner_check(partner.handle, vc, 1, TX_STREAM_BASE + vc, 0);
    end
    source_on = 1'b1;
    #10000;
    far_retrains = partner_count(partner.handle, "retrains");
    soft_reset[PORT] = 1'b1;
    ready_dropped = 0;
    for (int step = 0; step < 20; step++) begin
      #100;
      if (!vc_ready && word_rst)
        ready_dropped = 1;
    end
    soft_reset[PORT] = 1'b0;
    check(ready_dropped, "port_reset_register: vc_ready low during the port reset");
    wait (!word_rst);
    wait_link_up(limit_us, "port_reset_register, after the reset");
    wait_delivered("port_reset_register");
    report_design();
    figure("partner retrains after the port reset", $sformatf("%0d",
           partner_count(partner.handle, "retrains") - far_retrains));
    figure("reads in the first cycle of vc_ready", $sformatf("%0d", first_cycle_reads));
    check(partner_count(partner.handle, "retrains") == far_retrains,
          "port_reset_register: far end keeps its lanes through a port reset");
    final_checks("port_reset_register");
  endtask

  task automatic test_cold_reset();
    longint words;
    longint lost_frames;
    longint acknowledged;
    longint read_at_reset;
    longint acknowledged_vc [8];
    longint read_vc [8];
    words = 4000;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, "cold_reset");
    start_sources(8'hFF, words, 0.0);
    #20000;
    acknowledged = 0;
    read_at_reset = 0;
    for (int vc = 0; vc < 8; vc++) begin
      acknowledged += partner_vc_count(partner.handle, vc, "words_acknowledged");
      read_at_reset += delivered[vc];
    end
    gaps_allowed = 1'b1;
    reset_n = 1'b0;
    for (int vc = 0; vc < 8; vc++)
      acknowledged_vc[vc] = partner_vc_count(partner.handle, vc, "words_acknowledged");
    wait (!vc_ready);
    #100;
    for (int vc = 0; vc < 8; vc++)
      read_vc[vc] = delivered[vc];
    #900;
    reset_n = 1'b1;
    wait_link_up(limit_us, "cold_reset, after the reset");
    wait_delivered("cold_reset");
    figure("reads in the first cycle of vc_ready", $sformatf("%0d", first_cycle_reads));
    lost_frames = partner_count(partner.handle, "frames_lost");
    report_design();
    figure("words acknowledged and read at the reset", $sformatf("%0d, %0d", acknowledged, read_at_reset));
    figure("frames lost at the partner, words skipped by the reader", $sformatf("%0d, %0d", lost_frames, words_lost));
    check(partner_count(partner.handle, "cold_starts") >= 2, "cold_reset: partner made a cold start");

    // the external reset clears the VC buffers, so their acknowledged words go with the unacknowledged frames
    for (int vc = 0; vc < 8; vc++)
      check(lost[vc] == partner_total(vc) - partner_vc_count(partner.handle, vc, "words_acknowledged") +
                        acknowledged_vc[vc] - read_vc[vc],
            $sformatf("cold_reset: VC %0d skipped %0d words, %0d unacknowledged and %0d in its buffer", vc, lost[vc],
                      partner_total(vc) - partner_vc_count(partner.handle, vc, "words_acknowledged"),
                      acknowledged_vc[vc] - read_vc[vc]));
    begin
      longint total;
      longint read_total;
      total = 0;
      read_total = 0;
      for (int vc = 0; vc < 8; vc++) begin
        total += partner_total(vc);
        read_total += delivered[vc];
      end
      check(read_total + words_lost == total, $sformatf("cold_reset: %0d read and %0d skipped of %0d words",
            read_total, words_lost, total));
    end
    final_checks("cold_reset");
  endtask

  // the far end's restart as the Link layer specification, section Link initialization, and Data link
  // transmitter, section Initialization, describe it: the partner loses its retained state while both ends are
  // up, sends one INIT with COLD, is taken up by the design's next two INITs and answers the third
  function automatic bit first_grants_seen();
    for (int vc = 0; vc < 8; vc++)
      if (partner_vc_count(partner.handle, vc, "first_grant") < 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_both_up_after(longint design_ups, real deadline_us);
    while (!(link_up && partner_link_up(partner.handle) != 0 && design_ups_seen > design_ups) &&
           $realtime < deadline_us * 1000.0)
      #100;
  endtask

  task automatic test_cold_restart_up();
    int sent_mark;
    int with_cold;
    int without_cold;
    real entry_time;
    longint frames_before;
    longint errors_before;
    longint inits_before;
    longint answers_before;
    longint ups_before;
    longint words;
    real restart_time;
    words = 2000;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, "cold_restart_up");

    // 2,000 words on VC 3 in frames of 112, all read and acknowledged
    partner_source(partner.handle, 3, 1, 0.0, 112, 0.0, words);
    while (!(partner_vc_count(partner.handle, 3, "words_acknowledged") == words && delivered[3] == words) &&
           $realtime < limit_us * 1000.0)
      #500;
    #2000;
    frames_before = longint'(frames_rx);
    errors_before = longint'(protocol_errors);
    figure("design frames_rx and GRANT of VC 3 before the restart", $sformatf("%0d, %0d", frames_before,
           16 + words / 64));
    check(frames_before == (words + 111) / 112, $sformatf("cold_restart_up: design accepted %0d frames before the restart",
          frames_before));

    // the restart, with the next words of the stream behind it
    sent_mark = inits_sent.size();
    inits_before = partner_count(partner.handle, "inits_sent");
    answers_before = partner_count(partner.handle, "init_answers");
    ups_before = design_ups_seen;
    restart_time = $realtime;
    partner.cold_restart(1000.0);
    partner_add_words(partner.handle, 3, 1000);
    partner_source(partner.handle, 5, 1, 0.0, 64, 0.0, 500);
    if (limit_us > now_us() + 400.0)
      limit_us = now_us() + 400.0;
    wait_both_up_after(ups_before, limit_us);
    check(link_up && partner_link_up(partner.handle) != 0 && design_ups_seen > ups_before,
          "cold_restart_up: both ends up again");
    figure("link up again", $sformatf("%0.2f us after the restart", ($realtime - restart_time) / 1000.0));

    // every INIT of the design until its entry carries SEEN and the COLD that it keeps from the partner
    entry_time = $realtime;
    foreach (design_up_times[index])
      if (design_up_times[index] > restart_time && design_up_times[index] < entry_time)
        entry_time = design_up_times[index];
    with_cold = 0;
    without_cold = 0;
    foreach (inits_sent[index])
      if (index >= sent_mark && inits_sent[index].time_ns < entry_time) begin
        if (inits_sent[index].flags == 3)
          with_cold++;
        else
          without_cold++;
      end
    check(with_cold > 0 && without_cold == 0,
          $sformatf("cold_restart_up: %0d of the design's %0d INITs before its entry carry SEEN and COLD", with_cold,
                    with_cold + without_cold));
    check(partner_count(partner.handle, "inits_sent") - inits_before == 2 &&
          partner_count(partner.handle, "init_answers") - answers_before == 1,
          $sformatf("cold_restart_up: partner sent %0d INITs, %0d of them answers, after the restart",
                    partner_count(partner.handle, "inits_sent") - inits_before,
                    partner_count(partner.handle, "init_answers") - answers_before));

    // first FCT of every VC after the cold start
    while (!first_grants_seen() && $realtime < limit_us * 1000.0)
      #100;
    for (int vc = 0; vc < 8; vc++)
      check(partner_vc_count(partner.handle, vc, "first_grant") == 16,
            $sformatf("cold_restart_up: first FCT of VC %0d after the restart carries GRANT %0d, expected 16", vc,
                      partner_vc_count(partner.handle, vc, "first_grant")));

    wait_delivered("cold_restart_up");
    report_design();
    check(longint'(frames_rx) > frames_before, $sformatf("cold_restart_up: design frames_rx %0d, %0d before the restart",
          frames_rx, frames_before));
    check(partner_count(partner.handle, "acks_out_of_window") == 0,
          $sformatf("cold_restart_up: %0d ACK or NACK values outside the partner's window",
                    partner_count(partner.handle, "acks_out_of_window")));
    check(longint'(protocol_errors) == errors_before,
          $sformatf("cold_restart_up: design protocol_errors %0d", protocol_errors));
    check(partner_count(partner.handle, "cold_starts") >= 2, "cold_restart_up: partner made its cold start");
    final_checks("cold_restart_up");
  endtask

  // The partner restarts cold with its usual INIT interval, so a second INIT with SEEN and COLD reaches the design
  // after it is up. A warm restart of the partner follows, and neither end reports COLD in that initialization.
  task automatic test_cold_restart_warm();
    longint ups_before;
    longint starts_before;
    wait_link_up(limit_us, "cold_restart_warm");
    start_sources(8'h28, 1000, 0.0);
    while (!(partner_sources_done(partner.handle) != 0 && delivered[3] + delivered[5] == 2000) &&
           $realtime < limit_us * 1000.0)
      #500;
    #2000;
    ups_before = design_ups_seen;
    partner.reset_link(1, 1000.0);
    partner_add_words(partner.handle, 3, 1000);
    if (limit_us > now_us() + 600.0)
      limit_us = now_us() + 600.0;
    wait_both_up_after(ups_before, limit_us);
    check(link_up && partner_link_up(partner.handle) != 0, "cold_restart_warm: both ends up after the cold reset");
    while (!(partner_sources_done(partner.handle) != 0 && delivered[3] == 2000) && $realtime < limit_us * 1000.0)
      #500;
    #2000;
    figure("INITs with SEEN and COLD received by the design while up", $sformatf("%0d", cold_inits_while_up));
    check(cold_inits_while_up > 0, "cold_restart_warm: an INIT with SEEN and COLD reached the design while up");

    ups_before = design_ups_seen;
    starts_before = partner_count(partner.handle, "cold_starts");
    partner.reset_link(0, 1000.0);
    partner_add_words(partner.handle, 3, 1000);
    partner_add_words(partner.handle, 5, 1000);
    wait_both_up_after(ups_before, limit_us);
    check(link_up && partner_link_up(partner.handle) != 0, "cold_restart_warm: both ends up after the warm reset");
    check(partner_count(partner.handle, "cold_starts") == starts_before,
          "cold_restart_warm: partner went up warm after its warm reset");
    wait_delivered("cold_restart_warm");
    report_design();
    check(partner_count(partner.handle, "acks_out_of_window") == 0,
          $sformatf("cold_restart_warm: %0d ACK or NACK values outside the partner's window",
                    partner_count(partner.handle, "acks_out_of_window")));
    final_checks("cold_restart_warm");
  endtask

  // INIT flags as text for the log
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
      $display("%0.3f us: design receives INIT(%0d), flags%s", inits_received[index].time_ns / 1000.0,
               inits_received[index].expected, flags_text(inits_received[index].flags));
    for (int index = sent_from; index < inits_sent.size() && index < sent_from + limit; index++)
      $display("%0.3f us: design sends INIT(%0d), flags%s", inits_sent[index].time_ns / 1000.0,
               inits_sent[index].expected, flags_text(inits_sent[index].flags));
  endfunction

  function automatic bit design_down_between(real from_ns, real to_ns);
    foreach (design_down_times[index])
      if (design_down_times[index] > from_ns && design_down_times[index] < to_ns)
        return 1;
    return 0;
  endfunction

  function automatic bit design_up_between(real from_ns, real to_ns);
    foreach (design_up_times[index])
      if (design_up_times[index] > from_ns && design_up_times[index] < to_ns)
        return 1;
    return 0;
  endfunction

  // VC 3 from the partner in frames of 144 words, until every word is read and the design offers GRANT for all
  task automatic record_vc3(longint words, string label);
    int grant;
    grant = 16 + int'(words / 64);
    partner_source(partner.handle, 3, 1, 0.0, 144, 0.0, words);
    while (!(partner_vc_count(partner.handle, 3, "words_acknowledged") == words && delivered[3] == words &&
             fct_grant_sent[3] == grant) && $realtime < limit_us * 1000.0)
      #500;
    #2000;
    figure("design frames_rx and FCT GRANT of VC 3 after the first words", $sformatf("%0d, %0d", frames_rx,
           fct_grant_sent[3]));
    check(longint'(frames_rx) == (words + 143) / 144 && partner_sequence(partner.handle, "next_seq") == int'(frames_rx),
          $sformatf("%s: design accepted %0d frames, partner's next SEQ %0d", label, frames_rx,
                    partner_sequence(partner.handle, "next_seq")));
    check(fct_grant_sent[3] == grant, $sformatf("%s: design's FCT of VC 3 carries GRANT %0d, expected %0d", label,
          fct_grant_sent[3], grant));
  endtask

  // each VC's first GRANT while the partner stays in the link-up that its cold start began
  task automatic check_first_grants(string label, longint starts_before, real deadline_ns);
    int grant [8];
    longint ups;
    bit waiting;
    grant = '{default: -1};
    ups = partner_count(partner.handle, "link_ups");
    waiting = partner_count(partner.handle, "cold_starts") > starts_before;
    while (waiting && $realtime < deadline_ns) begin
      waiting = 0;
      for (int vc = 0; vc < 8; vc++) begin
        if (grant[vc] < 0)
          grant[vc] = int'(partner_vc_count(partner.handle, vc, "first_grant"));
        if (grant[vc] < 0)
          waiting = 1;
      end
      if (partner_count(partner.handle, "link_ups") != ups || partner_link_up(partner.handle) == 0)
        waiting = 0;
      if (waiting)
        #100;
    end
    for (int vc = 0; vc < 8; vc++)
      check(grant[vc] == 16, $sformatf("%s: first FCT of VC %0d after the cold start carries %s, expected GRANT 16",
            label, vc, grant[vc] < 0 ? "nothing (no FCT, or no cold start)" : $sformatf("GRANT %0d", grant[vc])));
  endtask

  // A warm initialization of the partner cut short by its external reset. The design goes up warm on the
  // partner's first INIT with SEEN and answers the second, and the reset falls between that INIT and the answer.
  // The partner takes the answer while down, so its COLD reaches the design only in an INIT with SEEN.
  task automatic test_warm_then_reset();
    longint words;
    longint frames_before;
    longint errors_before;
    longint starts_before;
    longint resets_before;
    longint beyond_before;
    int sent_mark;
    int received_mark;
    int seen [$];
    int after_answer;
    real partner_up_time;
    real deadline;
    words = 2000;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, "warm_then_reset");
    record_vc3(words, "warm_then_reset");
    frames_before = longint'(frames_rx);
    errors_before = longint'(protocol_errors);

    // warm reset, then a cold one of 20 ns after the second INIT with SEEN, with no INIT for 100 word periods
    starts_before = partner_count(partner.handle, "cold_starts");
    resets_before = partner_count(partner.handle, "cold_resets");
    beyond_before = partner_count(partner.handle, "grants_beyond_buffer");
    sent_mark = inits_sent.size();
    received_mark = inits_received.size();
    partner_reset_on_init(partner.handle, 1, 2, 1, 20.0, 100);
    partner.reset_link(0, 200.0);
    partner_add_words(partner.handle, 3, 300);
    if (limit_us > now_us() + 400.0)
      limit_us = now_us() + 400.0;
    deadline = $realtime + 100000.0;
    while (partner_count(partner.handle, "cold_resets") == resets_before && $realtime < deadline)
      #20;
    partner_reset_on_init(partner.handle, 0, 0, 0, 0.0, 0);
    check(partner_count(partner.handle, "cold_resets") > resets_before,
          "warm_then_reset: partner reset after its second INIT with SEEN");
    while (partner_link_up(partner.handle) == 0 && $realtime < deadline)
      #20;
    partner_up_time = $realtime;
    check(partner_link_up(partner.handle) != 0 && partner_count(partner.handle, "cold_starts") > starts_before &&
          partner_sequence(partner.handle, "next_seq") == 0 && partner_sequence(partner.handle, "expected") == 0,
          $sformatf("warm_then_reset: partner up with a cold start, SEQ %0d, expected %0d",
                    partner_sequence(partner.handle, "next_seq"), partner_sequence(partner.handle, "expected")));
    check_first_grants("warm_then_reset", starts_before, $realtime + 20000.0);
    #1000;
    show_inits(sent_mark, received_mark, 10);

    // sequence at the design's lanes
    foreach (inits_received[index])
      if (index >= received_mark && inits_received[index].flags == 1)
        seen.push_back(index);
    check(seen.size() > 0 && inits_received[received_mark].flags == 0 &&
          design_down_between(inits_received[received_mark].time_ns, inits_received[seen[0]].time_ns),
          "warm_then_reset: design left UP on the partner's INIT with SEEN and COLD clear");
    check(seen.size() >= 2 && seen[1] == seen[0] + 1 &&
          design_up_between(inits_received[seen[0]].time_ns, inits_received[seen[1]].time_ns),
          "warm_then_reset: design went up on the partner's first INIT with SEEN, before its second");
    after_answer = -1;
    if (seen.size() >= 2)
      foreach (inits_sent[index])
        if (index >= sent_mark && after_answer < 0 && inits_sent[index].time_ns > inits_received[seen[1]].time_ns)
          after_answer = index;
    check(after_answer >= 0 && inits_sent[after_answer].flags == 5 &&
          (seen[1] + 1 >= inits_received.size() || inits_sent[after_answer].time_ns <
           inits_received[seen[1] + 1].time_ns),
          "warm_then_reset: design answered the second INIT with SEEN and UP");
    check(seen.size() >= 2 && seen[1] + 1 < inits_received.size() && inits_received[seen[1] + 1].flags == 3,
          "warm_then_reset: partner's next INIT after its reset has SEEN and COLD");

    // cold start at both ends
    check(seen.size() >= 2 && seen[1] + 1 < inits_received.size() &&
          design_down_between(inits_received[seen[1] + 1].time_ns, partner_up_time),
          "warm_then_reset: design left UP on the INIT with SEEN and COLD, before the partner went up");
    while (!(link_up && partner_link_up(partner.handle) != 0) && $realtime < limit_us * 1000.0)
      #100;
    check(link_up && partner_link_up(partner.handle) != 0, "warm_then_reset: both ends up after the reset");
    check(partner_count(partner.handle, "grants_beyond_buffer") == beyond_before,
          $sformatf("warm_then_reset: %0d GRANTs more than 16 ahead of the partner's held GRANT",
                    partner_count(partner.handle, "grants_beyond_buffer") - beyond_before));

    wait_delivered("warm_then_reset");
    report_design();
    check(longint'(frames_rx) == frames_before + 3, $sformatf("warm_then_reset: design frames_rx %0d, %0d before",
          frames_rx, frames_before));
    check(longint'(protocol_errors) == errors_before,
          $sformatf("warm_then_reset: design protocol_errors %0d, %0d before", protocol_errors, errors_before));
    check(partner_count(partner.handle, "acks_out_of_window") == 0 &&
          partner_count(partner.handle, "window_restarts") == 0,
          $sformatf("warm_then_reset: %0d ACK or NACK values outside the partner's window, %0d partner restarts",
                    partner_count(partner.handle, "acks_out_of_window"),
                    partner_count(partner.handle, "window_restarts")));
    final_checks("warm_then_reset");
  endtask

  // An expected number of 64, outside the design's window, in an ACK, a NACK or the INIT that takes the design up.
  // With a NACK the design has five frames in its retry buffer, all committed by the partner and not acknowledged,
  // which the cold start discards.
  task automatic test_window_error(string kind, string label);
    longint words;
    longint frames_before;
    longint errors_before;
    longint starts_before;
    longint ups_before;
    int sent_mark;
    int received_mark;
    int first_after;
    string wanted;
    bit arrived;
    bit all_cold;
    real sent_time;
    real trigger_time;
    real deadline;
    words = 2000;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, label);
    record_vc3(words, label);
    if (kind == "NACK") begin
      partner_hold_acks(partner.handle, 1);
      source_total[4] = 500;
      for (int vc = 0; vc < 8; vc++)
        partner_check(partner.handle, vc, 1, TX_STREAM_BASE + vc, 0);
      source_on = 1'b1;
      while (partner_vc_count(partner.handle, 4, "words_committed") < 500 && $realtime < limit_us * 1000.0)
        #100;
      #1000;
      check(longint'(frames_tx) == 5 && partner_vc_count(partner.handle, 4, "words_committed") == 500,
            $sformatf("%s: %0d frames sent by the design and committed by the partner, none acknowledged", label,
                      frames_tx));
    end else begin
      check(frames_tx == 0, $sformatf("%s: design sent no frame", label));
    end
    frames_before = longint'(frames_rx);
    errors_before = longint'(protocol_errors);
    starts_before = partner_count(partner.handle, "cold_starts");
    ups_before = design_ups_seen;

    // the INIT goes out while the design is seen after a warm reset of the partner, ahead of the partner's own
    if (kind == "INIT") begin
      partner.reset_link(0, 200.0);
      deadline = $realtime + 20000.0;
      while (link_up && $realtime < deadline)
        #4;
      check(!link_up, $sformatf("%s: design left UP on the partner's INIT with SEEN clear", label));
      partner_send_init_expected(partner.handle, 1, 64);
    end else begin
      partner_send_ack(partner.handle, int'(kind == "NACK"), 64);
    end
    sent_time = $realtime;
    trigger_time = sent_time;
    sent_mark = inits_sent.size();
    received_mark = inits_received.size();
    $display("%0.3f us: partner sends %s(64)", now_us(), kind);

    // first INIT of the design after the value reached it
    deadline = $realtime + 50000.0;
    first_after = -1;
    arrived = kind != "INIT";
    while (first_after < 0 && $realtime < deadline) begin
      #100;
      foreach (inits_received[index])
        if (!arrived && index >= received_mark && inits_received[index].expected == 64) begin
          arrived = 1;
          trigger_time = inits_received[index].time_ns;
        end
      // an INIT chosen in the seen state can still leave after the INIT that takes the design up and down
      if (kind == "INIT" && arrived)
        foreach (design_down_times[index])
          if (design_down_times[index] > trigger_time && design_down_times[index] < trigger_time + 1000.0)
            trigger_time = design_down_times[index];
      foreach (inits_sent[index])
        if (arrived && index >= sent_mark && first_after < 0 && inits_sent[index].time_ns > trigger_time)
          first_after = index;
    end
    #2000;
    show_inits(sent_mark, received_mark, 6);
    check(longint'(protocol_errors) == errors_before + 1,
          $sformatf("%s: design protocol_errors %0d, %0d before", label, protocol_errors, errors_before));
    if (kind != "INIT")
      check(design_down_between(sent_time, $realtime), $sformatf("%s: design left UP within 50 us", label));
    wanted = kind == "INIT" ? "COLD and UP clear" : "COLD alone";

    // The partner is not up in the INIT case, so its own INIT with SEEN can take the design from down to seen
    // before the design's first INIT, which then carries SEEN as well.
    check(first_after >= 0 &&
          (kind == "INIT" ? inits_sent[first_after].flags[2:1] == 2'b01 : inits_sent[first_after].flags == 2),
          $sformatf("%s: design's first INIT after the %s has flags%s, expected %s", label, kind,
                    first_after < 0 ? " (none sent)" : flags_text(inits_sent[first_after].flags), wanted));

    // more words both ways, which neither end can send before it is up again
    partner_add_words(partner.handle, 3, 300);
    if (kind == "NACK")
      source_total[4] += 200;
    if (limit_us > now_us() + 300.0)
      limit_us = now_us() + 300.0;
    wait_both_up_after(ups_before, now_us() + 100.0);
    check(link_up && partner_link_up(partner.handle) != 0 && design_ups_seen > ups_before,
          $sformatf("%s: both ends up again", label));
    all_cold = first_after >= 0;
    foreach (inits_sent[index])
      if (first_after >= 0 && index >= first_after && !inits_sent[index].flags[2] && !inits_sent[index].flags[1])
        all_cold = 0;
    check(all_cold, $sformatf("%s: every INIT of the design carries COLD until it is up", label));
    check(partner_count(partner.handle, "cold_starts") > starts_before &&
          partner_count(partner.handle, "window_restarts") == 0,
          $sformatf("%s: partner made a cold start without a window error of its own", label));
    check_first_grants(label, starts_before, $realtime + 20000.0);
    if (kind == "NACK")
      partner_hold_acks(partner.handle, 0);
    wait_delivered(label);
    report_design();
    check(longint'(frames_rx) == frames_before + 3, $sformatf("%s: design frames_rx %0d, %0d before", label,
          frames_rx, frames_before));
    check(longint'(protocol_errors) == errors_before + 1,
          $sformatf("%s: design protocol_errors %0d at the end, %0d before", label, protocol_errors, errors_before));
    final_checks(label);
  endtask

  // first change of the design's initialization state to the given one after a time, -1 if none
  function automatic real state_change_after(real from_ns, int value);
    foreach (state_times[index])
      if (state_times[index] > from_ns && state_values[index] == value)
        return state_times[index];
    return -1.0;
  endfunction

  function automatic bit time_between(real times [$], real from_ns, real to_ns);
    foreach (times[index])
      if (times[index] > from_ns && times[index] < to_ns)
        return 1;
    return 0;
  endfunction

  // The design is reset by the external reset while both ends are up. The partner keeps the COLD of the design's
  // INIT without SEEN and stays seen while the design's lanes train, sending INIT with SEEN and COLD every 480 ns.
  // The design goes up cold on the second of them that it receives. The partner's receive latency of 2 us keeps it
  // seen for as long after that, so it sends later INITs with SEEN, which the design answers, before it goes up on
  // the design's INIT with SEEN and COLD or on its first answer. The partner's FCTs of its entry reach the design,
  // and the partner resets cold while the last answer is on its way. It takes that answer while down and sends
  // INIT with SEEN and COLD, which the design must keep, because the far end has been up since its entry.
  task automatic test_reset_after_cold_entry();
    string label;
    longint words;
    longint later_words;
    longint starts_before;
    longint resets_before;
    longint beyond_before;
    longint ignored_before;
    int sent_mark;
    int received_mark;
    int first;
    int entry_init;
    int own_init;
    int answer;
    int after_reset;
    longint answers_before_reset;
    int plain_inits;
    real last_answer_time;
    real start_time;
    real reset_time;
    real seen_time;
    real entry_time;
    real partner_up_time;
    real deadline;
    label = "reset_after_cold_entry";
    words = 2000;
    later_words = 64;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, label);
    record_vc3(words, label);

    // external reset of the design
    partner_receive_latency(partner.handle, 2000.0);
    partner_init_interval(partner.handle, 24);
    starts_before = partner_count(partner.handle, "cold_starts");
    resets_before = partner_count(partner.handle, "cold_resets");
    beyond_before = partner_count(partner.handle, "grants_beyond_buffer");
    sent_mark = inits_sent.size();
    received_mark = inits_received.size();
    start_time = $realtime;
    reset_n = 1'b0;
    #1000;
    reset_n = 1'b1;
    if (limit_us > now_us() + 600.0)
      limit_us = now_us() + 600.0;

    // Cold reset of the partner 150 ns before the design's last answer reaches it. The design answers only while
    // the partner is seen, so its last answer has left 1 us after the partner went up.
    ignored_before = partner_count(partner.handle, "inits_ignored");
    deadline = $realtime + 400000.0;
    while (partner_link_up(partner.handle) == 0 && $realtime < deadline)
      #2;
    check(partner_link_up(partner.handle) != 0 && link_up, $sformatf("%s: both ends up", label));
    #1000;
    answers_before_reset = 0;
    last_answer_time = 0.0;
    foreach (inits_sent[index])
      if (index >= sent_mark && inits_sent[index].flags[2]) begin
        answers_before_reset++;
        last_answer_time = inits_sent[index].time_ns;
      end
    if (last_answer_time + 1900.0 > $realtime)
      #(last_answer_time + 1900.0 - $realtime);
    reset_time = $realtime;
    check(answers_before_reset > 0 && partner_link_up(partner.handle) != 0 &&
          partner_count(partner.handle, "inits_ignored") < ignored_before + answers_before_reset,
          $sformatf("%s: partner up at its reset, %0d of the design's %0d answers ignored, the last on its way", label,
                    partner_count(partner.handle, "inits_ignored") - ignored_before, answers_before_reset));
    partner.reset_link_hold_init(1, 20.0, 100);
    for (int vc = 0; vc < 8; vc++)
      partner_source(partner.handle, vc, 1, 0.0, 8, 0.0, partner_total(vc) + later_words);
    deadline = $realtime + 100000.0;
    while (partner_link_up(partner.handle) == 0 && $realtime < deadline)
      #20;
    partner_up_time = $realtime;
    check(partner_count(partner.handle, "cold_resets") == resets_before + 1,
          $sformatf("%s: partner reset cold once", label));
    check(partner_link_up(partner.handle) != 0 && partner_count(partner.handle, "cold_starts") == starts_before + 2 &&
          partner_sequence(partner.handle, "next_seq") == 0 && partner_sequence(partner.handle, "expected") == 0,
          $sformatf("%s: partner up with its second cold start, SEQ %0d, expected %0d", label,
                    partner_sequence(partner.handle, "next_seq"), partner_sequence(partner.handle, "expected")));
    check_first_grants(label, starts_before + 1, $realtime + 20000.0);
    #1000;

    // the design's entry, from its INIT record and its state
    first = -1;
    foreach (inits_received[index])
      if (first < 0 && index >= received_mark && inits_received[index].time_ns > start_time)
        first = index;
    own_init = -1;
    foreach (inits_sent[index])
      if (own_init < 0 && first >= 0 && inits_sent[index].time_ns > inits_received[first].time_ns - 1000.0)
        own_init = index;
    if (first >= 0 && own_init >= 0)
      show_inits(own_init, first, 12);
    $display("%0.3f us: partner's cold reset", reset_time / 1000.0);
    seen_time = first < 0 ? -1.0 : state_change_after(inits_received[first].time_ns, 2);
    check(first >= 0 && inits_received[first].flags == 3 && seen_time > 0.0 &&
          seen_time < inits_received[first].time_ns + 100.0 &&
          design_down_between(start_time, start_time + 2000.0) && !design_up_between(start_time, seen_time),
          $sformatf("%s: design reset and went to seen on the partner's first INIT after it, with SEEN and COLD",
                    label));
    entry_init = first + 1;
    entry_time = entry_init < inits_received.size() ? state_change_after(inits_received[entry_init].time_ns, 3) : -1.0;
    check(entry_init < inits_received.size() && inits_received[entry_init].flags == 3 && entry_time > 0.0 &&
          entry_time < inits_received[entry_init].time_ns + 100.0,
          $sformatf("%s: design went up on the partner's next INIT with SEEN and COLD", label));
    plain_inits = 0;
    answer = -1;
    foreach (inits_sent[index])
      if (index >= sent_mark && inits_sent[index].time_ns < reset_time) begin
        if (!inits_sent[index].flags[1])
          plain_inits++;
        if (answer < 0 && inits_sent[index].flags[2])
          answer = index;
      end
    check(plain_inits == 0, $sformatf("%s: %0d INITs of the design without COLD from its reset to the partner's",
                                      label, plain_inits));
    check(answer >= 0 && inits_sent[answer].flags == 7 && inits_sent[answer].time_ns > entry_time,
          $sformatf("%s: design answered the partner's later INITs with SEEN, UP and COLD", label));
    check(entry_time > 0.0 && time_between(fct_received_times, entry_time, reset_time),
          $sformatf("%s: design received an FCT of the partner after its entry", label));
    after_reset = -1;
    foreach (inits_received[index])
      if (after_reset < 0 && inits_received[index].time_ns > reset_time)
        after_reset = index;
    check(after_reset >= 0 && inits_received[after_reset].flags == 3,
          $sformatf("%s: partner's first INIT after its reset has SEEN and COLD, so it took an answer while down",
                    label));
    check(after_reset >= 0 && entry_time > 0.0 &&
          !time_between(design_down_times, entry_time, inits_received[after_reset].time_ns),
          $sformatf("%s: design stayed up from its entry to that INIT", label));

    // cold start at both ends
    check(after_reset >= 0 && design_down_between(inits_received[after_reset].time_ns, partner_up_time),
          $sformatf("%s: design left UP on the INIT with SEEN and COLD, before the partner went up", label));
    while (!(link_up && partner_link_up(partner.handle) != 0) && $realtime < limit_us * 1000.0)
      #100;
    check(link_up && partner_link_up(partner.handle) != 0, $sformatf("%s: both ends up after the reset", label));
    check(partner_count(partner.handle, "grants_beyond_buffer") == beyond_before,
          $sformatf("%s: %0d GRANTs more than 16 ahead of the partner's held GRANT", label,
                    partner_count(partner.handle, "grants_beyond_buffer") - beyond_before));

    wait_delivered(label);
    report_design();
    // the external reset clears the design's counters
    check(longint'(frames_rx) == later_words, $sformatf("%s: design frames_rx %0d since its reset", label,
                                                        frames_rx));
    check(protocol_errors == 0, $sformatf("%s: design protocol_errors %0d since its reset", label, protocol_errors));
    check(partner_count(partner.handle, "acks_out_of_window") == 0 &&
          partner_count(partner.handle, "window_restarts") == 0,
          $sformatf("%s: %0d ACK or NACK values outside the partner's window, %0d partner restarts", label,
                    partner_count(partner.handle, "acks_out_of_window"),
                    partner_count(partner.handle, "window_restarts")));
    final_checks(label);
  endtask

  // The design's port reset leaves INITs with SEEN and COLD clear on their way to the partner, and the external
  // reset follows 80 us later. The partner holds every received word for 160 us, longer than the design's lanes
  // take to train, so it goes to seen on those INITs and sends INIT with SEEN and COLD clear, which reach the design
  // before the design's own INITs with COLD reach the partner. The design reports COLD, so it must stay seen on them
  // and go up only on an INIT with COLD, and both ends must start cold.
  task automatic test_hard_reset_warm_inits();
    string label;
    longint words;
    longint more_words;
    longint starts_before;
    longint ups_before;
    int sent_mark;
    int received_mark;
    int warm_inits;
    int first_warm;
    int first_cold;
    int entry_init;
    int own_plain;
    int answers;
    int answers_plain;
    real port_reset_time;
    real hard_reset_time;
    real lanes_time;
    real entry_time;
    real partner_up_time;
    real deadline;
    label = "hard_reset_warm_inits";
    words = 2000;
    more_words = 256;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, label);
    record_vc3(words, label);

    // warm initialization of both ends
    ups_before = design_ups_seen;
    partner.reset_link(0, 200.0);
    wait_both_up_after(ups_before, now_us() + 100.0);
    check(link_up && partner_link_up(partner.handle) != 0 && partner_sequence(partner.handle, "entered_warm") == 1,
          $sformatf("%s: both ends up again, the partner warm", label));

    // port reset, then the external reset
    starts_before = partner_count(partner.handle, "cold_starts");
    ups_before = design_ups_seen;
    sent_mark = inits_sent.size();
    partner_receive_latency(partner.handle, 160000.0);
    port_reset_time = $realtime;
    soft_reset[PORT] = 1'b1;
    #2000;
    soft_reset[PORT] = 1'b0;
    #78000;
    received_mark = inits_received.size();
    hard_reset_time = $realtime;
    reset_n = 1'b0;
    #1000;
    reset_n = 1'b1;
    if (limit_us > now_us() + 800.0)
      limit_us = now_us() + 800.0;
    deadline = $realtime + 300000.0;
    while (!lane_up && $realtime < deadline)
      #20;
    lanes_time = $realtime;
    figure("design lanes up again", $sformatf("%0.1f us after the external reset", (lanes_time - hard_reset_time) /
                                                                                   1000.0));
    wait_both_up_after(ups_before, now_us() + 300.0);
    entry_time = state_change_after(hard_reset_time, 3);
    partner_up_time = $realtime;
    partner_receive_latency(partner.handle, 0.0);
    check(link_up && partner_link_up(partner.handle) != 0 && design_ups_seen > ups_before,
          $sformatf("%s: both ends up after the reset", label));
    show_inits(sent_mark, received_mark, 6);

    // the partner's INITs with SEEN and COLD clear, then the first with COLD
    warm_inits = 0;
    first_warm = -1;
    first_cold = -1;
    foreach (inits_received[index])
      if (index >= received_mark && first_cold < 0) begin
        if (inits_received[index].flags == 1) begin
          warm_inits++;
          if (first_warm < 0)
            first_warm = index;
        end else if (inits_received[index].flags[1]) begin
          first_cold = index;
        end
      end
    figure("INITs with SEEN and COLD clear received by the design before one with COLD", $sformatf("%0d",
           warm_inits));
    if (first_warm >= 0)
      $display("%0.3f us: first INIT with SEEN and COLD clear at the design", inits_received[first_warm].time_ns /
               1000.0);
    if (first_cold >= 0)
      $display("%0.3f us: first INIT with COLD at the design", inits_received[first_cold].time_ns / 1000.0);
    check(warm_inits >= 2 && first_cold > first_warm && state_change_after(hard_reset_time, 2) > 0.0 &&
          state_change_after(hard_reset_time, 2) <= inits_received[first_warm].time_ns + 100.0,
          $sformatf("%s: design went to seen on an INIT with SEEN and COLD clear, %0d of which came before COLD",
                    label, warm_inits));
    check(first_warm >= 0 && first_cold >= 0 &&
          !design_up_between(inits_received[first_warm].time_ns, inits_received[first_cold].time_ns),
          $sformatf("%s: design, which reports COLD, stayed seen on INITs with SEEN and COLD clear", label));
    entry_init = -1;
    foreach (inits_received[index])
      if (index >= received_mark && entry_time > 0.0 && inits_received[index].time_ns < entry_time)
        entry_init = index;
    check(entry_init >= 0 && inits_received[entry_init].flags == 3 && entry_time - inits_received[entry_init].time_ns <
          100.0, $sformatf("%s: design went up on an INIT with SEEN and COLD", label));

    // the design's INITs from its reset to its entry carry COLD, and its answers too until the partner is up
    own_plain = 0;
    answers = 0;
    answers_plain = 0;
    foreach (inits_sent[index])
      if (inits_sent[index].time_ns > hard_reset_time) begin
        if (!inits_sent[index].flags[2] && !inits_sent[index].flags[1])
          own_plain++;
        if (inits_sent[index].flags[2] && inits_sent[index].time_ns < partner_up_time) begin
          answers++;
          if (inits_sent[index].flags != 7)
            answers_plain++;
        end
      end
    check(own_plain == 0, $sformatf("%s: %0d INITs of the design after its reset without COLD", label, own_plain));
    check(answers_plain == 0, $sformatf("%s: %0d of the design's %0d answers before the partner was up without COLD",
                                        label, answers_plain, answers));
    check(partner_count(partner.handle, "cold_starts") == starts_before + 1 &&
          partner_sequence(partner.handle, "entered_warm") == 0 &&
          partner_sequence(partner.handle, "next_seq") == 0 && partner_sequence(partner.handle, "expected") == 0,
          $sformatf("%s: partner up with a cold start, SEQ %0d, expected %0d", label,
                    partner_sequence(partner.handle, "next_seq"), partner_sequence(partner.handle, "expected")));
    check_first_grants(label, starts_before, $realtime + 100000.0);

    // more words both ways, every one exactly once
    for (int vc = 0; vc < 8; vc++) begin
      partner_source(partner.handle, vc, 1, 0.0, 64, 0.0, partner_total(vc) + more_words);
      source_total[vc] = more_words;
      partner_check(partner.handle, vc, 1, TX_STREAM_BASE + vc, 0);
    end
    source_on = 1'b1;
    wait_delivered(label);
    report_design();
    check(longint'(frames_rx) == 8 * more_words / 64, $sformatf("%s: design frames_rx %0d since its reset", label,
                                                              frames_rx));
    check(protocol_errors == 0, $sformatf("%s: design protocol_errors %0d since its reset", label, protocol_errors));
    final_checks(label);
  endtask

  // The design is reset by the external reset. The partner keeps the COLD of the design's INITs and stays seen
  // while the design's lanes train, sending INIT with SEEN and COLD every 2 us and holding every received word for
  // 5 us. The design goes to seen on one of those INITs, up cold on the next, and answers the one after, as which
  // the partner resets cold for 4.1 us. The reset covers the arrival of the design's INITs of the seen state, so
  // the answer is the first word that the partner takes after it, while down, and the partner goes to seen. Its
  // INIT with SEEN and COLD then reaches the design, which has received only INITs since its entry and answers with
  // COLD. The partner reports COLD and must go up on that answer.
  task automatic test_cold_answer();
    string label;
    longint words;
    longint more_words;
    longint starts_before;
    longint resets_before;
    longint ups_before;
    int sent_mark;
    int received_mark;
    int seen_init;
    int first_answer;
    int after_reset;
    int second_answer;
    int own_plain;
    real start_time;
    real seen_time;
    real entry_time;
    real partner_reset_time;
    real partner_up_time;
    real deadline;
    label = "cold_answer";
    words = 2000;
    more_words = 256;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, label);
    record_vc3(words, label);

    // external reset of the design
    partner_receive_latency(partner.handle, 5000.0);
    partner_init_interval(partner.handle, 100);
    starts_before = partner_count(partner.handle, "cold_starts");
    resets_before = partner_count(partner.handle, "cold_resets");
    ups_before = design_ups_seen;
    sent_mark = inits_sent.size();
    received_mark = inits_received.size();
    start_time = $realtime;
    reset_n = 1'b0;
    #1000;
    reset_n = 1'b1;
    if (limit_us > now_us() + 600.0)
      limit_us = now_us() + 600.0;

    // the partner's cold reset starts as its second INIT after the design's entry to seen leaves
    deadline = $realtime + 300000.0;
    while (!(lane_up && init_state == 4'd2) && $realtime < deadline)
      #2;
    seen_time = $realtime;
    partner_reset_on_init(partner.handle, 3, 2, 1, 4100.0, 100);
    deadline = $realtime + 20000.0;
    while (partner_count(partner.handle, "cold_resets") == resets_before && $realtime < deadline)
      #10;
    partner_reset_time = $realtime;
    partner_reset_on_init(partner.handle, 0, 0, 0, 0.0, 0);
    check(partner_count(partner.handle, "cold_resets") == resets_before + 1 && partner_link_up(partner.handle) == 0,
          $sformatf("%s: partner reset cold before it was up", label));
    deadline = $realtime + 100000.0;
    while (partner_link_up(partner.handle) == 0 && $realtime < deadline)
      #10;
    partner_up_time = $realtime;
    partner_receive_latency(partner.handle, 0.0);
    partner_init_interval(partner.handle, 16);
    check(partner_link_up(partner.handle) != 0 && partner_count(partner.handle, "cold_starts") == starts_before + 1,
          $sformatf("%s: partner up with a cold start", label));
    #2000;

    // the design's entry, its answer before the partner's reset, and its answer after it
    seen_init = -1;
    foreach (inits_received[index])
      if (index >= received_mark && inits_received[index].time_ns < seen_time)
        seen_init = index;
    if (seen_init >= 0)
      show_inits(sent_mark, seen_init, 0);
    for (int index = seen_init; index >= 0 && index < inits_received.size() && index < seen_init + 6; index++)
      $display("%0.3f us: design receives INIT(%0d), flags%s", inits_received[index].time_ns / 1000.0,
               inits_received[index].expected, flags_text(inits_received[index].flags));
    entry_time = state_change_after(seen_time, 3);
    check(seen_init >= 0 && inits_received[seen_init].flags == 3 && seen_init + 1 < inits_received.size() &&
          inits_received[seen_init + 1].flags == 3 && entry_time > inits_received[seen_init + 1].time_ns &&
          entry_time < inits_received[seen_init + 1].time_ns + 100.0,
          $sformatf("%s: design went to seen and then up cold on the partner's INITs with SEEN and COLD", label));
    first_answer = -1;
    after_reset = -1;
    second_answer = -1;
    own_plain = 0;
    foreach (inits_sent[index])
      if (index >= sent_mark) begin
        if (!inits_sent[index].flags[1])
          own_plain++;
        if (first_answer < 0 && entry_time > 0.0 && inits_sent[index].time_ns > entry_time &&
            inits_sent[index].flags[2])
          first_answer = index;
      end
    foreach (inits_received[index])
      if (after_reset < 0 && first_answer >= 0 && inits_received[index].time_ns > inits_sent[first_answer].time_ns)
        after_reset = index;
    foreach (inits_sent[index])
      if (second_answer < 0 && after_reset >= 0 && inits_sent[index].time_ns > inits_received[after_reset].time_ns &&
          inits_sent[index].flags[2])
        second_answer = index;
    for (int index = first_answer; index >= 0 && index < inits_sent.size() && index < first_answer + 4; index++)
      $display("%0.3f us: design sends INIT(%0d), flags%s", inits_sent[index].time_ns / 1000.0,
               inits_sent[index].expected, flags_text(inits_sent[index].flags));
    $display("%0.3f us: partner's cold reset", partner_reset_time / 1000.0);
    check(own_plain == 0, $sformatf("%s: %0d INITs of the design since its reset without COLD", label, own_plain));
    check(first_answer >= 0 && inits_sent[first_answer].flags == 7 &&
          inits_sent[first_answer].time_ns < partner_reset_time + 1000.0,
          $sformatf("%s: design answered the INIT as which the partner reset, with SEEN, UP and COLD", label));
    check(after_reset >= 0 && inits_received[after_reset].flags == 3,
          $sformatf("%s: partner's first INIT after its reset has SEEN and COLD, so it took the answer while down",
                    label));
    check(second_answer >= 0 && inits_sent[second_answer].flags == 7,
          $sformatf("%s: design answered that INIT with SEEN, UP and COLD", label));
    check(second_answer >= 0 && partner_up_time > inits_sent[second_answer].time_ns + 5000.0 &&
          partner_up_time < inits_sent[second_answer].time_ns + 5500.0,
          $sformatf("%s: partner, which reports COLD, went up on that answer (up at %0.3f us)", label,
                    partner_up_time / 1000.0));
    check(entry_time > 0.0 && !design_down_between(entry_time, $realtime) && design_ups_seen == ups_before + 1,
          $sformatf("%s: design stayed up from its entry", label));
    check_first_grants(label, starts_before, $realtime + 100000.0);

    // more words both ways, every one exactly once
    for (int vc = 0; vc < 8; vc++) begin
      partner_source(partner.handle, vc, 1, 0.0, 64, 0.0, partner_total(vc) + more_words);
      source_total[vc] = more_words;
      partner_check(partner.handle, vc, 1, TX_STREAM_BASE + vc, 0);
    end
    source_on = 1'b1;
    wait_delivered(label);
    report_design();
    check(longint'(frames_rx) == 8 * more_words / 64 && protocol_errors == 0,
          $sformatf("%s: design frames_rx %0d and protocol_errors %0d since its reset", label, frames_rx,
                    protocol_errors));
    check(partner_count(partner.handle, "acks_out_of_window") == 0 &&
          partner_count(partner.handle, "window_restarts") == 0,
          $sformatf("%s: %0d ACK or NACK values outside the partner's window, %0d partner restarts", label,
                    partner_count(partner.handle, "acks_out_of_window"),
                    partner_count(partner.handle, "window_restarts")));
    final_checks(label);
  endtask

  // An answer with SEEN, UP and COLD from the partner reaches the up design after the partner's FCTs and frames.
  // An up far end sends such an answer when it entered cold and has not heard from the design since, and it must
  // leave the design up, with no INIT of its own and no cold start.
  task automatic test_cold_answer_settled();
    string label;
    longint words;
    longint frames_before;
    longint starts_before;
    longint downs_before;
    longint ignored_before;
    int sent_mark;
    real sent_time;
    label = "cold_answer_settled";
    words = 2000;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, label);
    record_vc3(words, label);
    frames_before = longint'(frames_rx);
    starts_before = partner_count(partner.handle, "cold_starts");
    downs_before = partner_count(partner.handle, "link_downs");
    ignored_before = partner_count(partner.handle, "inits_ignored");
    sent_mark = inits_sent.size();
    check(fct_received_times.size() > 0 && accept_times.size() > 0,
          $sformatf("%s: design received FCTs and frames of the partner", label));

    // the answer, with words both ways behind it
    sent_time = $realtime;
    partner_send_init(partner.handle, 7);
    partner_add_words(partner.handle, 3, 300);
    for (int vc = 0; vc < 8; vc++) begin
      source_total[vc] = 256;
      partner_check(partner.handle, vc, 1, TX_STREAM_BASE + vc, 0);
    end
    source_on = 1'b1;
    #20000;
    check(link_up && !design_down_between(sent_time, $realtime) && state_change_after(sent_time, 2) < 0.0,
          $sformatf("%s: design stayed up", label));
    check(inits_sent.size() == sent_mark, $sformatf("%s: design sent %0d INITs after the answer", label,
                                                    inits_sent.size() - sent_mark));
    check(partner_link_up(partner.handle) != 0 && partner_count(partner.handle, "link_downs") == downs_before &&
          partner_count(partner.handle, "inits_ignored") == ignored_before,
          $sformatf("%s: partner stayed up", label));
    wait_delivered(label);
    report_design();
    check(partner_count(partner.handle, "cold_starts") == starts_before,
          $sformatf("%s: %0d cold starts of the partner", label,
                    partner_count(partner.handle, "cold_starts") - starts_before));
    check(longint'(frames_rx) == frames_before + 3 && protocol_errors == 0,
          $sformatf("%s: design frames_rx %0d, %0d before, protocol_errors %0d", label, frames_rx, frames_before,
                    protocol_errors));
    final_checks(label);
  endtask

  task automatic test_playback_tx();
    longint words;
    words = 3000;
    void'($value$plusargs("words=%d", words));
    wait_link_up(limit_us, "playback_tx");
    for (int vc = 0; vc < 8; vc++) begin
      source_total[vc] = words;
      partner_check(partner.handle, vc, 1, TX_STREAM_BASE + vc, 0);
    end
    source_on = 1'b1;
    wait_delivered("playback_tx");
    report_design();
    figure("source frames", $sformatf("%0d", source_frames));
    check(longint'(frames_tx) >= source_frames, $sformatf("playback_tx: design counted %0d frames sent", frames_tx));
    final_checks("playback_tx");
  endtask

  initial begin
    int offsets [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    void'($value$plusargs("log_events=%d", log_events));
    void'($value$plusargs("read_rate=%f", read_rate));
    if ($value$plusargs("plant_vc=%d", plant_vc))
      void'($value$plusargs("plant_index=%d", plant_index));
    $display("test %s", test_name);

    #100;
    reset_n = 1'b1;
    reset_release = $realtime;

    if (test_name == "bring_up")
      test_bring_up();
    else if (test_name == "traffic")
      test_traffic();
    else if (test_name == "lane_errors")
      test_lane_errors();
    else if (test_name == "credit")
      test_credit();
    else if (test_name == "clock_drop")
      test_clock_drop();
    else if (test_name == "port_reset_ack") begin
      offsets = '{3, 4, 5, 6};
      test_port_reset(offsets, "port_reset_ack");
    end else if (test_name == "port_reset_commit") begin
      offsets = '{1, 4, 8, 12};
      test_port_reset(offsets, "port_reset_commit");
    end else if (test_name == "port_reset_register")
      test_port_reset_register();
    else if (test_name == "cold_reset")
      test_cold_reset();
    else if (test_name == "playback_tx")
      test_playback_tx();
    else if (test_name == "cold_restart_up")
      test_cold_restart_up();
    else if (test_name == "cold_restart_warm")
      test_cold_restart_warm();
    else if (test_name == "warm_then_reset")
      test_warm_then_reset();
    else if (test_name == "window_error_cold")
      test_window_error("ACK", "window_error_cold");
    else if (test_name == "window_error_nack")
      test_window_error("NACK", "window_error_nack");
    else if (test_name == "window_error_init")
      test_window_error("INIT", "window_error_init");
    else if (test_name == "reset_after_cold_entry")
      test_reset_after_cold_entry();
    else if (test_name == "hard_reset_warm_inits")
      test_hard_reset_warm_inits();
    else if (test_name == "cold_answer")
      test_cold_answer();
    else if (test_name == "cold_answer_settled")
      test_cold_answer_settled();
    else
      check(0, {"no test named ", test_name});

    partner_report(partner.handle);
    $display("test %s: %s", test_name, failed == 0 && passed > 0 ? "PASS" : "FAIL");
    $display("%0d passed, %0d failed", passed, failed);
    partner_exit(failed == 0 && passed > 0 ? 0 : 1);
    $finish;
  end

  // hard stop
  initial begin
    real stop_us;
    stop_us = 4000.0;
    void'($value$plusargs("stop_us=%f", stop_us));
    #(stop_us * 1000.0);
    $display("%0.3f us: FAIL simulation time limit", now_us());
    $display("test %s: FAIL", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    partner_exit(1);
    $finish;
  end

endmodule

`default_nettype wire
