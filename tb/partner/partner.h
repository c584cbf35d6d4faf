#ifndef LINK_PARTNER_H
#define LINK_PARTNER_H

#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <utility>
#include <vector>

uint32_t splitmix32(uint64_t x);

inline uint32_t stream_word(int stream, uint32_t index)
{
    return splitmix32((uint64_t)(uint32_t)stream << 32 | index);
}

namespace partner {

const int lanes = 4;
const int vcs = 8;
const int vc_buffer_words = 1024;
const int retry_frames = 8;
const int max_frame_words = 256;

// times in ns
const double word_period = 20.0;
const double word_clock = 8.0;
const double ack_timeout = 4096 * word_clock;
const double nack_holdoff = 4096 * word_clock;
const double clock_loss_time = 64 * word_clock;
const double fct_refresh = 2000 * word_period;
const double fct_limit = 2048 * word_period + 64 * word_period;
const int align_interval = 256;
const int violation_window = 256;
const int violation_limit = 16;

enum class LinkState { down, seen, up };

enum class Fault {
    none, crc, duplicate, drop, no_retry, no_credit, answer_up, down_up, no_answer, keep_grant, keep_window,
    ignore_seen_cold, warm_entry_only, cold_unconfirmed
};

// how a frame left the retry buffer
enum class Release { none, ack, nack, init, lost };

// what the transmitter last did with each SEQ, for testbenches that time events from it
struct FrameHistory {
    double end_time = -1;       // EDF of the first transmission taken for the lanes
    double release_time = -1;
    Release release = Release::none;
};

// a reset of the data link started by an INIT that the partner sends
struct InitReset {
    bool armed = false;
    int flags = 0;
    int count = 0;
    bool cold = false;
    double duration = 0;
    int first_init = 0;         // word periods after the reset before the first INIT
};

struct Frame {
    int vc;
    int seq;
    std::vector<uint32_t> words;
    std::vector<uint8_t> kflags;
};

struct Symbol {
    uint8_t byte;
    bool k;
    bool error;
};

// a received word on its way through the receive latency
struct DelayedWord {
    double due;
    uint32_t data;
    uint8_t kflags;
    bool error;
};

struct RxLane {
    uint32_t shift = 0;
    bool locked = false;
    int count = 0;
    int disparity = 0;
    int comma_run = 0;
    std::deque<Symbol> fifo;
};

struct TxSource {
    bool enabled = false;
    int stream = 0;
    uint32_t first_index = 0;
    double rate = 0;            // words per microsecond, 0 for as fast as credit allows
    int frame_words = 256;
    double start = 0;
    uint64_t total = 0;
    uint64_t taken = 0;         // words put into frames so far
    uint64_t sent_words = 0;    // data words of new frames
    uint64_t acknowledged = 0;  // data words of frames released by the far end
    bool waiting_credit = false;
    uint64_t credit_waits = 0;
};

struct TxCredit {
    int grant = 16;
    uint32_t sent = 0;          // modulo 16,384
    double fct_time = 0;
    bool late = false;
    int first_grant = -1;       // of the first FCT since the last link-up
};

struct RxVc {
    std::deque<uint32_t> buffer;
    int64_t grant_words = vc_buffer_words;
    int freed = 0;              // words read out since the last GRANT step
    int64_t received = 0;       // since the last cold start
    uint64_t committed = 0;
    bool fct_pending = false;
    double fct_time = -1e30;

    bool auto_drain = true;
    double drain_rate = 0;      // words per microsecond, 0 for at once
    double drain_tokens = 0;
    bool check = false;
    int check_stream = 0;
    uint32_t check_index = 0;
    std::map<uint32_t, uint32_t> check_skip;  // first index and count of words not compared
    uint64_t delivered = 0;
    uint64_t mismatches = 0;
    uint64_t skipped = 0;
};

class Partner {
public:
    Partner(int port, const std::string &name, uint32_t seed);

    // lane side
    uint64_t transmit_word(double now);
    void receive_bit(int lane, int bit, double now);

    // configuration
    void set_source(int vc, bool enabled, double rate, int frame_words, double start, uint64_t total);
    void set_source_stream(int vc, int stream, uint32_t first_index);
    void add_words(int vc, uint64_t words);
    void set_drain(int vc, bool automatic, double rate);
    void set_check(int vc, bool enabled, int stream, uint32_t first_index);
    void add_check_skip(int vc, uint32_t first_index, uint32_t count);
    void set_error_rate(int lane, double rate);
    void add_error_word(int lane, uint64_t word_number);
    void set_extra_align(double probability);
    void set_init_interval(int words);
    void set_receive_latency(double value);
    void set_fault(Fault fault);
    void reset(bool cold, double now, double duration, int first_init = 0);
    void cold_restart(double now, double duration);
    void send_init(int flags, int expected_value = -1);
    void send_ack(bool nack, int value);
    void reset_on_init(int flags, int count, bool cold, double duration, int first_init);
    void hold_acks(bool value) { acks_held = value; }

