#pragma once

#include <cstdint>
#include <map>
#include <random>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

namespace flash {

constexpr int page_bytes = 4352;
constexpr int pages_per_block = 64;
constexpr int blocks_per_target = 4096;
constexpr int targets_per_channel = 4;
constexpr int sectors_per_page = 4;
constexpr int64_t never = INT64_MIN / 4;
constexpr int64_t ps_per_ns = 1000;
constexpr int64_t ps_per_us = 1000000;

enum Param {
    tADL, tALH, tALS, tAR, tCEA, tCH, tCHZ, tCLH, tCLR, tCLS, tCOH, tCR, tCS,
    tDH, tDS, tIR, tRC, tREA, tREH, tRHOH, tRHW, tRHZ, tRLOH, tRP, tRR, tWB,
    tWC, tWH, tWHR, tWP, tWW, param_count
};

struct Pins {
    int cle = 0, ale = 0, we_n = 1, re_n = 1, wp_n = 1, ce_n = 0xF;
    int dq = 0;
    bool dq_unknown = false;
};

struct Outputs {
    bool dq_oe = false;
    uint8_t dq = 0;
    int rb_n = 0xF;
    int64_t next_ps = -1;
};

// array time distribution
enum class TimeMode { distribution, typical, maximum };

class Channel {
public:
    explicit Channel(int number);

    void configure(const std::string& settings);
    int eval(int64_t now, const Pins& pins, Outputs& out);

    void add_factory_bad(int target, int block);
    void add_program_fail(int target, int row);
    void add_erase_fail(int target, int block);
    void inject_bits(int target, int row, int sector, int count, bool sticky);
    void load_page(int target, int row, const uint8_t* data);

    int peek(int target, int row, int column) const;
    bool programmed(int target, int row) const;
    int operation(int target) const;
    int last_read_flips(int target, int sector) const;

    int64_t count(const std::string& name) const;
    const std::map<std::string, int64_t>& counters() const { return counts; }
    void report() const;

    bool opened = false;

private:
    enum class Op { none, read, program, erase, reset, suspend, features_set, features_get, parameter, wp_fail };
    enum class Out { none, status, data, id, parameter, features };

    struct Block {
        bool factory_bad = false;
        bool grown_bad = false;
        uint64_t programmed = 0;
        int last_page = -1;
    };

    struct ForcedErrors {
        int sector;
        int count;
        bool sticky;
    };

    struct Target {
        int mode = 0;
        bool reset_seen = false;

        int pending = -1;
        int address_count = 0;
        uint8_t address[8] = {};
        int64_t last_address_rise = never;
        int data_count = 0;
        uint8_t feature_bytes[4] = {};

        Out out = Out::none;
        int column = 0;
        int out_index = 0;
        bool register_valid = false;
        std::vector<uint8_t> page_register;
        uint8_t id_address = 0;

        bool busy = false;
        Op op = Op::none;
        int64_t busy_end = never;
        int64_t rb_low_from = never;
        int64_t rb_low_until = never;
        int64_t confirm_time = never;
        int64_t ready_time = never;
        int op_row = 0;
        int op_column = 0;

        bool fail = false;
        bool suspended = false;
        int64_t erase_remaining = 0;
        int suspended_block = -1;

        int64_t ce_fall = never;
        int64_t ce_rise = never;

        int flips[sectors_per_page] = {};

        std::vector<Block> blocks;
        std::unordered_map<uint32_t, std::vector<uint8_t>> pages;
        std::map<uint32_t, std::vector<ForcedErrors>> forced;
    };

    struct Entry {
        int64_t time;
        bool oe;
        uint8_t value;
    };

    int number;
    Target targets[targets_per_channel];
    Pins last;
    bool first_eval = true;
    int64_t last_now = 0;

    // configuration
    uint64_t seed = 1;
    double time_scale = 1.0;
    TimeMode time_mode = TimeMode::distribution;
    double ber = 0.0;
    double factory_bad_rate = 0.0;
    double program_fail_rate = 0.0;
    double erase_fail_rate = 0.0;
    bool fatal = false;
    int power_on_mode = 0;
    bool reset_to_mode0 = true;
    int suspend_code = 0x61;
    int resume_code = 0xD2;
    double suspend_latency_us = 50.0;
    int max_messages = 10;

    std::set<std::pair<int, int>> factory_listed;
    std::set<std::pair<int, int>> factory_drawn;
    std::set<std::pair<int, int>> program_fail_rows;
    std::set<std::pair<int, int>> erase_fail_blocks;
    std::map<std::pair<int, int>, int64_t> slow_reads;

    std::mt19937_64 time_random;
    std::mt19937_64 fail_random;
    std::mt19937_64 error_random;

    // bus history
    int64_t we_fall = never, we_rise = never, re_fall = never, re_rise = never;
    int64_t cle_change = never, ale_change = never, dq_change = never, wp_change = never;
    int we_rise_target = -1;
    bool we_rise_latched = false;

    // output plan
    std::vector<Entry> plan;
    int drive_target = -1;
    uint8_t drive_byte = 0;
    int64_t drive_valid = never;
    int64_t hold_until = never;
    int64_t contention_entry = never;

    std::map<std::string, int64_t> counts;
    std::map<std::string, int64_t> messages;
    bool fatal_pending = false;

    void reseed();
    void draw_factory_bad();
    void apply_factory_marks();
    int64_t limit(Param p, int target) const;
    void check_min(Param p, int64_t measured, int target, int64_t now);
    void protocol(const std::string& name, int target, int64_t now, const std::string& text);
    void note(const std::string& name, int target, int64_t now, const std::string& text);
    void bump(const std::string& name, int64_t by = 1) { counts[name] += by; }

    int selected(const Pins& pins) const;
    void advance(int64_t now);
    void finish(int index, int64_t at);
    void start(int index, Op op, int64_t now, int64_t duration);
    int64_t scaled(double microseconds) const;
    int64_t draw_program_time();
    int64_t draw_erase_time();

    void on_we_fall(int64_t now, const Pins& pins);
    void on_we_rise(int64_t now, const Pins& pins);
    void on_re_fall(int64_t now, const Pins& pins);
    void on_re_rise(int64_t now, const Pins& pins);
    void on_ce_rise(int index, int64_t now);
    void on_host_dq(int64_t now);

    void latch_command(int index, uint8_t code, int64_t now);
    void latch_address(int index, uint8_t value, int64_t now);
    void latch_data(int index, uint8_t value, int64_t now);
    void confirm_read(int index, int64_t now);
    void confirm_program(int index, int64_t now);
    void confirm_erase(int index, int64_t now);
    bool decode_row(int index, int first, int64_t now, int& row);
    uint8_t output_byte(int index, int64_t now);
    uint8_t status(int index) const;

    void load_page(int index, int row);
    void apply_read_errors(int index, int row);
    void program_page(int index, int row, bool fail);
    void erase_block(int index, int block);
    bool block_bad(int index, int block) const;
    int strength_parity_bytes(const std::vector<uint8_t>& page) const;

    void plan_truncate(int64_t from);
    void plan_push(int64_t time, bool oe, uint8_t value);
    const Entry* plan_at(int64_t t) const;
};

Channel* channel(int number, bool create = true);
int64_t total(const std::string& name);

}
