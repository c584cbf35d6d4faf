`timescale 1ns/1ps

module link_partner #(
  parameter int  PORT = 0,
  parameter real PPM = 0.0,
  parameter real START = 5.0
) (
  output logic [4:0] tx_p,
  output logic [4:0] tx_n,
  input  logic [4:0] rx_p
);

  import link_partner_dpi::*;

  int handle = -1;
  bit started = 0;
  bit primed = 0;
  string prefix;

  real ppm = PPM;
  real half_period;
  real origin;
  real skew [4] = '{default: 0.0};
  real jitter = 0.0;
  real rx_delay [4] = '{default: 0.0};
  real clock_stop_until = -1.0;
  bit lanes_stop = 0;

  logic [9:0] symbols [4][64];
  logic [3:0] lane_value = '0;
  logic clock_value = 1'b0;

  assign tx_p = {clock_value, lane_value};
  assign tx_n = ~tx_p;

  task automatic wait_until(real target);
    real delay;
    delay = target - $realtime;
    if (delay > 0.0)
      // verilator lint_off ZERODLY
      #(delay);
      // verilator lint_on ZERODLY
  endtask

  // configuration
  initial begin
    int seed;
    int frame_words;
    int interval;
    longint words;
    real value;
    real rate;
    real start;
    string text;

    prefix = $sformatf("lp%0d_", PORT);
    seed = 1 + PORT;
    void'($value$plusargs({prefix, "seed=%d"}, seed));
    handle = partner_create(PORT, $sformatf("partner%0d", PORT), seed);
    void'($urandom(seed));

    void'($value$plusargs({prefix, "ppm=%f"}, ppm));
    if (ppm > 200.0 || ppm < -200.0)
      $fatal(1, "%sppm=%f is outside +-200 ppm", prefix, ppm);
    void'($value$plusargs({prefix, "jitter=%f"}, jitter));
    if (jitter < 0.0 || jitter > 1.9)
      $fatal(1, "%sjitter=%f is outside 0 to 1.9 ns", prefix, jitter);
    for (int lane = 0; lane < 4; lane++) begin
      void'($value$plusargs({prefix, $sformatf("skew%0d=%%f", lane)}, skew[lane]));
      void'($value$plusargs({prefix, $sformatf("rxdelay%0d=%%f", lane)}, rx_delay[lane]));
      if (skew[lane] < 0.0 || skew[lane] > 120.0)
        $fatal(1, "%sskew%0d=%f is outside 0 to 120 ns", prefix, lane, skew[lane]);
    end
    if ($value$plusargs({prefix, "ber=%f"}, value))
      for (int lane = 0; lane < 4; lane++)
        partner_error_rate(handle, lane, value);
    if ($value$plusargs({prefix, "align=%f"}, value))
      partner_extra_align(handle, value);
    if ($value$plusargs({prefix, "init_interval=%d"}, interval)) begin
      if (interval < 1 || interval > 120)
        $fatal(1, "%sinit_interval=%0d is outside 1 to 120 words", prefix, interval);
      partner_init_interval(handle, interval);
    end
    if ($test$plusargs({prefix, "quiet"}))
      partner_quiet(handle, 1);
    if ($value$plusargs({prefix, "fault=%s"}, text))
      if (partner_fault(handle, text) != 0)
        $fatal(1, "%sfault=%s is not a known fault", prefix, text);
    if ($value$plusargs({prefix, "words=%d"}, words)) begin
      rate = 0.0;
      start = 0.0;
      frame_words = 256;
      void'($value$plusargs({prefix, "rate=%f"}, rate));
      void'($value$plusargs({prefix, "frame=%d"}, frame_words));
      void'($value$plusargs({prefix, "start=%f"}, start));
      for (int vc = 0; vc < 8; vc++)
        partner_source(handle, vc, 1, rate, frame_words, start, words);
    end

    half_period = 2.0 * (1.0 + ppm * 1e-6);
    for (int lane = 0; lane < 4; lane++)
      set_rx_delay(lane[1:0], rx_delay[lane]);
    origin = START;
    started = 1;
  end

  // transmit words, one word ahead of the lanes
  initial begin
    longint symbols_word;
    wait (started);
    for (longint word = 0; ; word++) begin
      wait_until(origin + real'(10 * word - 10) * half_period);
      symbols_word = partner_tx_word(handle, $realtime);
      for (int lane = 0; lane < 4; lane++)
        symbols[lane][6'(word % 64)] = symbols_word[10 * lane +: 10];
      primed = 1;
    end
  end

  // forwarded clock, centre-aligned with the data
  initial begin
    wait (primed);
    for (longint edge_number = 0; ; edge_number++) begin
      wait_until(origin + (real'(edge_number) + 0.5) * half_period);
      if ($realtime < clock_stop_until)
        clock_value = 1'b0;
      else
        clock_value = edge_number % 2 == 0;
    end
  end

  // lanes with skew and a jitter zone at each transition
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    task automatic drive(logic value);
      if (!(lanes_stop && $realtime < clock_stop_until))
        lane_value[lane] = value;
    endtask

    initial begin
      real boundary;
      logic [9:0] symbol;
      logic value;
      logic previous;
      previous = 1'b0;
      wait (primed);
      for (longint bit_number = 0; ; bit_number++) begin
        boundary = origin + real'(bit_number) * half_period + skew[lane];
        symbol = symbols[lane][6'((bit_number / 10) % 64)];
        value = symbol[4'(9 - bit_number % 10)];
        if (jitter > 0.0 && value != previous) begin
          wait_until(boundary - jitter / 2.0);
          drive(1'($urandom));
          wait_until(boundary);
          drive(1'($urandom));
          wait_until(boundary + jitter / 2.0);
        end else begin
          wait_until(boundary);
        end
        drive(value);
        previous = value;
      end
    end

    // receive, sampled on both edges of the far end's forwarded clock
    initial begin
      wait (started);
      forever begin
        @(rx_p[4]);
        if (rx_delay[lane] > 0.0)
          // verilator lint_off ZERODLY
          #(rx_delay[lane]);
          // verilator lint_on ZERODLY
        partner_rx_bit(handle, lane, int'(rx_p[lane]), $realtime);
      end
    end
  end

  // testbench controls
  task automatic drop_clock(real duration, bit lanes_toggle);
    clock_stop_until = $realtime + duration;
    lanes_stop = !lanes_toggle;
  endtask

  task automatic reset_link(bit cold, real duration);
    partner_reset(handle, int'(cold), $realtime, duration);
  endtask

  // the first INIT waits first_init word periods after the reset
  task automatic reset_link_hold_init(bit cold, real duration, int first_init);
    partner_reset_hold_init(handle, int'(cold), $realtime, duration, first_init);
  endtask

  // cold reset with a single INIT before the far end takes the partner up
  task automatic cold_restart(real duration);
    partner_cold_restart(handle, $realtime, duration);
  endtask

  function automatic void set_skew(bit [1:0] lane, real value);
    skew[lane] = value;
  endfunction

  // the sample must land before the next edge of the far end's clock
  function automatic void set_rx_delay(bit [1:0] lane, real value);
    if (value < 0.0 || value > 1.9)
      $fatal(1, "%srxdelay%0d=%f is outside 0 to 1.9 ns", prefix, lane, value);
    rx_delay[lane] = value;
  endfunction

  function automatic void set_jitter(real value);
    if (value < 0.0 || value > 1.9)
      $fatal(1, "%sjitter=%f is outside 0 to 1.9 ns", prefix, value);
    jitter = value;
  endfunction

endmodule
