#include "flash_model.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <sstream>

namespace flash {

namespace {

const char* const param_names[param_count] = {
    "tADL", "tALH", "tALS", "tAR", "tCEA", "tCH", "tCHZ", "tCLH", "tCLR", "tCLS", "tCOH", "tCR", "tCS",
    "tDH", "tDS", "tIR", "tRC", "tREA", "tREH", "tRHOH", "tRHW", "tRHZ", "tRLOH", "tRP", "tRR", "tWB",
    "tWC", "tWH", "tWHR", "tWP", "tWW"};

// ns, in the order of Param
const int64_t mode0_ns[param_count] = {
    400, 20, 50, 25, 100, 20, 100, 20, 20, 50, 0, 10, 70,
    20, 40, 10, 100, 40, 30, 0, 200, 200, 0, 50, 40, 200,
    100, 30, 120, 50, 100};
const int64_t mode5_ns[param_count] = {
    400, 5, 10, 10, 25, 5, 30, 5, 10, 10, 15, 10, 15,
    5, 7, 0, 20, 16, 7, 15, 100, 100, 5, 10, 20, 100,
    20, 7, 80, 10, 100};

const int64_t feature_busy = 1 * ps_per_us;
const int64_t wp_fail_busy = 1 * ps_per_us;

const uint8_t id_bytes[5] = {0x4E, 0x46, 0x4D, 0x31, 0x00};
const uint8_t onfi_bytes[4] = {'O', 'N', 'F', 'I'};

std::map<int, std::unique_ptr<Channel>>& registry()
{
    static std::map<int, std::unique_ptr<Channel>> channels;
    return channels;
}

int codeword_sector(int byte, int parity_bytes)
{
    if (byte < 4264) {
        int sector = byte / 1080;
        int offset = byte % 1080;
        if (offset < 1024)
            return sector;
        return offset - 1024 < parity_bytes ? sector : -1;
    }
    if (byte < 4280)
        return 3;
    if (byte < 4336)
        return byte - 4280 < parity_bytes ? 3 : -1;
    return -1;
}

std::vector<uint8_t> parameter_page()
{
    std::vector<uint8_t> page(256, 0);
    auto put = [&](int offset, uint32_t value, int bytes) {
        for (int i = 0; i < bytes; i++)
            page[offset + i] = uint8_t(value >> (8 * i));
    };
    put(0, 0x49464E4F, 4);
    put(80, 4096, 4);
    put(84, 256, 2);
    put(92, pages_per_block, 4);
    put(96, blocks_per_target, 4);
    page[100] = 1;
    page[101] = 0x23;
    put(129, 0x0021, 2);
    put(133, 700, 2);
    put(135, 10000, 2);
    put(137, 25, 2);

    uint32_t crc = 0x4F4E;
    for (int i = 0; i < 254; i++) {
        crc ^= uint32_t(page[i]) << 8;
        for (int bit = 0; bit < 8; bit++)
            crc = (crc & 0x8000) ? ((crc << 1) ^ 0x8005) : (crc << 1);
        crc &= 0xFFFF;
    }
    put(254, crc, 2);
    return page;
}

double ns(int64_t ps) { return double(ps) / ps_per_ns; }

}

Channel::Channel(int number) : number(number)
{
    for (auto& target : targets) {
        target.blocks.resize(blocks_per_target);
        target.page_register.assign(page_bytes, 0xFF);
        target.mode = power_on_mode;
    }
    reseed();
}

void Channel::reseed()
{
    uint64_t base = seed * 0x9E3779B97F4A7C15ull + uint64_t(number) * 0x2545F4914F6CDD1Dull;
    time_random.seed(base ^ 0x1);
    fail_random.seed(base ^ 0x2);
    error_random.seed(base ^ 0x3);
    draw_factory_bad();
}

void Channel::draw_factory_bad()
{
    factory_drawn.clear();
    if (factory_bad_rate > 0) {
        std::mt19937_64 random((seed * 0x9E3779B97F4A7C15ull + uint64_t(number) * 0x2545F4914F6CDD1Dull) ^ 0x4);
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        // block 0 is left good, as devices guarantee it
        for (int t = 0; t < targets_per_channel; t++)
            for (int b = 1; b < blocks_per_target; b++)
                if (uniform(random) < factory_bad_rate)
                    factory_drawn.insert({t, b});
    }
    apply_factory_marks();
}

void Channel::apply_factory_marks()
{
    int64_t marked = 0;
    for (int t = 0; t < targets_per_channel; t++)
        for (int b = 0; b < blocks_per_target; b++) {
            bool bad = factory_listed.count({t, b}) || factory_drawn.count({t, b});
            targets[t].blocks[b].factory_bad = bad;
            marked += bad;
        }
    counts["factory_bad_blocks"] = marked;
}

void Channel::configure(const std::string& settings)
{
    std::vector<std::pair<std::string, std::string>> items;
    std::stringstream stream(settings);
    std::string item;
    while (std::getline(stream, item, ',')) {
        if (item.empty())
            continue;
        auto equals = item.find('=');
        if (equals == std::string::npos) {
            std::printf("flash ch%d: configuration item '%s' has no value\n", number, item.c_str());
            std::exit(2);
        }
        items.push_back({item.substr(0, equals), item.substr(equals + 1)});
    }

    auto list = [&](const std::string& value, int fields, auto action) {
        std::stringstream entries(value);
        std::string entry;
        while (std::getline(entries, entry, '/')) {
            int a = 0, b = 0, c = 0;
            int got = std::sscanf(entry.c_str(), "%d:%d:%d", &a, &b, &c);
            if (got != fields) {
                std::printf("flash ch%d: cannot parse list entry '%s'\n", number, entry.c_str());
                std::exit(2);
            }
            action(a, b, c);
        }
    };

    // seed first, so that the rates below draw from it
    for (auto& [key, value] : items)
        if (key == "seed") {
            seed = std::stoull(value, nullptr, 0);
            reseed();
        }

    for (auto& [key, value] : items) {
        if (key == "seed")
            continue;
        else if (key == "time_scale")
            time_scale = std::stod(value);
        else if (key == "times") {
            if (value == "distribution")
                time_mode = TimeMode::distribution;
            else if (value == "typical")
                time_mode = TimeMode::typical;
            else if (value == "maximum")
                time_mode = TimeMode::maximum;
            else {
                std::printf("flash ch%d: unknown times '%s'\n", number, value.c_str());
                std::exit(2);
            }
        } else if (key == "ber")
            ber = std::stod(value);
        else if (key == "factory_bad_rate") {
            factory_bad_rate = std::stod(value);
            draw_factory_bad();
        } else if (key == "factory_bad")
            list(value, 2, [&](int t, int b, int) { add_factory_bad(t, b); });
        else if (key == "program_fail_rate")
            program_fail_rate = std::stod(value);
        else if (key == "erase_fail_rate")
            erase_fail_rate = std::stod(value);
        else if (key == "program_fail")
            list(value, 3, [&](int t, int b, int p) { add_program_fail(t, b * pages_per_block + p); });
        else if (key == "erase_fail")
            list(value, 2, [&](int t, int b, int) { add_erase_fail(t, b); });
        else if (key == "slow_read")
            list(value, 3, [&](int t, int row, int us) { slow_reads[{t, row}] = int64_t(us) * ps_per_us; });
        else if (key == "fatal")
            fatal = std::stoi(value) != 0;
        else if (key == "power_on_mode") {
            power_on_mode = std::stoi(value);
            if (power_on_mode != 0 && power_on_mode != 5) {
                std::printf("flash ch%d: power_on_mode must be 0 or 5\n", number);
                std::exit(2);
            }
            for (auto& target : targets)
                if (!target.reset_seen)
                    target.mode = power_on_mode;
        } else if (key == "reset_to_mode0")
            reset_to_mode0 = std::stoi(value) != 0;
        else if (key == "suspend_code")
            suspend_code = std::stoi(value, nullptr, 16);
        else if (key == "resume_code")
            resume_code = std::stoi(value, nullptr, 16);
        else if (key == "suspend_latency_us")
            suspend_latency_us = std::stod(value);
        else if (key == "max_messages")
            max_messages = std::stoi(value);
        else {
            std::printf("flash ch%d: unknown configuration key '%s'\n", number, key.c_str());
            std::exit(2);
        }
    }
}

void Channel::add_factory_bad(int target, int block)
{
    factory_listed.insert({target, block});
    apply_factory_marks();
}

void Channel::add_program_fail(int target, int row) { program_fail_rows.insert({target, row}); }

void Channel::add_erase_fail(int target, int block) { erase_fail_blocks.insert({target, block}); }

void Channel::inject_bits(int target, int row, int sector, int count, bool sticky)
{
    targets[target].forced[uint32_t(row)].push_back({sector, count, sticky});
}

// a page stored without pins or checks, as if it had been programmed
void Channel::load_page(int target, int row, const uint8_t* data)
{
    Target& t = targets[target];
    Block& b = t.blocks[row / pages_per_block];
    t.pages[uint32_t(row)].assign(data, data + page_bytes);
    b.programmed |= uint64_t(1) << (row % pages_per_block);
    b.last_page = std::max(b.last_page, row % pages_per_block);
    bump("pages_loaded");
}

int Channel::peek(int target, int row, int column) const
{
    const Target& t = targets[target];
    auto found = t.pages.find(uint32_t(row));
    if (found != t.pages.end())
        return found->second[column];
    int block = row / pages_per_block;
    if (t.blocks[block].factory_bad && row % pages_per_block < 2 && column == 4096)
        return 0x00;
    return 0xFF;
}

bool Channel::programmed(int target, int row) const
{
    const Target& t = targets[target];
    return t.blocks[row / pages_per_block].programmed >> (row % pages_per_block) & 1;
}

int Channel::last_read_flips(int target, int sector) const { return targets[target].flips[sector]; }

// the array operation under way: 0 none, 1 read, 2 program, 3 erase, 4 reset, 5 suspend, 6 and 7 features,
// 8 parameter page, 9 program or erase refused by WP#
int Channel::operation(int target) const
{
    const Target& t = targets[target];
    return t.busy ? int(t.op) : 0;
}

int64_t Channel::count(const std::string& name) const
{
    auto found = counts.find(name);
    return found == counts.end() ? 0 : found->second;
}

void Channel::report() const
{
    std::printf("flash ch%d: %" PRId64 " errors (%" PRId64 " timing, %" PRId64 " protocol, %" PRId64
                " contention)\n",
                number, count("errors"), count("timing_errors"), count("protocol_errors"), count("contention"));
    for (auto& [name, value] : counts)
        if (value)
            std::printf("flash ch%d:   %-24s %" PRId64 "\n", number, name.c_str(), value);
}

int64_t Channel::limit(Param p, int target) const
{
    int mode = target >= 0 ? targets[target].mode : 5;
    return (mode == 0 ? mode0_ns[p] : mode5_ns[p]) * ps_per_ns;
}

void Channel::check_min(Param p, int64_t measured, int target, int64_t now)
{
    int64_t minimum = limit(p, target);
    if (measured >= minimum)
        return;
    char text[128];
    std::snprintf(text, sizeof text, "%s %.3f ns, minimum %.3f ns", param_names[p], ns(measured), ns(minimum));
    bump("timing_errors");
    note(param_names[p], target, now, text);
}

void Channel::protocol(const std::string& name, int target, int64_t now, const std::string& text)
{
    bump("protocol_errors");
    note(name, target, now, text);
}

void Channel::note(const std::string& name, int target, int64_t now, const std::string& text)
{
    bump(name);
    bump("errors");
    if (fatal)
        fatal_pending = true;
    int64_t& shown = messages[name];
    if (shown < max_messages && target >= 0)
        std::printf("flash ch%d t%d at %.3f ns: %s\n", number, target, ns(now), text.c_str());
    else if (shown < max_messages)
        std::printf("flash ch%d at %.3f ns: %s\n", number, ns(now), text.c_str());
    else if (shown == max_messages)
        std::printf("flash ch%d: further %s messages suppressed\n", number, name.c_str());
    shown++;
}

int Channel::selected(const Pins& pins) const
{
    int low = ~pins.ce_n & 0xF;
    if (low == 0)
        return -1;
    if (low & (low - 1))
        return -2;
    return __builtin_ctz(low);
}

int64_t Channel::scaled(double microseconds) const
{
    return std::max<int64_t>(1, int64_t(microseconds * time_scale * ps_per_us + 0.5));
}

int64_t Channel::draw_program_time()
{
    if (time_mode == TimeMode::typical)
        return scaled(250);
    if (time_mode == TimeMode::maximum)
        return scaled(700);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    if (uniform(time_random) >= 0.1)
        return scaled(250);
    bump("slow_programs");
    return scaled(250 + 450 * uniform(time_random));
}

int64_t Channel::draw_erase_time()
{
    if (time_mode == TimeMode::typical)
        return scaled(2000);
    if (time_mode == TimeMode::maximum)
        return scaled(10000);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    if (uniform(time_random) >= 0.1)
        return scaled(2000);
    bump("slow_erases");
    return scaled(2000 + 8000 * uniform(time_random));
}

void Channel::start(int index, Op op, int64_t now, int64_t duration)
{
    Target& t = targets[index];
    int64_t low_from = now + limit(tWB, index);
    if (t.busy && t.rb_low_from <= now)
        low_from = t.rb_low_from;
    t.busy = true;
    t.op = op;
    t.confirm_time = now;
    t.rb_low_from = low_from;
    t.busy_end = now + limit(tWB, index) + duration;
    t.rb_low_until = t.busy_end;
}

void Channel::advance(int64_t now)
{
    for (;;) {
        int next = -1;
        for (int i = 0; i < targets_per_channel; i++)
            if (targets[i].busy && targets[i].busy_end <= now &&
                (next < 0 || targets[i].busy_end < targets[next].busy_end))
                next = i;
        if (next < 0)
            return;
        finish(next, targets[next].busy_end);
    }
}

void Channel::finish(int index, int64_t at)
{
    Target& t = targets[index];
    Op op = t.op;
    t.busy = false;
    t.op = Op::none;
    t.ready_time = at;

    switch (op) {
    case Op::read:
        load_page(index, t.op_row);
        t.column = t.op_column;
        t.register_valid = true;
        break;
    case Op::parameter:
        t.out_index = 0;
        break;
    case Op::program: {
        int row = t.op_row;
        int block = row / pages_per_block;
        bool fail = block_bad(index, block) || program_fail_rows.count({index, row});
        if (!fail && program_fail_rate > 0) {
            std::uniform_real_distribution<double> uniform(0.0, 1.0);
            fail = uniform(fail_random) < program_fail_rate;
        }
        program_page(index, row, fail);
        break;
    }
    case Op::erase: {
        int block = t.op_row / pages_per_block;
        bool fail = block_bad(index, block) || erase_fail_blocks.count({index, block});
        if (!fail && erase_fail_rate > 0) {
            std::uniform_real_distribution<double> uniform(0.0, 1.0);
            fail = uniform(fail_random) < erase_fail_rate;
        }
        t.suspended = false;
        t.suspended_block = -1;
        if (fail) {
            t.fail = true;
            bump("erase_failures");
            if (!t.blocks[block].factory_bad && !t.blocks[block].grown_bad) {
                t.blocks[block].grown_bad = true;
                bump("grown_bad_blocks");
            }
        } else
            erase_block(index, block);
        break;
    }
    case Op::suspend:
        t.suspended = true;
        break;
    case Op::features_set:
        if (t.address[0] != 0x01)
            break;
        if (t.feature_bytes[0] == 0 || t.feature_bytes[0] == 5)
            t.mode = t.feature_bytes[0];
        break;
    case Op::features_get:
        t.out_index = 0;
        break;
    case Op::wp_fail:
        t.fail = true;
        break;
    case Op::reset:
    case Op::none:
        break;
    }
}

bool Channel::block_bad(int index, int block) const
{
    const Block& b = targets[index].blocks[block];
    return b.factory_bad || b.grown_bad;
}

void Channel::erase_block(int index, int block)
{
    Target& t = targets[index];
    for (int p = 0; p < pages_per_block; p++)
        t.pages.erase(uint32_t(block * pages_per_block + p));
    t.blocks[block].programmed = 0;
    t.blocks[block].last_page = -1;
}

void Channel::program_page(int index, int row, bool fail)
{
    Target& t = targets[index];
    int block = row / pages_per_block;
    Block& b = t.blocks[block];

    if (fail) {
        t.fail = true;
        bump("program_failures");
        if (b.factory_bad)
            return;
        if (!b.grown_bad) {
            b.grown_bad = true;
            bump("grown_bad_blocks");
        }
    }

    std::vector<uint8_t> data = t.page_register;
    // a failed program leaves data that the sector code cannot correct
    if (fail)
        for (int i = 0; i < page_bytes; i += 16)
            data[i] = uint8_t(~data[i]);

    auto found = t.pages.find(uint32_t(row));
    if (found != t.pages.end())
        for (int i = 0; i < page_bytes; i++)
            found->second[i] &= data[i];
    else
        t.pages[uint32_t(row)] = data;
    b.programmed |= uint64_t(1) << (row % pages_per_block);
    b.last_page = std::max(b.last_page, row % pages_per_block);
}

int Channel::strength_parity_bytes(const std::vector<uint8_t>& page) const
{
    int value = 0;
    for (int bit = 0; bit < 8; bit++) {
        int ones = 0;
        for (int i = 4336; i < 4344; i++)
            ones += page[i] >> bit & 1;
        if (ones >= 5)
            value |= 1 << bit;
    }
    return value == 0x20 ? 56 : 42;
}

void Channel::load_page(int index, int row)
{
    Target& t = targets[index];
    for (int c = 0; c < page_bytes; c++)
        t.page_register[c] = uint8_t(peek(index, row, c));
    bump("reads");
    apply_read_errors(index, row);
}

void Channel::apply_read_errors(int index, int row)
{
    Target& t = targets[index];
    std::vector<uint8_t>& data = t.page_register;
    bool written = t.pages.count(uint32_t(row)) != 0;
    int parity_bytes = written ? strength_parity_bytes(t.pages[uint32_t(row)]) : 42;
    std::set<int> flips;

    // exact counts within a sector's codeword
    auto forced = t.forced.find(uint32_t(row));
    if (forced != t.forced.end()) {
        auto& list = forced->second;
        for (auto& entry : list) {
            std::vector<int> bytes;
            for (int c = 0; c < page_bytes; c++)
                if (codeword_sector(c, parity_bytes) == entry.sector)
                    bytes.push_back(c);
            int bits = int(bytes.size()) * 8;
            int taken = 0;
            for (int position : flips)
                taken += codeword_sector(position / 8, parity_bytes) == entry.sector;
            int wanted = std::min(entry.count, bits - taken);
            std::uniform_int_distribution<int> pick(0, bits - 1);
            for (int added = 0; added < wanted;) {
                int bit = pick(error_random);
                added += flips.insert(bytes[bit / 8] * 8 + bit % 8).second;
            }
            bump("forced_bit_injections");
        }
        list.erase(std::remove_if(list.begin(), list.end(), [](const ForcedErrors& e) { return !e.sticky; }),
                   list.end());
        if (list.empty())
            t.forced.erase(forced);
    }

    // random errors at the bit error rate
    if (ber > 0) {
        std::binomial_distribution<int> how_many(page_bytes * 8, ber);
        std::uniform_int_distribution<int> pick(0, page_bytes * 8 - 1);
        int n = how_many(error_random);
        // a random error never cancels a forced one
        for (int i = 0; i < n; i++)
            flips.insert(pick(error_random));
    }

    for (int s = 0; s < sectors_per_page; s++)
        t.flips[s] = 0;
    int in_codewords = 0;
    for (int position : flips) {
        data[position / 8] ^= uint8_t(1 << (position % 8));
        int sector = codeword_sector(position / 8, parity_bytes);
        if (sector >= 0) {
            t.flips[sector]++;
            in_codewords++;
        }
    }
    bump("bits_flipped", int64_t(flips.size()));

    if (!written) {
        bump("erased_page_flips", int64_t(flips.size()));
        return;
    }
    bump("bits_flipped_codeword", in_codewords);
    int correctable = parity_bytes == 56 ? 32 : 24;
    for (int s = 0; s < sectors_per_page; s++) {
        bump("sectors_read");
        if (t.flips[s] == 0)
            bump("sectors_clean");
        else if (t.flips[s] <= correctable)
            bump("sectors_correctable");
        else
            bump("sectors_uncorrectable");
        if (t.flips[s] > counts["max_sector_flips"])
            counts["max_sector_flips"] = t.flips[s];
    }
}

uint8_t Channel::status(int index) const
{
    const Target& t = targets[index];
    uint8_t value = 0;
    if (last.wp_n)
        value |= 0x80;
    if (!t.busy)
        value |= 0x60;
    if (t.suspended)
        value |= 0x04;
    if (t.fail && !t.busy)
        value |= 0x01;
    return value;
}

bool Channel::decode_row(int index, int first, int64_t now, int& row)
{
    const Target& t = targets[index];
    uint32_t value = t.address[first] | t.address[first + 1] << 8 | t.address[first + 2] << 16;
    if (value >> 18) {
        protocol("row_out_of_range", index, now, "row address beyond the one LUN");
        return false;
    }
    row = int(value);
    return true;
}

void Channel::latch_command(int index, uint8_t code, int64_t now)
{
    Target& t = targets[index];
    char text[96];

    if (!t.reset_seen && code != 0xFF) {
        std::snprintf(text, sizeof text, "command %02Xh before the first RESET", code);
        protocol("command_before_reset", index, now, text);
    }

    if (t.busy) {
        bool erasing = t.op == Op::erase;
        if (code != 0x70 && code != 0xFF && !(code == suspend_code && erasing)) {
            std::snprintf(text, sizeof text, "command %02Xh while busy", code);
            protocol("command_while_busy", index, now, text);
            return;
        }
    }

    bool sequence_open = t.pending >= 0 && t.pending != 0x00;
    if (t.pending == 0x00 && t.address_count > 0)
        sequence_open = true;
    bool is_confirm = (code == 0x30 && t.pending == 0x00) || (code == 0x10 && t.pending == 0x80) ||
                      (code == 0xD0 && t.pending == 0x60);
    // a command in the data input of a program ends it without programming
    if (sequence_open && !is_confirm && t.pending == 0x80)
        bump("data_inputs_ended");
    else if (sequence_open && !is_confirm && code != 0xFF) {
        std::snprintf(text, sizeof text, "command %02Xh abandons the sequence of %02Xh", code, t.pending);
        protocol("incomplete_command", index, now, text);
    }

    if (code == 0xFF) {
        int64_t duration = scaled(5);
        if (t.busy && t.op == Op::program) {
            duration = scaled(10);
            bump("aborted_programs");
            int row = t.op_row;
            Block& b = t.blocks[row / pages_per_block];
            if (!b.factory_bad) {
                std::vector<uint8_t> garbage(page_bytes);
                for (auto& byte : garbage)
                    byte = uint8_t(error_random());
                t.pages[uint32_t(row)] = garbage;
                b.programmed |= uint64_t(1) << (row % pages_per_block);
                b.last_page = std::max(b.last_page, row % pages_per_block);
            }
        }
        if (t.busy && t.op == Op::read)
            bump("aborted_reads");
        bool erasing = t.busy && (t.op == Op::erase || t.op == Op::suspend);
        if (erasing || t.suspended) {
            duration = scaled(500);
            bump("aborted_erases");
            int block = erasing ? t.op_row / pages_per_block : t.suspended_block;
            t.blocks[block].programmed = ~uint64_t(0);
            t.blocks[block].last_page = pages_per_block - 1;
        }
        start(index, Op::reset, now, duration);
        t.reset_seen = true;
        if (reset_to_mode0)
            t.mode = 0;
        t.fail = false;
        t.suspended = false;
        t.suspended_block = -1;
        t.pending = -1;
        t.out = Out::none;
        t.register_valid = false;
        bump("resets");
        return;
    }

    if (code == 0x70) {
        t.out = Out::status;
        t.pending = -1;
        bump("status_commands");
        return;
    }

    if (code == suspend_code) {
        if (!(t.busy && t.op == Op::erase)) {
            protocol("suspend_misuse", index, now, "erase suspend with no erase running");
            return;
        }
        int64_t latency = scaled(suspend_latency_us);
        int64_t remaining = t.busy_end - now;
        bump("suspends");
        if (remaining <= limit(tWB, index) + latency)
            return;
        t.erase_remaining = remaining - limit(tWB, index);
        t.suspended_block = t.op_row / pages_per_block;
        t.busy_end = now + limit(tWB, index) + latency;
        t.rb_low_until = t.busy_end;
        t.op = Op::suspend;
        t.confirm_time = now;
        return;
    }

    if (code == resume_code) {
        if (!t.suspended) {
            protocol("suspend_misuse", index, now, "erase resume with no erase suspended");
            return;
        }
        t.suspended = false;
        t.op_row = t.suspended_block * pages_per_block;
        start(index, Op::erase, now, t.erase_remaining);
        t.suspended_block = -1;
        bump("resumes");
        return;
    }

    switch (code) {
    case 0x00:
    case 0x80:
    case 0x60:
    case 0x90:
    case 0xEC:
    case 0xEF:
    case 0xEE:
        t.pending = code;
        t.address_count = 0;
        t.data_count = 0;
        t.last_address_rise = never;
        if (code == 0x80) {
            std::fill(t.page_register.begin(), t.page_register.end(), 0xFF);
            t.register_valid = false;
        }
        if (code != 0x00)
            t.out = Out::none;
        return;
    case 0x30:
        if (t.pending == 0x00)
            confirm_read(index, now);
        else
            protocol("incomplete_command", index, now, "30h without 00h");
        t.pending = -1;
        return;
    case 0x10:
        if (t.pending == 0x80)
            confirm_program(index, now);
        else
            protocol("incomplete_command", index, now, "10h without 80h");
        t.pending = -1;
        return;
    case 0xD0:
        if (t.pending == 0x60)
            confirm_erase(index, now);
        else
            protocol("incomplete_command", index, now, "D0h without 60h");
        t.pending = -1;
        return;
    default:
        std::snprintf(text, sizeof text, "unsupported command %02Xh", code);
        protocol("unsupported_command", index, now, text);
        t.pending = -1;
        return;
    }
}

void Channel::confirm_read(int index, int64_t now)
{
    Target& t = targets[index];
    if (t.address_count != 5) {
        protocol("address_cycles", index, now, "READ with " + std::to_string(t.address_count) + " address cycles");
        return;
    }
    int column = t.address[0] | t.address[1] << 8;
    int row;
    if (!decode_row(index, 2, now, row))
        return;
    if (column >= page_bytes) {
        protocol("column_out_of_range", index, now, "column " + std::to_string(column));
        return;
    }
    if (t.suspended && row / pages_per_block == t.suspended_block)
        protocol("suspended_block_access", index, now, "READ of the block whose erase is suspended");
    t.op_row = row;
    t.op_column = column;
    t.fail = false;
    t.out = Out::data;
    t.register_valid = false;

    // a listed slow read keeps its own time, unscaled, and is used once
    int64_t duration = scaled(25);
    auto slow = slow_reads.find({index, row});
    if (slow != slow_reads.end()) {
        duration = slow->second;
        slow_reads.erase(slow);
        bump("slow_reads");
    }
    start(index, Op::read, now, duration);
}

void Channel::confirm_program(int index, int64_t now)
{
    Target& t = targets[index];
    if (t.address_count != 5) {
        protocol("address_cycles", index, now,
                 "PAGE PROGRAM with " + std::to_string(t.address_count) + " address cycles");
        return;
    }
    int row;
    if (!decode_row(index, 2, now, row))
        return;
    int block = row / pages_per_block;
    int page = row % pages_per_block;
    Block& b = t.blocks[block];
    t.fail = false;
    t.out = Out::none;

    if (!last.wp_n) {
        protocol("write_protected", index, now, "PAGE PROGRAM with WP# low");
        start(index, Op::wp_fail, now, wp_fail_busy);
        return;
    }
    if (t.suspended && block == t.suspended_block) {
        protocol("suspended_block_access", index, now, "PAGE PROGRAM of the block whose erase is suspended");
        start(index, Op::wp_fail, now, wp_fail_busy);
        return;
    }
    if (b.programmed >> page & 1)
        protocol("program_not_erased", index, now,
                 "PAGE PROGRAM of block " + std::to_string(block) + " page " + std::to_string(page) +
                     ", which is not erased");
    else if (page <= b.last_page)
        protocol("page_order", index, now,
                 "PAGE PROGRAM of block " + std::to_string(block) + " page " + std::to_string(page) +
                     " after page " + std::to_string(b.last_page));
    t.op_row = row;
    bump("programs");
    start(index, Op::program, now, draw_program_time());
}

void Channel::confirm_erase(int index, int64_t now)
{
    Target& t = targets[index];
    if (t.address_count != 3) {
        protocol("address_cycles", index, now,
                 "BLOCK ERASE with " + std::to_string(t.address_count) + " address cycles");
        return;
    }
    int row;
    if (!decode_row(index, 0, now, row))
        return;
    t.fail = false;
    t.out = Out::none;
    if (!last.wp_n) {
        protocol("write_protected", index, now, "BLOCK ERASE with WP# low");
        start(index, Op::wp_fail, now, wp_fail_busy);
        return;
    }
    if (t.suspended) {
        protocol("suspend_misuse", index, now, "BLOCK ERASE while an erase is suspended");
        start(index, Op::wp_fail, now, wp_fail_busy);
        return;
    }
    t.op_row = row - row % pages_per_block;
    bump("erases");
    start(index, Op::erase, now, draw_erase_time());
}

void Channel::latch_address(int index, uint8_t value, int64_t now)
{
    Target& t = targets[index];
    int expected = 0;
    switch (t.pending) {
    case 0x00:
    case 0x80:
        expected = 5;
        break;
    case 0x60:
        expected = 3;
        break;
    case 0x90:
    case 0xEC:
    case 0xEF:
    case 0xEE:
        expected = 1;
        break;
    default:
        protocol("address_cycles", index, now, "address cycle with no command");
        return;
    }
    if (t.address_count >= expected) {
        protocol("address_cycles", index, now, "address cycle beyond the command's " + std::to_string(expected));
        return;
    }
    t.address[t.address_count++] = value;
    t.last_address_rise = now;

    if (t.address_count != expected)
        return;
    if (t.pending == 0x80) {
        t.column = t.address[0] | t.address[1] << 8;
        if (t.column >= page_bytes)
            protocol("column_out_of_range", index, now, "column " + std::to_string(t.column));
    } else if (t.pending == 0x90) {
        t.out = Out::id;
        t.id_address = value;
        t.out_index = 0;
        t.pending = -1;
        bump("id_reads");
    } else if (t.pending == 0xEC) {
        if (value != 0x00)
            protocol("feature_address", index, now, "READ PARAMETER PAGE address other than 00h");
        t.out = Out::parameter;
        t.pending = -1;
        bump("parameter_reads");
        start(index, Op::parameter, now, scaled(25));
    } else if (t.pending == 0xEE) {
        if (value != 0x01)
            protocol("feature_address", index, now, "GET FEATURES of an unsupported feature address");
        t.out = Out::features;
        t.pending = -1;
        bump("feature_gets");
        start(index, Op::features_get, now, feature_busy);
    }
}

void Channel::latch_data(int index, uint8_t value, int64_t now)
{
    Target& t = targets[index];
    bool program = t.pending == 0x80 && t.address_count == 5;
    bool features = t.pending == 0xEF && t.address_count == 1;
    if (!program && !features) {
        protocol("data_without_command", index, now, "data cycle outside a data input");
        return;
    }
    if (t.data_count == 0)
        check_min(tADL, now - t.last_address_rise, index, now);
    t.data_count++;

    if (program) {
        if (t.column >= page_bytes) {
            if (t.column == page_bytes)
                protocol("data_in_overrun", index, now, "data input beyond column 4351");
            t.column++;
            return;
        }
        t.page_register[t.column++] = value;
        return;
    }

    t.feature_bytes[t.data_count - 1] = value;
    if (t.data_count < 4)
        return;
    t.pending = -1;
    if (t.address[0] != 0x01)
        protocol("feature_address", index, now, "SET FEATURES of an unsupported feature address");
    else if (t.feature_bytes[0] != 0 && t.feature_bytes[0] != 5)
        protocol("timing_mode", index, now, "timing mode " + std::to_string(t.feature_bytes[0]) + " is not modelled");
    bump("feature_sets");
    start(index, Op::features_set, now, feature_busy);
}

uint8_t Channel::output_byte(int index, int64_t now)
{
    Target& t = targets[index];

    // 00h with no address returns to data output after READ STATUS
    if (t.pending == 0x00 && t.address_count == 0) {
        t.pending = -1;
        if (t.register_valid || (t.busy && t.op == Op::read))
            t.out = Out::data;
    }

    if (t.busy && t.out != Out::status) {
        protocol("read_while_busy", index, now, "data output while the target is busy");
        return 0x00;
    }

    switch (t.out) {
    case Out::status:
        bump("status_reads");
        return status(index);
    case Out::data:
        if (t.column >= page_bytes) {
            if (t.column == page_bytes)
                protocol("data_out_overrun", index, now, "data output beyond column 4351");
            t.column++;
            return 0x00;
        }
        return t.page_register[t.column++];
    case Out::id: {
        int i = t.out_index++;
        if (t.id_address == 0x20)
            return i < 4 ? onfi_bytes[i] : 0x00;
        return i < 5 ? id_bytes[i] : 0x00;
    }
    case Out::parameter: {
        static const std::vector<uint8_t> page = parameter_page();
        return page[t.out_index++ % 256];
    }
    case Out::features:
        return t.out_index++ == 0 ? uint8_t(t.mode) : 0x00;
    case Out::none:
        break;
    }
    protocol("read_no_output", index, now, "RE# pulse with no output selected");
    return 0x00;
}

void Channel::plan_truncate(int64_t from)
{
    while (!plan.empty() && plan.back().time >= from)
        plan.pop_back();
}

void Channel::plan_push(int64_t time, bool oe, uint8_t value) { plan.push_back({time, oe, value}); }

const Channel::Entry* Channel::plan_at(int64_t t) const
{
    const Entry* found = nullptr;
    for (auto& entry : plan)
        if (entry.time <= t)
            found = &entry;
    return found;
}

void Channel::on_we_fall(int64_t now, const Pins& pins)
{
    int sel = selected(pins);
    if (sel < 0)
        return;
    check_min(tWH, now - we_rise, sel, now);
    check_min(tWC, now - we_fall, sel, now);
    check_min(tRHW, now - re_rise, sel, now);
    check_min(tWW, now - wp_change, sel, now);
    if (!pins.re_n)
        protocol("we_re_overlap", sel, now, "WE# falls while RE# is low");
}

void Channel::on_we_rise(int64_t now, const Pins& pins)
{
    we_rise_latched = false;
    int sel = selected(pins);
    if (sel == -1) {
        bump("write_deselected");
        return;
    }
    if (sel < 0) {
        protocol("multiple_targets", -1, now, "WE# pulse with more than one CE# low");
        return;
    }
    Target& t = targets[sel];
    check_min(tWP, now - we_fall, sel, now);
    check_min(tCS, now - t.ce_fall, sel, now);
    check_min(tCLS, now - cle_change, sel, now);
    check_min(tALS, now - ale_change, sel, now);
    check_min(tDS, now - dq_change, sel, now);
    if (pins.dq_unknown)
        protocol("data_unknown", sel, now, "DQ unknown when WE# rises");

    we_rise_latched = true;
    we_rise_target = sel;
    uint8_t value = uint8_t(pins.dq);
    if (pins.cle && pins.ale)
        protocol("cle_ale_both", sel, now, "CLE and ALE both high when WE# rises");
    else if (pins.cle)
        latch_command(sel, value, now);
    else if (pins.ale)
        latch_address(sel, value, now);
    else
        latch_data(sel, value, now);
}

void Channel::on_re_fall(int64_t now, const Pins& pins)
{
    int sel = selected(pins);
    if (sel == -1) {
        bump("read_deselected");
        return;
    }
    if (sel < 0) {
        protocol("multiple_targets", -1, now, "RE# pulse with more than one CE# low");
        return;
    }
    Target& t = targets[sel];
    check_min(tREH, now - re_rise, sel, now);
    check_min(tRC, now - re_fall, sel, now);
    check_min(tWHR, now - we_rise, sel, now);
    check_min(tCR, now - t.ce_fall, sel, now);
    if (!pins.cle)
        check_min(tCLR, now - cle_change, sel, now);
    if (!pins.ale)
        check_min(tAR, now - ale_change, sel, now);
    if (now - t.confirm_time < limit(tWB, sel)) {
        char text[96];
        std::snprintf(text, sizeof text, "tWB: RE# low %.3f ns after a confirm, before R/B# can fall",
                      ns(now - t.confirm_time));
        bump("timing_errors");
        note("tWB", sel, now, text);
    }
    if (!pins.we_n)
        protocol("we_re_overlap", sel, now, "RE# falls while WE# is low");

    bool data_after_busy = (t.out == Out::data || t.out == Out::parameter || t.out == Out::features) && !t.busy;
    if (data_after_busy)
        check_min(tRR, now - t.ready_time, sel, now);

    uint8_t value = output_byte(sel, now);

    // drive the complement until the byte is valid, so that an early capture sees wrong data
    int64_t keep = now;
    if (drive_target == sel && hold_until > now)
        keep = std::max(hold_until, now + limit(tRLOH, sel));
    plan_truncate(keep);
    plan_push(keep, true, uint8_t(~value));
    int64_t valid = std::max({now + limit(tREA, sel), t.ce_fall + limit(tCEA, sel), keep});
    plan_push(valid, true, value);
    drive_target = sel;
    drive_byte = value;
    drive_valid = valid;
    hold_until = INT64_MAX / 4;
}

void Channel::on_re_rise(int64_t now, const Pins& pins)
{
    int sel = selected(pins);
    if (sel < 0)
        return;
    check_min(tRP, now - re_fall, sel, now);
    if (drive_target != sel)
        return;
    int64_t hold = std::max(now + limit(tRHOH, sel), drive_valid);
    int64_t release = std::max(now + limit(tRHZ, sel), hold);
    hold_until = hold;
    plan_truncate(hold);
    plan_push(hold, true, uint8_t(~drive_byte));
    plan_push(release, false, 0);
}

void Channel::on_ce_rise(int index, int64_t now)
{
    Target& t = targets[index];
    t.ce_rise = now;
    if (we_rise_latched && we_rise_target == index)
        check_min(tCH, now - we_rise, index, now);
    if (drive_target != index || plan.empty())
        return;
    int64_t release = plan.back().oe ? INT64_MAX / 4 : plan.back().time;
    int64_t hold = now + limit(tCOH, index);
    int64_t off = now + limit(tCHZ, index);
    if (release <= hold)
        return;
    plan_truncate(hold);
    hold_until = std::min(hold_until, hold);
    if (off > hold)
        plan_push(hold, true, uint8_t(~drive_byte));
    plan_push(std::min(off, release), false, 0);
}

void Channel::on_host_dq(int64_t now)
{
    dq_change = now;
    if (!we_rise_latched)
        return;
    int64_t since = now - we_rise;
    int64_t minimum = limit(tDH, we_rise_target);
    if (since < minimum)
        check_min(tDH, since, we_rise_target, now);
}

int Channel::eval(int64_t now, const Pins& pins, Outputs& out)
{
    if (now < last_now) {
        std::printf("flash ch%d: time went backwards (%" PRId64 " ps after %" PRId64 " ps)\n", number, now,
                    last_now);
        std::exit(2);
    }
    last_now = now;
    advance(now);

    if (first_eval) {
        first_eval = false;
        last = pins;
    }

    // selections that start come first, those that end last
    for (int i = 0; i < targets_per_channel; i++)
        if ((last.ce_n >> i & 1) && !(pins.ce_n >> i & 1))
            targets[i].ce_fall = now;
    int ce_n_for_edges = pins.ce_n & last.ce_n;
    Pins during = pins;
    during.ce_n = ce_n_for_edges;

    if (pins.wp_n != last.wp_n)
        wp_change = now;

    if (pins.cle != last.cle) {
        cle_change = now;
        if (we_rise_latched && now - we_rise < limit(tCLH, we_rise_target))
            check_min(tCLH, now - we_rise, we_rise_target, now);
    }
    if (pins.ale != last.ale) {
        ale_change = now;
        if (we_rise_latched && now - we_rise < limit(tALH, we_rise_target))
            check_min(tALH, now - we_rise, we_rise_target, now);
    }

    const Entry* driving = plan_at(now);
    bool model_drives = driving && driving->oe;
    if (pins.dq != last.dq || pins.dq_unknown != last.dq_unknown) {
        bool own = model_drives && !pins.dq_unknown && uint8_t(pins.dq) == driving->value;
        if (!own)
            on_host_dq(now);
    }

    // strobes with every CE# high reach no target and leave no timing history
    bool deselected = selected(during) == -1;
    last.wp_n = pins.wp_n;
    if (pins.we_n != last.we_n) {
        if (!pins.we_n) {
            on_we_fall(now, during);
            if (!deselected)
                we_fall = now;
        } else {
            on_we_rise(now, during);
            if (!deselected)
                we_rise = now;
        }
    }
    if (pins.re_n != last.re_n) {
        if (!pins.re_n) {
            on_re_fall(now, during);
            if (!deselected)
                re_fall = now;
        } else {
            on_re_rise(now, during);
            if (!deselected)
                re_rise = now;
        }
    }

    for (int i = 0; i < targets_per_channel; i++)
        if (!(last.ce_n >> i & 1) && (pins.ce_n >> i & 1))
            on_ce_rise(i, now);

    last = pins;

    // contention: the model has driven for at least 1 ps and the bus disagrees
    driving = plan_at(now);
    if (driving && driving->oe && driving->time < now && contention_entry != driving->time &&
        (pins.dq_unknown || uint8_t(pins.dq) != driving->value)) {
        contention_entry = driving->time;
        char text[96];
        std::snprintf(text, sizeof text, "DQ reads %02Xh while the target drives %02Xh", pins.dq & 0xFF,
                      driving->value);
        note("contention", drive_target, now, text);
    }

    // outputs
    while (plan.size() > 1 && plan[1].time <= now)
        plan.erase(plan.begin());
    driving = plan_at(now);
    out.dq_oe = driving && driving->oe;
    out.dq = driving ? driving->value : 0;
    out.rb_n = 0;
    int64_t next = INT64_MAX;
    for (int i = 0; i < targets_per_channel; i++) {
        const Target& t = targets[i];
        bool low = t.busy && now >= t.rb_low_from && now < t.rb_low_until;
        if (!low)
            out.rb_n |= 1 << i;
        if (t.busy) {
            if (t.rb_low_from > now)
                next = std::min(next, t.rb_low_from);
            if (t.rb_low_until > now)
                next = std::min(next, t.rb_low_until);
            next = std::min(next, std::max(t.busy_end, now + 1));
        }
    }
    for (auto& entry : plan) {
        if (entry.time > now)
            next = std::min(next, entry.time);
        if (entry.oe && entry.time + 1 > now)
            next = std::min(next, entry.time + 1);
    }
    out.next_ps = next == INT64_MAX ? -1 : next;

    int flags = fatal_pending ? 1 : 0;
    fatal_pending = false;
    return flags;
}

Channel* channel(int number, bool create)
{
    auto& channels = registry();
    auto found = channels.find(number);
    if (found != channels.end())
        return found->second.get();
    if (!create)
        return nullptr;
    auto made = std::make_unique<Channel>(number);
    Channel* pointer = made.get();
    channels[number] = std::move(made);
    return pointer;
}

int64_t total(const std::string& name)
{
    int64_t sum = 0;
    bool maximum = name.rfind("max_", 0) == 0;
    for (auto& [number, entry] : registry()) {
        int64_t value = entry->count(name);
        sum = maximum ? std::max(sum, value) : sum + value;
    }
    return sum;
}

}

