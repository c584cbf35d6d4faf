`timescale 1ns/1ps

package link_partner_dpi;

  import "DPI-C" function int partner_create(int port, string name, int seed);
  import "DPI-C" function longint partner_tx_word(int handle, real now);
  import "DPI-C" function void partner_rx_bit(int handle, int lane, int bit_value, real now);

  import "DPI-C" function void partner_source(int handle, int vc, int enable, real rate, int frame_words,
                                              real start, longint total);
  import "DPI-C" function void partner_source_stream(int handle, int vc, int stream, int first_index);
  import "DPI-C" function void partner_add_words(int handle, int vc, longint words);
  import "DPI-C" function void partner_drain(int handle, int vc, int auto_drain, real rate);
  import "DPI-C" function void partner_check(int handle, int vc, int enable, int stream, int first_index);
  import "DPI-C" function void partner_check_skip(int handle, int vc, int first_index, int count);
  import "DPI-C" function void partner_error_rate(int handle, int lane, real rate);
  import "DPI-C" function void partner_error_word(int handle, int lane, longint word_number);
  import "DPI-C" function void partner_extra_align(int handle, real probability);
  import "DPI-C" function void partner_init_interval(int handle, int words);
  import "DPI-C" function void partner_receive_latency(int handle, real latency);
  import "DPI-C" function int partner_fault(int handle, string name);
  import "DPI-C" function void partner_reset(int handle, int cold, real now, real duration);
  import "DPI-C" function void partner_reset_hold_init(int handle, int cold, real now, real duration,
                                                       int first_init);
  import "DPI-C" function void partner_cold_restart(int handle, real now, real duration);

  import "DPI-C" function int partner_pop(int handle, int vc, output int word);
  import "DPI-C" function longint partner_count(int handle, string name);
  import "DPI-C" function longint partner_vc_count(int handle, int vc, string name);
  import "DPI-C" function int partner_error_count(int handle);
  import "DPI-C" function string partner_error_text(int handle, int index);
  import "DPI-C" function real partner_frame_time(int handle, int seq, string what);
  import "DPI-C" function int partner_frame_release(int handle, int seq);
  import "DPI-C" function int partner_far_expected(int handle);
  import "DPI-C" function int partner_link_up(int handle);
  import "DPI-C" function int partner_link_state(int handle);
  import "DPI-C" function void partner_send_init(int handle, int flags);
  import "DPI-C" function void partner_send_init_expected(int handle, int flags, int expected);
  import "DPI-C" function void partner_send_ack(int handle, int nack, int expected);
  import "DPI-C" function void partner_reset_on_init(int handle, int flags, int count, int cold, real duration,
                                                     int first_init);
  import "DPI-C" function int partner_sequence(int handle, string name);
  import "DPI-C" function void partner_hold_acks(int handle, int hold);
  import "DPI-C" function int partner_sources_done(int handle);
  import "DPI-C" function void partner_report(int handle);
  import "DPI-C" function void partner_quiet(int handle, int quiet);
  import "DPI-C" function void partner_exit(int status);

  // word index of stream s, the same function as the core's
  function automatic bit [31:0] stream_word(int stream, int unsigned index);
    bit [63:0] z;
    z = {32'(stream), index} + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    z = z ^ (z >> 31);
    return z[31:0];
  endfunction

endpackage