    // testbench access
    bool pop(int vc, uint32_t &word);
    int64_t counter(const std::string &name) const;
    int64_t vc_counter(int vc, const std::string &name) const;
    int error_count() const { return (int)errors.size(); }
    const std::string &error_text(int index) const;
    const FrameHistory &frame_history(int seq) const { return history[seq & 255]; }
    int far_end_expected() const { return far_expected; }
    int sequence(const std::string &name) const;
    bool link_up() const { return state == LinkState::up; }
    LinkState link_state() const { return state; }
    bool reply_pending() const { return pending_ack >= 0; }
    int credit_available(int vc) const;
    bool lanes_up() const { return trained && clock_present; }
    bool sources_done() const;
    bool retry_empty() const { return retry.empty() && !in_frame; }
    void report() const;
    void set_quiet(bool value) { quiet = value; }

    const std::string name;
    const int port;

private:
    // receive lanes
    void lane_symbol(int lane, const Symbol &symbol);
    void assemble_words();
    void retrain(const char *reason);
    void lane_word(uint32_t data, uint8_t kflags, int violations, int commas);
    void deliver_delayed();

    // receive data link
    void receive_word(uint32_t data, uint8_t kflags, bool error);
    void receive_control(int type, int field1, int field2);
    void receive_init(int expected, int flags);
    void frame_end(uint32_t edf);
    void frame_fail(const char *reason, bool count_protocol);
    void commit_frame();
    void queue_nack();
    void free_words(int vc, int count);
    void deliver(int vc, uint32_t word);

    // transmit data link
    void tick();
    void next_word(uint32_t &data, uint8_t &kflags);
    bool start_frame();
    bool release(int value, Release how);
    void resend_from(int seq);
    void go_up();
    void window_restart(const std::string &what);
    void link_down(LinkState next);
    void cold_start();
    void control_word(int type, int field1, int field2, uint32_t &data, uint8_t &kflags);

    void protocol_error(const std::string &text);
    void log(const std::string &text) const;

    std::mt19937_64 random;
    bool quiet = false;
    Fault fault = Fault::none;
    double now = 0;

    // lanes
    RxLane rx_lanes[lanes];
    bool deskewed = false;
    bool trained = false;
    bool clock_present = false;
    double last_sample = -1e30;
    int violation_ring[violation_window] = {};
    int violation_position = 0;
    int violation_sum = 0;
    int tx_disparity[lanes] = {};
    int words_since_align = 0;
    int rx_words_since_align = 0;
    double extra_align = 0;
    uint64_t tx_word_number = 0;
    double error_rate[lanes] = {};
    std::set<uint64_t> error_words[lanes];
    double receive_latency = 0;
    std::deque<DelayedWord> delayed;

    // link state
    LinkState state = LinkState::down;
    int far_expected = 0;
    bool far_cold = false;
    bool cold_pending = true;
    bool answer_pending = false;
    std::deque<std::pair<int, int>> forced_inits;  // FLAGS, and the expected number or -1 for the receiver's
    std::deque<std::pair<int, int>> forced_acks;
    InitReset init_reset;
    // retained, cleared by a cold reset
    bool entered_warm = false;
    bool far_up_since = false;  // entered warm, or the far end has been up since the entry
    double reset_until = -1;
    int init_interval = 16;
    int restart_interval = 0;   // in place of init_interval until the next link-up
    int init_countdown = 0;

    // receiver
    int expected = 0;
    bool in_rx_frame = false;
    bool rx_suspect = false;
    bool rx_suspect_nacked = false;
    uint32_t rx_start = 0;
    int rx_vc = 0;
    std::vector<uint32_t> rx_frame;
    bool rx_frame_error = false;
    bool rx_overflow = false;
    int pending_ack = -1;       // RM_ACK, RM_NACK or -1
    bool acks_held = false;
    double nack_until = -1e30;
    bool nack_blocked = false;
    RxVc rx_vcs[vcs];
    int fct_next = 0;
    uint64_t accepted_total = 0;

    // transmitter
    std::deque<Frame> retry;
    int next_seq = 0;
    bool resending = false;
    int resend_seq = 0;
    bool in_frame = false;
    bool current_resent = false;
    Frame current;
    FrameHistory history[256];
    size_t current_position = 0;
    double progress_time = 0;
    TxSource sources[vcs];
    TxCredit credits[vcs];
    int source_next = 0;

    std::map<std::string, int64_t> counts;
    std::vector<std::string> errors;
};

Fault fault_from_name(const std::string &name, bool &ok);

}

#endif