// DPI entry points
extern "C" {

int flash_open(int channel)
{
    flash::Channel* c = flash::channel(channel);
    if (c->opened) {
        std::printf("flash: channel %d opened twice\n", channel);
        return 1;
    }
    c->opened = true;
    return 0;
}

void flash_configure(int channel, const char* settings) { flash::channel(channel)->configure(settings); }

int flash_eval(int channel, long long now_ps, int cle, int ale, int we_n, int re_n, int wp_n, int ce_n, int dq,
               int* dq_oe, int* dq_out, int* rb_n, long long* next_ps)
{
    flash::Pins pins;
    pins.cle = cle & 1;
    pins.ale = ale & 1;
    pins.we_n = we_n & 1;
    pins.re_n = re_n & 1;
    pins.wp_n = wp_n & 1;
    pins.ce_n = ce_n & 0xF;
    pins.dq = dq & 0xFF;
    pins.dq_unknown = (dq >> 8) & 1;
    flash::Outputs out;
    int flags = flash::channel(channel)->eval(now_ps, pins, out);
    *dq_oe = out.dq_oe;
    *dq_out = out.dq;
    *rb_n = out.rb_n;
    *next_ps = out.next_ps;
    return flags;
}

long long flash_count(int channel, const char* name)
{
    if (channel < 0)
        return flash::total(name);
    flash::Channel* c = flash::channel(channel, false);
    return c ? c->count(name) : 0;
}

void flash_report(int channel)
{
    flash::Channel* c = flash::channel(channel, false);
    if (c)
        c->report();
}

void flash_add_factory_bad(int channel, int target, int block)
{
    flash::channel(channel)->add_factory_bad(target, block);
}

void flash_add_program_fail(int channel, int target, int row)
{
    flash::channel(channel)->add_program_fail(target, row);
}

void flash_add_erase_fail(int channel, int target, int block)
{
    flash::channel(channel)->add_erase_fail(target, block);
}

void flash_inject_bits(int channel, int target, int row, int sector, int count, int sticky)
{
    flash::channel(channel)->inject_bits(target, row, sector, count, sticky != 0);
}

// for C++ callers such as a scoreboard, 4,352 bytes
void flash_load_page(int channel, int target, int row, const unsigned char* data)
{
    flash::channel(channel)->load_page(target, row, data);
}

int flash_peek(int channel, int target, int row, int column)
{
    return flash::channel(channel)->peek(target, row, column);
}

int flash_programmed(int channel, int target, int row) { return flash::channel(channel)->programmed(target, row); }

int flash_operation(int channel, int target) { return flash::channel(channel)->operation(target); }

int flash_last_read_flips(int channel, int target, int sector)
{
    return flash::channel(channel)->last_read_flips(target, sector);
}

}
