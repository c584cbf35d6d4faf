#include "partner.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <iterator>

#include "recmodel.h"

uint32_t splitmix32(uint64_t x)
{
    uint64_t z = x + 0x9E3779B97F4A7C15ull;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    z = z ^ (z >> 31);
    return (uint32_t)z;
}

namespace partner {

namespace {

const uint8_t k28_5 = 0xBC;
const uint8_t k28_2 = 0x5C;
const uint8_t k28_3 = 0x7C;
const uint8_t k27_7 = 0xFB;
const uint32_t align_word = 0xBCBCBCBC;

uint8_t byte_of(uint32_t word, int lane)
{
    return (uint8_t)(word >> (8 * lane));
}

bool is_comma(const Symbol &symbol)
{
    return symbol.k && !symbol.error && symbol.byte == k28_5;
}

// INIT is built here because the model's control-word functions still reject
// FLAGS bit 2 (UP)
uint32_t init_word(int expected, int flags)
{
    uint8_t bytes[3] = {k27_7, (uint8_t)expected, (uint8_t)flags};
    return bytes[0] | bytes[1] << 8 | bytes[2] << 16 | (uint32_t)rm_crc8(bytes, 3) << 24;
}

// 0 good, -1 malformed, -2 bad CRC-8
int check_init(uint32_t word, int &expected, int &flags)
{
    uint8_t bytes[3] = {byte_of(word, 0), byte_of(word, 1), byte_of(word, 2)};
    if (bytes[0] != k27_7 || (bytes[2] & 0xF8))
        return -1;
    expected = bytes[1];
    flags = bytes[2];
    return rm_crc8(bytes, 3) == byte_of(word, 3) ? 0 : -2;
}

}

Fault fault_from_name(const std::string &name, bool &ok)
{
    ok = true;
    if (name == "none" || name.empty())
        return Fault::none;
    if (name == "crc")
        return Fault::crc;
    if (name == "duplicate")
        return Fault::duplicate;
    if (name == "drop")
        return Fault::drop;
    if (name == "no_retry")
        return Fault::no_retry;
    if (name == "no_credit")
        return Fault::no_credit;
    if (name == "answer_up")
        return Fault::answer_up;
    if (name == "down_up")
        return Fault::down_up;
    if (name == "no_answer")
        return Fault::no_answer;
    if (name == "keep_grant")
        return Fault::keep_grant;
    if (name == "keep_window")
        return Fault::keep_window;
    if (name == "ignore_seen_cold")
        return Fault::ignore_seen_cold;
    if (name == "warm_entry_only")
        return Fault::warm_entry_only;
    if (name == "cold_unconfirmed")
        return Fault::cold_unconfirmed;
    ok = false;
    return Fault::none;
}

Partner::Partner(int port_number, const std::string &partner_name, uint32_t seed)
    : name(partner_name), port(port_number), random(seed)
{
    for (int vc = 0; vc < vcs; vc++) {
        sources[vc].stream = port * vcs + vc;
        rx_vcs[vc].check_stream = vc;
    }
}

void Partner::log(const std::string &text) const
{
    if (!quiet)
        std::printf("%s %.3f ns: %s\n", name.c_str(), now, text.c_str());
}

void Partner::protocol_error(const std::string &text)
{
    counts["protocol_errors"]++;
    char stamp[64];
    std::snprintf(stamp, sizeof stamp, "%.3f ns: ", now);
    if (errors.size() < 1000)
        errors.push_back(stamp + text);
    if (!quiet)
        std::printf("%s %sprotocol error: %s\n", name.c_str(), stamp, text.c_str());
}

const std::string &Partner::error_text(int index) const
{
    static const std::string none;
    if (index < 0 || index >= (int)errors.size())
        return none;
    return errors[index];
}

// configuration

void Partner::set_source(int vc, bool enabled, double rate, int frame_words, double start, uint64_t total)
{
    TxSource &source = sources[vc];
    source.enabled = enabled;
    source.rate = rate;
    source.frame_words = std::min(std::max(frame_words, 1), max_frame_words);
    source.start = start;
    source.total = total;
}

void Partner::set_source_stream(int vc, int stream, uint32_t first_index)
{
    sources[vc].stream = stream;
    sources[vc].first_index = first_index;
}

void Partner::add_words(int vc, uint64_t words)
{
    sources[vc].total += words;
}

void Partner::set_drain(int vc, bool automatic, double rate)
{
    rx_vcs[vc].auto_drain = automatic;
    rx_vcs[vc].drain_rate = rate;
}

void Partner::set_check(int vc, bool enabled, int stream, uint32_t first_index)
{
    rx_vcs[vc].check = enabled;
    rx_vcs[vc].check_stream = stream;
    rx_vcs[vc].check_index = first_index;
}

// words that a checker expects to be damaged, such as a sector past the correction limit in a played file
void Partner::add_check_skip(int vc, uint32_t first_index, uint32_t count)
{
    rx_vcs[vc].check_skip[first_index] = count;
}

void Partner::set_error_rate(int lane, double rate)
{
    error_rate[lane] = rate;
}

void Partner::add_error_word(int lane, uint64_t word_number)
{
    error_words[lane].insert(word_number);
}

void Partner::set_extra_align(double probability)
{
    extra_align = probability;
}

void Partner::set_init_interval(int words)
{
    init_interval = std::min(std::max(words, 1), 120);
}

void Partner::set_receive_latency(double value)
{
    receive_latency = std::min(std::max(value, 0.0), 200000.0);
}

void Partner::set_fault(Fault value)
{
    fault = value;
}

void Partner::send_init(int flags, int expected_value)
{
    forced_inits.emplace_back(flags, expected_value);
}

void Partner::send_ack(bool nack, int value)
{
    forced_acks.emplace_back(nack ? RM_NACK : RM_ACK, value & 255);
}

void Partner::reset_on_init(int flags, int count, bool cold, double duration, int first_init)
{
    init_reset.armed = count > 0;
    init_reset.flags = flags & 7;
    init_reset.count = count;
    init_reset.cold = cold;
    init_reset.duration = duration;
    init_reset.first_init = std::min(std::max(first_init, 0), 120);
}

void Partner::reset(bool cold, double time, double duration, int first_init)
{
    now = time;
    reset_until = now + duration;
    counts[cold ? "cold_resets" : "warm_resets"]++;
    log(cold ? "cold reset" : "warm reset");
    link_down(LinkState::down);
    init_countdown = (int)std::ceil(duration / word_period) + std::min(std::max(first_init, 0), 120);
    forced_inits.clear();
    forced_acks.clear();
    if (!cold)
        return;

    // retained state
    retry.clear();
    next_seq = 0;
    resending = false;
    expected = 0;
    for (int vc = 0; vc < vcs; vc++) {
        credits[vc] = TxCredit();
        RxVc &rx = rx_vcs[vc];
        rx.buffer.clear();
        rx.grant_words = vc_buffer_words;
        rx.freed = 0;
        rx.received = 0;
    }
    cold_pending = true;
    entered_warm = false;
    far_up_since = false;
}

// One INIT with COLD and SEEN clear, then the longest interval that stays
// inside the link specification's 128 word periods, so that an up far end,
// which sends INIT every 25.6 word periods, takes the partner up before its
// next INIT. Its first INIT of its own after that is the answer.
void Partner::cold_restart(double time, double duration)
{
    reset(true, time, duration);
    restart_interval = 120;
    counts["cold_restarts"]++;
}

// transmit side

uint64_t Partner::transmit_word(double time)
{
    now = time;
    tick();

    uint32_t data;
    uint8_t kflags;
    next_word(data, kflags);

    uint64_t packed = 0;
    for (int lane = 0; lane < lanes; lane++) {
        int symbol = rm_enc8b10b(byte_of(data, lane), (kflags >> lane) & 1, &tx_disparity[lane]);
        if (symbol < 0) {
            protocol_error("internal: word " + std::to_string(data) + " cannot be encoded");
            symbol = 0;
        }

        if (error_rate[lane] > 0) {
            std::uniform_real_distribution<double> uniform(0.0, 1.0);
            for (int bit = 0; bit < 10; bit++)
                if (uniform(random) < error_rate[lane]) {
                    symbol ^= 1 << bit;
                    counts["bit_errors_injected"]++;
                }
        }
        auto chosen = error_words[lane].find(tx_word_number);
        if (chosen != error_words[lane].end()) {
            symbol ^= 1 << (random() % 10);
            counts["bit_errors_injected"]++;
            error_words[lane].erase(chosen);
        }

        packed |= (uint64_t)symbol << (10 * lane);
    }
    tx_word_number++;
    return packed;
}

void Partner::tick()
{
    deliver_delayed();

    // forwarded clock watch
    if (clock_present && now - last_sample >= clock_loss_time) {
        counts["clock_losses"]++;
        clock_present = false;
        retrain("forwarded clock lost");
    }

    // lanes lost or reset
    bool in_reset = now < reset_until;
    if (state != LinkState::down && (!lanes_up() || in_reset)) {
        log(in_reset ? "down for reset" : "down, lanes lost");
        link_down(LinkState::down);
    }

    // acknowledgment time-out
    if (state == LinkState::up && !retry.empty() && now - progress_time >= ack_timeout) {
        counts["ack_timeouts"]++;
        log("acknowledgment time-out, resending from " + std::to_string(retry.front().seq));
        if (fault != Fault::no_retry)
            resend_from(retry.front().seq);
        progress_time = now;
    }
    if (nack_blocked && now >= nack_until)
        nack_blocked = false;

    // buffer drain
    for (int vc = 0; vc < vcs; vc++) {
        RxVc &rx = rx_vcs[vc];
        if (!rx.auto_drain)
            continue;
        int count = (int)rx.buffer.size();
        if (rx.drain_rate > 0) {
            rx.drain_tokens = std::min(rx.drain_tokens + rx.drain_rate * word_period / 1000.0, 64.0);
            count = std::min(count, (int)rx.drain_tokens);
            rx.drain_tokens -= count;
        }
        for (int i = 0; i < count; i++) {
            deliver(vc, rx.buffer.front());
            rx.buffer.pop_front();
        }
        free_words(vc, count);
    }

    // grant refresh, ours and the far end's
    if (state == LinkState::up)
        for (int vc = 0; vc < vcs; vc++) {
            if (now - rx_vcs[vc].fct_time >= fct_refresh)
                rx_vcs[vc].fct_pending = true;
            if (now - credits[vc].fct_time > fct_limit && !credits[vc].late) {
                credits[vc].late = true;
                counts["fct_refresh_late"]++;
            }
        }
}

void Partner::control_word(int type, int field1, int field2, uint32_t &data, uint8_t &kflags)
{
    if (type == RM_INIT) {
        data = init_word(field1, field2);
        kflags = 1;
        return;
    }
    if (rm_control_encode(type, field1, field2, &data, &kflags) != 0) {
        protocol_error("internal: control word cannot be encoded");
        rm_control_encode(RM_ALIGN, 0, 0, &data, &kflags);
    }
}

void Partner::next_word(uint32_t &data, uint8_t &kflags)
{
    data = align_word;
    kflags = 0xF;

    bool align_due = words_since_align >= align_interval - 1;
    if (!align_due && extra_align > 0) {
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        align_due = uniform(random) < extra_align;
    }
    bool in_reset = now < reset_until;
    if (state != LinkState::up)
        init_countdown--;

    if (in_reset || align_due) {
        // ALIGN only
    } else if (!forced_inits.empty()) {
        int value = forced_inits.front().second;
        control_word(RM_INIT, value < 0 ? expected : value & 255, forced_inits.front().first, data, kflags);
        forced_inits.pop_front();
        counts["inits_sent"]++;
    } else if (!forced_acks.empty()) {
        control_word(forced_acks.front().first, forced_acks.front().second, 0, data, kflags);
        forced_acks.pop_front();
        counts["acks_forced"]++;
    } else if (state != LinkState::up) {
        if (init_countdown <= 0) {
            bool cold = cold_pending || (far_cold && fault != Fault::cold_unconfirmed);
            int flags = (state == LinkState::seen ? 1 : 0) | (cold ? 2 : 0);
            control_word(RM_INIT, expected, flags, data, kflags);
            counts["inits_sent"]++;
            if (cold)
                counts["inits_sent_cold"]++;
            init_countdown = restart_interval > 0 ? restart_interval : init_interval;
        }
    } else if (answer_pending) {
        bool cold = !far_up_since && fault != Fault::cold_unconfirmed;
        control_word(RM_INIT, expected, 1 | 4 | (cold ? 2 : 0), data, kflags);
        counts["inits_sent"]++;
        counts["init_answers"]++;
        if (cold)
            counts["init_answers_cold"]++;
        answer_pending = false;
    } else if (pending_ack >= 0 && !acks_held) {
        control_word(pending_ack, expected, 0, data, kflags);
        counts[pending_ack == RM_ACK ? "acks_sent" : "nacks_sent"]++;
        pending_ack = -1;
    } else {
        int fct_vc = -1;
        for (int i = 0; i < vcs && fct_vc < 0; i++)
            if (rx_vcs[(fct_next + i) % vcs].fct_pending)
                fct_vc = (fct_next + i) % vcs;
        if (fct_vc >= 0) {
            RxVc &rx = rx_vcs[fct_vc];
            int grant = (int)((rx.grant_words / 64) & 255);
            control_word(RM_FCT, fct_vc, grant, data, kflags);
            counts["fcts_sent"]++;
            rx.fct_pending = false;
            rx.fct_time = now;
            fct_next = (fct_vc + 1) % vcs;
        } else if (in_frame || start_frame()) {
            data = current.words[current_position];
            kflags = current.kflags[current_position];
            if (++current_position == current.words.size()) {
                in_frame = false;
                if (!current_resent)
                    history[current.seq].end_time = now;
            }
        }
    }

    if (data == align_word && kflags == 0xF)
        words_since_align = 0;
    else
        words_since_align++;

    // the reset starts once this INIT has left for the lanes
    if (init_reset.armed && kflags == 1 && byte_of(data, 0) == k27_7 &&
        (int)byte_of(data, 2) == init_reset.flags && --init_reset.count == 0) {
        init_reset.armed = false;
        reset(init_reset.cold, now, init_reset.duration, init_reset.first_init);
    }
}

bool Partner::start_frame()
{
    // resends first, oldest first
    while (resending) {
        auto frame = std::find_if(retry.begin(), retry.end(), [&](const Frame &f) { return f.seq == resend_seq; });
        resend_seq = (resend_seq + 1) & 255;
        if (resend_seq == next_seq)
            resending = false;
        if (frame == retry.end())
            continue;
        current = *frame;
        current_position = 0;
        current_resent = true;
        in_frame = true;
        counts["frames_resent"]++;
        return true;
    }

    if ((int)retry.size() >= retry_frames)
        return false;

    for (int i = 0; i < vcs; i++) {
        int vc = (source_next + i) % vcs;
        TxSource &source = sources[vc];
        if (!source.enabled || now < source.start || source.taken >= source.total)
            continue;

        uint64_t available = source.total;
        if (source.rate > 0)
            available = std::min(available, (uint64_t)((now - source.start) * source.rate / 1000.0));
        int length = (int)std::min<uint64_t>(source.frame_words, source.total - source.taken);
        if (available < source.taken + length)
            continue;

        // credit
        TxCredit &credit = credits[vc];
        uint32_t room = ((uint32_t)credit.grant * 64 - credit.sent) & 16383;
        if (fault != Fault::no_credit && room < (uint32_t)length) {
            if (!source.waiting_credit) {
                source.waiting_credit = true;
                source.credit_waits++;
                counts["credit_waits"]++;
            }
            continue;
        }
        source.waiting_credit = false;

        // build the frame
        std::vector<uint32_t> payload(length);
        for (int j = 0; j < length; j++)
            payload[j] = stream_word(source.stream, source.first_index + (uint32_t)(source.taken + j));
        Frame frame;
        frame.vc = vc;
        frame.seq = next_seq;
        frame.words.resize(length + 2);
        frame.kflags.resize(length + 2);
        if (rm_frame_encode(vc, next_seq, payload.data(), length, frame.words.data(), frame.kflags.data()) != length + 2) {
            protocol_error("internal: frame cannot be encoded");
            return false;
        }
        if (fault == Fault::crc)
            frame.words.back() ^= 0x01000000;

        next_seq = (next_seq + 1) & 255;
        if (retry.empty())
            progress_time = now;
        retry.push_back(frame);
        source.taken += length;
        source.sent_words += length;
        credit.sent = (credit.sent + length) & 16383;
        counts["frames_sent"]++;
        counts["words_sent"] += length;
        source_next = (vc + 1) % vcs;

        current = frame;
        current_position = 0;
        current_resent = false;
        history[frame.seq] = FrameHistory();
        in_frame = true;
        return true;
    }
    return false;
}

bool Partner::release(int value, Release how)
{
    const char *what = how == Release::ack ? "ACK" : how == Release::nack ? "NACK" : "INIT";
    int base = retry.empty() ? next_seq : retry.front().seq;
    int distance = (value - base) & 255;
    if (distance > (int)retry.size()) {
        counts["out_of_window"]++;
        log(std::string(what) + " " + std::to_string(value) + " outside the window, ignored");
        return false;
    }
    if (distance > 0) {
        for (int i = 0; i < distance; i++) {
            const Frame &frame = retry.front();
            uint64_t words = frame.words.size() - 2;
            sources[frame.vc].acknowledged += words;
            counts["words_acknowledged"] += words;
            counts["frames_acknowledged"]++;
            // the far end committed these frames and its ACK was cancelled or lost
            if (how == Release::init) {
                counts["frames_acknowledged_by_init"]++;
                counts["words_acknowledged_by_init"] += words;
            }
            history[frame.seq].release_time = now;
            history[frame.seq].release = how;
            retry.pop_front();
        }
        progress_time = now;
        if (resending && ((resend_seq - base) & 255) < distance) {
            resend_seq = value;
            if (resend_seq == next_seq)
                resending = false;
        }
    }
    return true;
}

void Partner::resend_from(int seq)
{
    if (seq == next_seq)
        return;
    resending = true;
    resend_seq = seq;
}

void Partner::link_down(LinkState next)
{
    if (state == LinkState::up)
        counts["link_downs"]++;
    state = next;
    init_countdown = 0;
    answer_pending = false;
    pending_ack = -1;
    nack_blocked = false;
    in_rx_frame = false;
    in_frame = false;
    resending = false;
}

void Partner::go_up()
{
    bool cold = cold_pending || far_cold;
    if (!cold && !release(far_expected, Release::init)) {
        window_restart("INIT(" + std::to_string(far_expected) + ") at link-up");
        return;
    }

    state = LinkState::up;
    entered_warm = !cold;
    far_up_since = !cold;
    counts["link_ups"]++;
    log(std::string("link up, far end expects ") + std::to_string(far_expected) + (cold ? ", cold start" : ""));
    if (cold)
        cold_start();
    else if (fault != Fault::no_retry)
        resend_from(far_expected);

    cold_pending = false;
    far_cold = false;
    restart_interval = 0;
    answer_pending = false;
    pending_ack = -1;
    nack_blocked = false;
    for (int vc = 0; vc < vcs; vc++) {
        rx_vcs[vc].fct_pending = true;
        credits[vc].fct_time = now;
        credits[vc].late = false;
        credits[vc].first_grant = -1;
    }
    progress_time = now;

    // the far end may be up already and inside a frame, whose rest earns one NACK
    in_rx_frame = false;
    rx_suspect = true;
    rx_suspect_nacked = false;
}

// the retained state no longer matches the far end's, so both ends start cold
void Partner::window_restart(const std::string &what)
{
    if (state == LinkState::up && fault == Fault::keep_window)
        return;
    protocol_error(what + " outside the window, going down with COLD");
    counts["window_restarts"]++;
    cold_pending = true;
    link_down(LinkState::down);
}

void Partner::cold_start()
{
    counts["cold_starts"]++;
    counts["frames_lost"] += retry.size();
    for (const Frame &frame : retry) {
        history[frame.seq].release_time = now;
        history[frame.seq].release = Release::lost;
    }
    retry.clear();
    in_frame = false;
    resending = false;
    next_seq = 0;
    expected = 0;
    for (int vc = 0; vc < vcs; vc++) {
        // the far end's rebased GRANT is at most 16, so it is always ahead of 0
        credits[vc].sent = 0;
        if (fault != Fault::keep_grant)
            credits[vc].grant = 0;
        // words read since the last GRANT step count too, or GRANT would stay below the free space
        RxVc &rx = rx_vcs[vc];
        rx.grant_words += rx.freed - rx.received;
        rx.freed = 0;
        rx.received = 0;
    }
}

// receive lanes

void Partner::receive_bit(int lane, int bit, double time)
{
    now = time;
    last_sample = time;
    clock_present = true;
    deliver_delayed();

    RxLane &rx = rx_lanes[lane];
    rx.shift = ((rx.shift << 1) | (bit & 1)) & 0x3FF;
    if (!rx.locked) {
        if (rx.shift != 0x0FA && rx.shift != 0x305)
            return;
        rx.locked = true;
        rx.count = 0;
        rx.disparity = rx.shift == 0x0FA ? 0 : 1;
    } else if (++rx.count < 10) {
        return;
    } else {
        rx.count = 0;
    }

    Symbol symbol;
    int is_k = 0;
    int result = rm_dec8b10b((int)rx.shift, &rx.disparity, &symbol.byte, &is_k);
    symbol.k = is_k != 0;
    symbol.error = result != 0;
    lane_symbol(lane, symbol);
}

void Partner::lane_symbol(int lane, const Symbol &symbol)
{
    RxLane &rx = rx_lanes[lane];
    rx.comma_run = is_comma(symbol) ? rx.comma_run + 1 : 0;
    rx.fifo.push_back(symbol);
    assemble_words();
}

void Partner::assemble_words()
{
    if (!deskewed) {
        for (int lane = 0; lane < lanes; lane++)
            if (!rx_lanes[lane].locked)
                return;
        // a far end that is down sends nothing but ALIGN, and then the lanes
        // are taken as they stand. They are deskewed again at the first split
        // ALIGN, on the last ALIGN of that run.
        bool idle = true;
        for (int lane = 0; lane < lanes; lane++)
            idle = idle && rx_lanes[lane].comma_run >= 32;
        if (idle) {
            for (int lane = 0; lane < lanes; lane++)
                while (rx_lanes[lane].fifo.size() > 1)
                    rx_lanes[lane].fifo.pop_front();
            deskewed = true;
            trained = true;
            rx_words_since_align = 0;
            counts["deskews"]++;
            log("lanes deskewed on idle ALIGN");
            return;
        }

        bool ready = true;
        size_t shortest = SIZE_MAX, longest = 0;
        for (int lane = 0; lane < lanes; lane++) {
            auto &fifo = rx_lanes[lane].fifo;
            while (fifo.size() >= 2 && !(is_comma(fifo[0]) && !is_comma(fifo[1]) && !fifo[1].error))
                fifo.pop_front();
            ready = ready && fifo.size() >= 2;
            shortest = std::min(shortest, fifo.size());
            longest = std::max(longest, fifo.size());
        }
        if (longest > 4096) {
            retrain("no common ALIGN in the lanes");
            return;
        }
        if (!ready)
            return;

        // lanes found different runs
        if (longest - shortest > 8) {
            for (int lane = 0; lane < lanes; lane++)
                if (rx_lanes[lane].fifo.size() > shortest + 8)
                    rx_lanes[lane].fifo.pop_front();
            assemble_words();
            return;
        }
        deskewed = true;
        trained = true;
        rx_words_since_align = 0;
        counts["deskews"]++;
        log("lanes deskewed");
    }

    for (;;) {
        for (int lane = 0; lane < lanes; lane++) {
            if (rx_lanes[lane].fifo.size() > 64) {
                retrain("lane FIFO overflow");
                return;
            }
            if (rx_lanes[lane].fifo.empty())
                return;
        }
        // split ALIGN
        int front_commas = 0, front_errors = 0;
        for (int lane = 0; lane < lanes; lane++) {
            front_commas += is_comma(rx_lanes[lane].fifo.front()) ? 1 : 0;
            front_errors += rx_lanes[lane].fifo.front().error ? 1 : 0;
        }
        if (front_commas > 0 && front_commas + front_errors < lanes) {
            // the port stays up so that the far end keeps sending run ends
            counts["deskew_slips"]++;
            log("ALIGN split over two words, deskewing again");
            deskewed = false;
            if (in_rx_frame)
                rx_frame_error = true;
            else
                rx_suspect = true;
            assemble_words();
            return;
        }

        uint32_t data = 0;
        uint8_t kflags = 0;
        int violations = 0;
        int commas = 0;
        for (int lane = 0; lane < lanes; lane++) {
            Symbol symbol = rx_lanes[lane].fifo.front();
            rx_lanes[lane].fifo.pop_front();
            data |= (uint32_t)symbol.byte << (8 * lane);
            kflags |= (symbol.k ? 1 : 0) << lane;
            violations += symbol.error ? 1 : 0;
            commas += is_comma(symbol) ? 1 : 0;
        }
        lane_word(data, kflags, violations, commas);
        if (!deskewed)
            return;
    }
}

void Partner::lane_word(uint32_t data, uint8_t kflags, int violations, int commas)
{
    // violation window
    counts["code_violations"] += violations;
    violation_sum += violations - violation_ring[violation_position];
    violation_ring[violation_position] = violations;
    violation_position = (violation_position + 1) % violation_window;
    if (violation_sum >= violation_limit) {
        retrain("16 code violations in 256 words");
        return;
    }

    if (commas > 0) {
        rx_words_since_align = 0;
        return;
    }
    if (++rx_words_since_align == align_interval + 1)
        protocol_error("more than 256 words without ALIGN");

    if (!lanes_up())
        return;
    // a lower latency must not let a word overtake those still held
    if (receive_latency > 0 || !delayed.empty())
        delayed.push_back({now + receive_latency, data, kflags, violations > 0});
    else
        receive_word(data, kflags, violations > 0);
}

// words still on their way arrive even if the lanes have been lost since
void Partner::deliver_delayed()
{
    while (!delayed.empty() && delayed.front().due <= now) {
        DelayedWord word = delayed.front();
        delayed.pop_front();
        receive_word(word.data, word.kflags, word.error);
    }
}

void Partner::retrain(const char *reason)
{
    counts["retrains"]++;
    log(std::string("retraining: ") + reason);
    for (int lane = 0; lane < lanes; lane++) {
        rx_lanes[lane].locked = false;
        rx_lanes[lane].shift = 0;
        rx_lanes[lane].comma_run = 0;
        rx_lanes[lane].fifo.clear();
    }
    deskewed = false;
    trained = false;
    std::fill(std::begin(violation_ring), std::end(violation_ring), 0);
    violation_sum = 0;
}

// receive data link

void Partner::receive_word(uint32_t data, uint8_t kflags, bool error)
{
    if (now < reset_until)
        return;
    uint8_t first = byte_of(data, 0);

    // only INIT counts while not up
    int init_expected = 0, init_flags = 0;
    int init_result = !error && kflags == 1 && first == k27_7 ? check_init(data, init_expected, init_flags) : 1;
    if (state != LinkState::up) {
        if (init_result == 0)
            receive_init(init_expected, init_flags);
        else if (init_result == 1)
            counts["words_ignored"]++;
        else if (init_result == -2)
            counts["control_crc_errors"]++;
        else
            protocol_error("malformed INIT " + std::to_string(data));
        return;
    }

    if (error) {
        counts["error_words"]++;
        if (in_rx_frame) {
            rx_frame_error = true;
            rx_frame.push_back(data);
            if ((int)rx_frame.size() > max_frame_words)
                frame_fail("more than 256 data words", false);
        } else {
            rx_suspect = true;
        }
        return;
    }

    // data word
    if (kflags == 0) {
        if (in_rx_frame) {
            rx_frame.push_back(data);
            if ((int)rx_frame.size() > max_frame_words) {
                frame_fail("more than 256 data words", !rx_frame_error);
            } else if (rx_vc < vcs && (int)(rx_vcs[rx_vc].buffer.size() + rx_frame.size()) > vc_buffer_words) {
                // the word has no room behind the commit pointer
                rx_overflow = true;
            }
        } else if (rx_suspect) {
            // the rest of a frame whose start was lost
            if (!rx_suspect_nacked)
                queue_nack();
            rx_suspect_nacked = true;
        } else {
            protocol_error("data word " + std::to_string(data) + " outside a frame");
        }
        return;
    }

    if (kflags != 1) {
        protocol_error("K flags " + std::to_string(kflags) + " in a word that is not ALIGN");
        if (in_rx_frame)
            rx_frame_error = true;
        return;
    }

    // frame delimiters
    if (first == k28_2) {
        if (in_rx_frame)
            frame_fail("SDF inside a frame", !rx_frame_error);
        rx_suspect = false;
        rx_suspect_nacked = false;
        in_rx_frame = true;
        rx_start = data;
        rx_vc = byte_of(data, 1);
        rx_frame.clear();
        rx_frame_error = false;
        rx_overflow = false;
        return;
    }
    if (first == k28_3) {
        if (in_rx_frame) {
            frame_end(data);
        } else if (rx_suspect) {
            if (!rx_suspect_nacked)
                queue_nack();
            rx_suspect = false;
            rx_suspect_nacked = false;
        } else {
            protocol_error("EDF outside a frame");
            queue_nack();
        }
        return;
    }

    // control words
    int type, field1, field2;
    int result = rm_control_check(data, kflags, &type, &field1, &field2);
    if (init_result != 1) {
        result = init_result;
        type = RM_INIT;
        field1 = init_expected;
        field2 = init_flags;
    }
    if (result == -2) {
        counts["control_crc_errors"]++;
        return;
    }
    if (result != 0) {
        protocol_error("malformed control word " + std::to_string(data));
        if (in_rx_frame)
            rx_frame_error = true;
        return;
    }
    receive_control(type, field1, field2);
}

void Partner::receive_control(int type, int field1, int field2)
{
    // only an up far end sends ACK, NACK and FCT
    if (type == RM_ACK || type == RM_NACK || type == RM_FCT)
        far_up_since = true;

    if (type == RM_INIT) {
        receive_init(field1, field2);
    } else if (type == RM_ACK) {
        counts["acks_received"]++;
        if (!release(field1, Release::ack)) {
            counts["acks_out_of_window"]++;
            window_restart("ACK(" + std::to_string(field1) + ")");
        }
    } else if (type == RM_NACK) {
        counts["nacks_received"]++;
        bool inside = release(field1, Release::nack);
        if (!inside) {
            counts["acks_out_of_window"]++;
            window_restart("NACK(" + std::to_string(field1) + ")");
        }
        if (inside && fault != Fault::no_retry && !retry.empty())
            resend_from(field1);
    } else if (type == RM_FCT) {
        counts["fcts_received"]++;
        TxCredit &credit = credits[field1];
        credit.fct_time = now;
        credit.late = false;
        if (credit.first_grant < 0)
            credit.first_grant = field2;
        int ahead = (field2 - credit.grant) & 255;
        if (ahead > vc_buffer_words / 64 && ahead < 128)
            counts["grants_beyond_buffer"]++;
        if (ahead < 128)
            credit.grant = field2;
        else
            counts["grants_ignored"]++;
    }
}

void Partner::receive_init(int far_value, int flags)
{
    counts["inits_received"]++;
    bool far_seen = flags & 1;
    bool far_cold_flag = flags & 2;
    bool far_up = flags & 4;
    if (far_cold_flag)
        counts["inits_received_cold"]++;

    if (state == LinkState::up) {
        if (!far_seen) {
            log("INIT without SEEN while up, the far end has restarted");
            link_down(LinkState::seen);
            far_expected = far_value;
            far_cold = far_cold || far_cold_flag;
        } else if (far_cold_flag && (!far_up || fault == Fault::cold_unconfirmed) &&
                   (fault == Fault::warm_entry_only ? entered_warm : far_up_since) &&
                   fault != Fault::ignore_seen_cold) {
            // after a warm entry, or once the far end has been up since, only its reset can bring a COLD
            log(std::string("INIT with SEEN and COLD after ") +
                (entered_warm ? "a warm entry" : "the far end was up") + ", the far end has been reset");
            counts["seen_cold_kept"]++;
            link_down(LinkState::seen);
            far_expected = far_value;
            far_cold = true;
        } else if (!far_up || fault == Fault::answer_up) {
            if (fault != Fault::no_answer)
                answer_pending = true;
        } else {
            counts["inits_ignored"]++;
        }
        return;
    }

    far_expected = far_value;
    far_cold = far_cold || far_cold_flag;
    if (state == LinkState::down) {
        state = LinkState::seen;
        if (restart_interval == 0)
            init_countdown = 0;
        log("far end seen, it expects " + std::to_string(far_value));
        if (!(far_seen && fault == Fault::down_up))
            return;
    }
    // an end that reports COLD goes up only on a COLD
    if (far_seen && (!cold_pending || far_cold_flag || fault == Fault::cold_unconfirmed))
        go_up();
    else if (far_seen)
        counts["seen_inits_without_cold"]++;
}

void Partner::frame_fail(const char *reason, bool count_protocol)
{
    counts["frames_rejected"]++;
    if (count_protocol && state == LinkState::up)
        protocol_error(std::string("frame rejected: ") + reason);
    else
        log(std::string("frame rejected: ") + reason);
    in_rx_frame = false;
    rx_suspect = true;
    rx_suspect_nacked = true;
    if (state == LinkState::up)
        queue_nack();
}

void Partner::frame_end(uint32_t edf)
{
    in_rx_frame = false;
    if (rx_frame_error) {
        frame_fail("code violation", false);
        return;
    }
    if (rx_frame.empty()) {
        frame_fail("no data words", true);
        return;
    }

    uint8_t head[3] = {byte_of(rx_start, 1), byte_of(rx_start, 2), byte_of(rx_start, 3)};
    uint16_t crc = rm_crc16(head, 3, 0xFFFF);
    for (uint32_t word : rx_frame) {
        uint8_t bytes[4] = {byte_of(word, 0), byte_of(word, 1), byte_of(word, 2), byte_of(word, 3)};
        crc = rm_crc16(bytes, 4, crc);
    }
    uint8_t seq_byte = byte_of(edf, 1);
    crc = rm_crc16(&seq_byte, 1, crc);
    if (byte_of(edf, 2) != (crc >> 8) || byte_of(edf, 3) != (crc & 0xFF)) {
        counts["crc_errors"]++;
        frame_fail("CRC-16", false);
        return;
    }
    if (head[0] > 7 || head[1] != 0 || head[2] != 0) {
        frame_fail("malformed SDF", true);
        return;
    }
    far_up_since = true;
    int seq = seq_byte;

    int behind = (expected - seq) & 255;
    if (behind >= 1 && behind <= 128) {
        counts["frames_repeated"]++;
        if (pending_ack < 0)
            pending_ack = RM_ACK;
        return;
    }
    if (seq != expected) {
        counts["frames_out_of_sequence"]++;
        frame_fail("out of sequence", false);
        return;
    }
    if (rx_overflow) {
        frame_fail("no room in the VC buffer", true);
        return;
    }
    commit_frame();
}

void Partner::commit_frame()
{
    RxVc &rx = rx_vcs[rx_vc];
    accepted_total++;
    bool faulty = accepted_total == 20;
    int copies = fault == Fault::drop && faulty ? 0 : fault == Fault::duplicate && faulty ? 2 : 1;
    for (int copy = 0; copy < copies; copy++)
        rx.buffer.insert(rx.buffer.end(), rx_frame.begin(), rx_frame.end());
    rx.committed += copies * rx_frame.size();
    rx.received += rx_frame.size();
    counts["frames_accepted"]++;
    counts["words_received"] += rx_frame.size();
    expected = (expected + 1) & 255;
    nack_blocked = false;
    pending_ack = RM_ACK;
}

void Partner::queue_nack()
{
    if (nack_blocked) {
        counts["nacks_suppressed"]++;
        return;
    }
    pending_ack = RM_NACK;
    nack_blocked = true;
    nack_until = now + nack_holdoff;
}

void Partner::free_words(int vc, int count)
{
    RxVc &rx = rx_vcs[vc];
    rx.freed += count;
    while (rx.freed >= 64) {
        rx.freed -= 64;
        rx.grant_words += 64;
        rx.fct_pending = true;
    }
}

void Partner::deliver(int vc, uint32_t word)
{
    RxVc &rx = rx_vcs[vc];
    rx.delivered++;
    counts["words_delivered"]++;
    if (!rx.check)
        return;

    auto skip = rx.check_skip.upper_bound(rx.check_index);
    if (skip != rx.check_skip.begin() && rx.check_index - std::prev(skip)->first < std::prev(skip)->second) {
        rx.skipped++;
        rx.check_index++;
        return;
    }
    uint32_t want = stream_word(rx.check_stream, rx.check_index);
    if (word != want) {
        rx.mismatches++;
        counts["mismatches"]++;
        if (rx.mismatches <= 10) {
            char text[160];
            std::snprintf(text, sizeof text, "VC %d word %u of stream %d is 0x%08X, expected 0x%08X", vc,
                          rx.check_index, rx.check_stream, word, want);
            protocol_error(text);
        }
    }
    rx.check_index++;
}

bool Partner::pop(int vc, uint32_t &word)
{
    RxVc &rx = rx_vcs[vc];
    if (rx.auto_drain || rx.buffer.empty())
        return false;
    word = rx.buffer.front();
    rx.buffer.pop_front();
    deliver(vc, word);
    free_words(vc, 1);
    return true;
}

// results

int64_t Partner::counter(const std::string &counter_name) const
{
    auto found = counts.find(counter_name);
    if (found != counts.end())
        return found->second;
    static const char *known[] = {
        "frames_sent", "frames_resent", "frames_accepted", "frames_repeated", "frames_rejected",
        "frames_out_of_sequence", "frames_lost", "frames_acknowledged", "frames_acknowledged_by_init", "words_sent",
        "words_received", "words_acknowledged", "words_acknowledged_by_init", "words_ignored",
        "words_delivered", "mismatches", "acks_sent", "acks_received", "nacks_sent", "nacks_received",
        "nacks_suppressed", "ack_timeouts", "out_of_window", "crc_errors", "control_crc_errors",
        "code_violations", "error_words", "bit_errors_injected", "credit_waits", "grants_ignored", "fcts_sent",
        "fcts_received", "fct_refresh_late", "inits_sent", "inits_received", "inits_ignored", "init_answers", "link_ups",
        "link_downs", "retrains", "deskews", "deskew_slips", "clock_losses", "cold_starts", "warm_resets", "cold_resets",
        "cold_restarts", "acks_out_of_window", "protocol_errors", "acks_forced", "inits_received_cold",
        "seen_cold_kept", "window_restarts", "grants_beyond_buffer", "inits_sent_cold", "init_answers_cold",
        "seen_inits_without_cold",
    };
    for (const char *name_known : known)
        if (counter_name == name_known)
            return 0;
    return -1;
}

int64_t Partner::vc_counter(int vc, const std::string &counter_name) const
{
    if (vc < 0 || vc >= vcs)
        return -1;
    if (counter_name == "words_sent")
        return (int64_t)sources[vc].sent_words;
    if (counter_name == "words_total")
        return (int64_t)sources[vc].total;
    if (counter_name == "credit_waits")
        return (int64_t)sources[vc].credit_waits;
    if (counter_name == "words_delivered")
        return (int64_t)rx_vcs[vc].delivered;
    if (counter_name == "words_buffered")
        return (int64_t)rx_vcs[vc].buffer.size();
    if (counter_name == "mismatches")
        return (int64_t)rx_vcs[vc].mismatches;
    if (counter_name == "words_skipped")
        return (int64_t)rx_vcs[vc].skipped;
    if (counter_name == "grant")
        return (int64_t)((rx_vcs[vc].grant_words / 64) & 255);
    if (counter_name == "words_acknowledged")
        return (int64_t)sources[vc].acknowledged;
    if (counter_name == "words_committed")
        return (int64_t)rx_vcs[vc].committed;
    if (counter_name == "credit")
        return credit_available(vc);
    if (counter_name == "first_grant")
        return credits[vc].first_grant;
    if (counter_name == "grant_held")
        return credits[vc].grant;
    return -1;
}

int Partner::sequence(const std::string &sequence_name) const
{
    if (sequence_name == "next_seq")
        return next_seq;
    if (sequence_name == "oldest")
        return retry.empty() ? next_seq : retry.front().seq;
    if (sequence_name == "held")
        return (int)retry.size();
    if (sequence_name == "expected")
        return expected;
    if (sequence_name == "entered_warm")
        return entered_warm ? 1 : 0;
    if (sequence_name == "far_up_since")
        return far_up_since ? 1 : 0;
    return -1;
}

int Partner::credit_available(int vc) const
{
    return (int)(((uint32_t)credits[vc].grant * 64 - credits[vc].sent) & 16383);
}

bool Partner::sources_done() const
{
    for (int vc = 0; vc < vcs; vc++)
        if (sources[vc].enabled && sources[vc].taken < sources[vc].total)
            return false;
    return retry.empty() && !in_frame;
}

void Partner::report() const
{
    std::printf("%s counters:", name.c_str());
    int column = 0;
    for (const auto &entry : counts) {
        std::printf("%s %s=%lld", column % 6 == 0 ? "\n " : "", entry.first.c_str(), (long long)entry.second);
        column++;
    }
    std::printf("\n");
}

}
